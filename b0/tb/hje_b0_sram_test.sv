// Test of a gated single-port SRAM wrapper against a reference memory.
module hje_b0_sram_test #(
  parameter int ADDR_BITS = 8,             // 8: hje_sram_256x128, 7: hje_sram_128x64
  parameter int DATA_BITS = 128
) (
  input  logic        clk,
  input  int          period_ps,
  input  int unsigned seed,
  input  logic        start,
  output logic        done
);

  import hje_tb_pkg::*;
  import hje_b0_pkg::*;

  localparam int WORDS = 1 << ADDR_BITS;
  localparam string NAME = (ADDR_BITS == 8) ? "hje_sram_256x128" : "hje_sram_128x64";

  logic                 ce = 1'b0;
  logic                 we = 1'b0;
  logic [ADDR_BITS-1:0] addr = '0;
  logic [DATA_BITS-1:0] wdata = '0;
  logic [DATA_BITS-1:0] rdata;
  logic                 macro_clk;

  // WRAPPER UNDER TEST
  if (ADDR_BITS == 8) begin : g_wrapper
    hje_sram_256x128 u_wrapper (
      .clk   (clk),
      .ce    (ce),
      .we    (we),
      .addr  (addr),
      .wdata (wdata),
      .rdata (rdata)
    );
    assign macro_clk = u_wrapper.macro_clk;
  end else begin : g_wrapper
    hje_sram_128x64 u_wrapper (
      .clk   (clk),
      .ce    (ce),
      .we    (we),
      .addr  (addr),
      .wdata (wdata),
      .rdata (rdata)
    );
    assign macro_clk = u_wrapper.macro_clk;
  end

  // GATE CHECK
  logic check = 1'b0;
  int   gate_on;
  int   gate_off;
  int   gate_high;

  hje_b0_gate_check #(.NAME(NAME)) u_gate (
    .clk          (clk),
    .enable       (ce),
    .gated_clk    (macro_clk),
    .check        (check),
    .on_cycles    (gate_on),
    .off_cycles   (gate_off),
    .high_changes (gate_high)
  );

  // REFERENCE MEMORY
  // Every enabled cycle returns the old word, a write included, and a write
  // enable without the chip enable does nothing.
  logic [DATA_BITS-1:0] memory [WORDS];
  logic [DATA_BITS-1:0] expect_rdata;
  bit                   read_once = 0;
  int                   reads = 0;
  int                   writes = 0;
  int                   stray_writes = 0;

  always @(posedge clk) begin
    if (check && ce === 1'b1) begin
      expect_rdata = memory[addr];
      read_once = 1;
      if (we === 1'b1) begin
        memory[addr] = wdata;
        writes++;
      end else begin
        reads++;
      end
    end else if (check && we === 1'b1) begin
      stray_writes++;
    end
  end

  always @(negedge clk) begin
    if (check && read_once && rdata !== expect_rdata) begin
      fail($sformatf("%s: read data %h, expected %h", NAME, rdata, expect_rdata));
    end
  end

  always @(negedge clk) begin
    if (check) begin
      for (int i = 0; i < WORDS; i++) begin
        if (g_wrapper.u_wrapper.u_macro.mem[i] !== memory[i]) begin
          fail($sformatf("%s: word %0d holds %h, expected %h", NAME, i,
                         g_wrapper.u_wrapper.u_macro.mem[i], memory[i]));
          break;
        end
      end
    end
  end

  // STIMULUS
  Rng rng;
  bit plan[$];

  function automatic logic [DATA_BITS-1:0] random_word();
    logic [DATA_BITS-1:0] word;
    for (int i = 0; i < DATA_BITS; i += 32) word[i +: 32] = rng.next();
    return word;
  endfunction

  task automatic drive_cycle(bit enable, bit write, arrival_t arrival);
    int quarter = period_ps / 4;
    @(posedge clk);
    #(quarter / 2 * 1ps);
    if (arrival == PULSE) ce = 1'b1;
    #((quarter - quarter / 2) * 1ps);
    ce = (arrival == LATE) ? !enable : enable;
    we = write;
    addr = ADDR_BITS'(rng.below(WORDS));
    wdata = random_word();
    if (arrival == LATE) begin
      @(negedge clk);
      #(quarter * 1ps);
      ce = enable;
    end
  endtask

  task automatic sweep(bit write);
    for (int i = 0; i < WORDS; i++) begin
      @(posedge clk);
      #((period_ps / 4) * 1ps);
      ce = 1'b1;
      we = write;
      addr = ADDR_BITS'(i);
      wdata = random_word();
    end
  endtask

  initial begin
    done = 1'b0;
    wait (start === 1'b1);
    rng = new(seed);
    check = 1'b1;

    sweep(1'b1);
    sweep(1'b0);

    // Write enable follows the plan too, so that it also stands high in idle
    // cycles.
    add_shapes(rng, 700, plan);
    for (int k = 0; k < plan.size(); k++) begin
      drive_cycle(plan[k], rng.percent(50), pick_arrival(rng, plan[k], k > 0 && plan[k - 1]));
    end

    for (int k = 0; k < 40; k++) begin
      drive_cycle(1'b0, k % 2 == 0, (k % 3 == 0) ? PULSE : EARLY);
    end
    sweep(1'b0);
    @(posedge clk);
    #((period_ps / 4) * 1ps);
    ce = 1'b0;
    we = 1'b0;
    repeat (3) @(posedge clk);

    if (writes == 0 || reads == 0 || stray_writes == 0 || gate_off == 0 || gate_high == 0) begin
      fail($sformatf("%s: plan left a case out (writes %0d, reads %0d, idle writes %0d, clock off %0d)",
                     NAME, writes, reads, stray_writes, gate_off));
    end
    $display("%s: %0d writes, %0d reads, %0d idle cycles with write enable, clock off %0d of %0d",
             NAME, writes, reads, stray_writes, gate_off, gate_on + gate_off);
    check = 1'b0;
    done = 1'b1;
  end

endmodule
