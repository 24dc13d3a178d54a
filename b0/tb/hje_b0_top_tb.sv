// B0 testbench at the top: every gated memory wrapper beside the engine, which is held in reset.
module hje_b0_top_tb;

  import hje_tb_pkg::*;

  // RUN OPTIONS
  real         period_ns = 0.943;
  int          period_ps = 943;
  int unsigned seed = 1;
  string       test = "memories";

  // CLOCKS AND DUT
  // The engine's own behaviour is the locked bench's. Here it stays in reset,
  // and its outputs must stay quiet while the wrappers are tested.
  logic   clk = 1'b0;
  logic   reg_clk = 1'b0;
  longint cycle = 0;

  logic [35:0]  scan_out;
  logic         host_in_ready;
  logic         res_out_valid;
  logic [127:0] res_out_data;
  logic         fab_tx_valid;
  logic [127:0] fab_tx_data;
  logic         fab_rx_ready;
  logic         reg_ack;
  logic [31:0]  reg_rdata;

  hje_top dut (
    .clk           (clk),
    .rst_n         (1'b0),
    .reg_clk       (reg_clk),
    .reg_rst_n     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (36'd0),
    .scan_out      (scan_out),
    .host_in_valid (1'b0),
    .host_in_ready (host_in_ready),
    .host_in_data  (128'd0),
    .res_out_valid (res_out_valid),
    .res_out_ready (1'b1),
    .res_out_data  (res_out_data),
    .fab_tx_valid  (fab_tx_valid),
    .fab_tx_ready  (1'b1),
    .fab_tx_data   (fab_tx_data),
    .fab_rx_valid  (1'b0),
    .fab_rx_ready  (fab_rx_ready),
    .fab_rx_data   (128'd0),
    .reg_req       (1'b0),
    .reg_ack       (reg_ack),
    .reg_write     (1'b0),
    .reg_addr      (8'd0),
    .reg_wdata     (32'd0),
    .reg_rdata     (reg_rdata)
  );

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("test=%s", test));
    period_ps = int'(period_ns * 1000.0);
    fork
      forever begin
        #((period_ps - period_ps / 2) * 1ps) clk = 1'b1;
        #((period_ps / 2) * 1ps) clk = 1'b0;
      end
      forever begin
        #2500ps reg_clk = 1'b1;
        #2500ps reg_clk = 1'b0;
      end
    join_none
  end

  always @(posedge clk) cycle <= cycle + 1;

  // Outputs are judged once the two-flop reset synchronizers have acted.
  always @(negedge clk) begin
    if (cycle > 20 && (host_in_ready !== 1'b0 || res_out_valid !== 1'b0 || fab_tx_valid !== 1'b0 ||
                      fab_rx_ready !== 1'b0 || reg_ack !== 1'b0)) begin
      fail("engine output active while held in reset");
    end
  end

  // WRAPPER TESTS
  logic       start = 1'b0;
  logic [3:0] done;

  hje_b0_rf_test #(.ADDR_BITS(6)) u_queue_test (
    .clk       (clk),
    .period_ps (period_ps),
    .seed      (seed),
    .start     (start),
    .done      (done[0])
  );

  hje_b0_rf_test #(.ADDR_BITS(7)) u_lane_test (
    .clk       (clk),
    .period_ps (period_ps),
    .seed      (seed + 1),
    .start     (start),
    .done      (done[1])
  );

  hje_b0_sram_test #(.ADDR_BITS(8), .DATA_BITS(128)) u_bank_test (
    .clk       (clk),
    .period_ps (period_ps),
    .seed      (seed + 2),
    .start     (start),
    .done      (done[2])
  );

  hje_b0_sram_test #(.ADDR_BITS(7), .DATA_BITS(64)) u_stash_test (
    .clk       (clk),
    .period_ps (period_ps),
    .seed      (seed + 3),
    .start     (start),
    .done      (done[3])
  );

  // MAIN
  function automatic void finish_run();
    $display("run %s seed %0d ended at cycle %0d with %0d errors", test, seed, cycle, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endfunction

  initial begin
    automatic longint watchdog_cycles = 20000;
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    fork
      begin
        wait (cycle > watchdog_cycles);
        fail($sformatf("watchdog: test %s still running after %0d cycles", test, watchdog_cycles));
        finish_run();
      end
    join_none

    repeat (12) @(posedge clk);
    if (test == "memories") begin
      start = 1'b1;
      wait (done === 4'hF);
    end else begin
      fail($sformatf("unknown test %s", test));
    end
    repeat (4) @(posedge clk);
    finish_run();
  end

endmodule
