// Test of a gated two-port register file wrapper against a reference memory.
module hje_b0_rf_test #(
  parameter int ADDR_BITS = 6              // 6: hje_rf_64x64, 7: hje_rf_128x64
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
  localparam string NAME = (ADDR_BITS == 6) ? "hje_rf_64x64" : "hje_rf_128x64";

  logic                 wen = 1'b0;
  logic [ADDR_BITS-1:0] waddr = '0;
  logic [63:0]          wdata = '0;
  logic                 ren = 1'b0;
  logic [ADDR_BITS-1:0] raddr = '0;
  logic [63:0]          rdata;
  logic                 write_clk;
  logic                 read_clk;

  // WRAPPER UNDER TEST
  if (ADDR_BITS == 6) begin : g_wrapper
    hje_rf_64x64 u_wrapper (
      .clk   (clk),
      .wen   (wen),
      .waddr (waddr),
      .wdata (wdata),
      .ren   (ren),
      .raddr (raddr),
      .rdata (rdata)
    );
    assign write_clk = u_wrapper.write_clk;
    assign read_clk = u_wrapper.read_clk;
  end else begin : g_wrapper
    hje_rf_128x64 u_wrapper (
      .clk   (clk),
      .wen   (wen),
      .waddr (waddr),
      .wdata (wdata),
      .ren   (ren),
      .raddr (raddr),
      .rdata (rdata)
    );
    assign write_clk = u_wrapper.write_clk;
    assign read_clk = u_wrapper.read_clk;
  end

  // GATE CHECKS
  logic check = 1'b0;
  int   write_on;
  int   write_off;
  int   write_high;
  int   read_on;
  int   read_off;
  int   read_high;

  hje_b0_gate_check #(.NAME({NAME, " write port"})) u_write_gate (
    .clk          (clk),
    .enable       (wen),
    .gated_clk    (write_clk),
    .check        (check),
    .on_cycles    (write_on),
    .off_cycles   (write_off),
    .high_changes (write_high)
  );

  hje_b0_gate_check #(.NAME({NAME, " read port"})) u_read_gate (
    .clk          (clk),
    .enable       (ren),
    .gated_clk    (read_clk),
    .check        (check),
    .on_cycles    (read_on),
    .off_cycles   (read_off),
    .high_changes (read_high)
  );

  // REFERENCE MEMORY
  // A read of the word written in the same cycle returns the old word.
  logic [63:0] memory [WORDS];
  logic [63:0] expect_rdata;
  bit          read_once = 0;
  int          reads = 0;
  int          writes = 0;
  int          same_address = 0;
  int          other_address = 0;

  always @(posedge clk) begin
    if (check && ren === 1'b1) begin
      expect_rdata = memory[raddr];
      read_once = 1;
      reads++;
    end
    if (check && wen === 1'b1) begin
      memory[waddr] = wdata;
      writes++;
    end
    if (check && wen === 1'b1 && ren === 1'b1) begin
      if (waddr == raddr) same_address++;
      else other_address++;
    end
  end

  // Read data and every word are compared in the low phase of each cycle.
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
  bit write_plan[$];
  bit read_plan[$];

  task automatic drive_cycle(bit write, bit read, arrival_t write_arrival, arrival_t read_arrival,
                             int collide);
    int quarter = period_ps / 4;
    @(posedge clk);
    #(quarter / 2 * 1ps);
    if (write_arrival == PULSE) wen = 1'b1;
    if (read_arrival == PULSE) ren = 1'b1;
    #((quarter - quarter / 2) * 1ps);
    wen = (write_arrival == LATE) ? !write : write;
    ren = (read_arrival == LATE) ? !read : read;
    waddr = ADDR_BITS'(rng.below(WORDS));
    wdata = {rng.next(), rng.next()};
    raddr = (collide == 1) ? waddr : ADDR_BITS'(rng.below(WORDS));
    if (collide == 2 && raddr == waddr) raddr = raddr + 1'b1;
    if (write_arrival == LATE || read_arrival == LATE) begin
      @(negedge clk);
      #(quarter * 1ps);
      wen = write;
      ren = read;
    end
  endtask

  initial begin
    done = 1'b0;
    wait (start === 1'b1);
    rng = new(seed);
    check = 1'b1;

    // Fill every word in one burst, then read them all back in another.
    for (int i = 0; i < WORDS; i++) begin
      @(posedge clk);
      #((period_ps / 4) * 1ps);
      wen = 1'b1;
      ren = 1'b0;
      waddr = ADDR_BITS'(i);
      wdata = {rng.next(), rng.next()};
    end
    for (int i = 0; i < WORDS; i++) begin
      @(posedge clk);
      #((period_ps / 4) * 1ps);
      wen = 1'b0;
      ren = 1'b1;
      raddr = ADDR_BITS'(i);
    end

    // Independent plans on the two ports.
    add_shapes(rng, 600, write_plan);
    add_shapes(rng, 600, read_plan);
    while (read_plan.size() < write_plan.size()) read_plan.push_back(1'b0);
    while (write_plan.size() < read_plan.size()) write_plan.push_back(1'b0);
    for (int k = 0; k < write_plan.size(); k++) begin
      drive_cycle(write_plan[k], read_plan[k],
                  pick_arrival(rng, write_plan[k], k > 0 && write_plan[k - 1]),
                  pick_arrival(rng, read_plan[k], k > 0 && read_plan[k - 1]), 0);
    end

    // Both ports in one cycle, on one address and on two.
    for (int k = 0; k < 64; k++) begin
      drive_cycle(1'b1, 1'b1, EARLY, EARLY, (k % 4 < 2) ? 1 : 2);
    end
    for (int k = 0; k < 64; k++) begin
      drive_cycle(rng.percent(60), rng.percent(60), EARLY, EARLY, rng.percent(50) ? 1 : 2);
    end

    // A long idle stretch with stray addresses, then every word read once more.
    for (int k = 0; k < 40; k++) begin
      drive_cycle(1'b0, 1'b0, (k % 3 == 0) ? PULSE : EARLY, (k % 3 == 1) ? PULSE : EARLY, 0);
    end
    for (int i = 0; i < WORDS; i++) begin
      @(posedge clk);
      #((period_ps / 4) * 1ps);
      wen = 1'b0;
      ren = 1'b1;
      raddr = ADDR_BITS'(i);
    end
    @(posedge clk);
    #((period_ps / 4) * 1ps);
    ren = 1'b0;
    repeat (3) @(posedge clk);

    if (same_address == 0 || other_address == 0 || write_off == 0 || read_off == 0 ||
        write_high == 0 || read_high == 0) begin
      fail($sformatf("%s: plan left a case out (same %0d, other %0d, write off %0d, read off %0d)",
                     NAME, same_address, other_address, write_off, read_off));
    end
    $display("%s: %0d writes, %0d reads, %0d same-address and %0d two-address cycles, write clock off %0d of %0d, read clock off %0d of %0d",
             NAME, writes, reads, same_address, other_address, write_off, write_on + write_off,
             read_off, read_on + read_off);
    check = 1'b0;
    done = 1'b1;
  end

endmodule
