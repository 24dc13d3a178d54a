// Four-state check of the engine's control outputs after its minimum reset.
`timescale 1ps / 1ps
module four_state_tb;

  // CLOCKS AND RESETS
  localparam int CLK_HALF_PS = 472;
  localparam int REG_CLK_HALF_PS = 2500;
  localparam int RESET_PS = 20000;              // 16 clk and 4 reg_clk cycles, whichever is longer
  localparam int WATCH_CYCLES = 200;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;

  always #(CLK_HALF_PS) clk = ~clk;
  always #(REG_CLK_HALF_PS) reg_clk = ~reg_clk;

  // ENGINE
  // Handshake inputs are idle and every data input is left unknown, so that
  // an unknown control output can come from the engine's own state or from
  // data that reaches control logic.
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
    .clk(clk),
    .rst_n(rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .scan_en(1'b0),
    .scan_in(36'bx),
    .scan_out(scan_out),
    .host_in_valid(1'b0),
    .host_in_ready(host_in_ready),
    .host_in_data(128'bx),
    .res_out_valid(res_out_valid),
    .res_out_ready(1'b1),
    .res_out_data(res_out_data),
    .fab_tx_valid(fab_tx_valid),
    .fab_tx_ready(1'b1),
    .fab_tx_data(fab_tx_data),
    .fab_rx_valid(1'b0),
    .fab_rx_ready(fab_rx_ready),
    .fab_rx_data(128'bx),
    .reg_req(1'b0),
    .reg_ack(reg_ack),
    .reg_write(1'bx),
    .reg_addr(8'bx),
    .reg_wdata(32'bx),
    .reg_rdata(reg_rdata)
  );

  // WATCH
  localparam int CONTROLS = 5 + 36;
  logic [CONTROLS-1:0] control;
  string names [CONTROLS];
  int first_unknown [CONTROLS];
  int data_unknown_bits;

  assign control = {scan_out, reg_ack, fab_rx_ready, fab_tx_valid, res_out_valid, host_in_ready};

  initial begin
    names[0] = "host_in_ready";
    names[1] = "res_out_valid";
    names[2] = "fab_tx_valid";
    names[3] = "fab_rx_ready";
    names[4] = "reg_ack";
    for (int i = 0; i < 36; i++) names[5 + i] = $sformatf("scan_out[%0d]", i);
    foreach (first_unknown[i]) first_unknown[i] = -1;
  end

  initial begin
    int faults;

    // Both resets are released together after exactly their minimum length,
    // each away from its own clock's rising edge.
    #(RESET_PS);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    $display("resets released at %0d ps", $time);

    for (int cycle = 0; cycle < WATCH_CYCLES; cycle++) begin
      @(negedge clk);
      for (int i = 0; i < CONTROLS; i++) begin
        if ($isunknown(control[i]) && first_unknown[i] < 0) first_unknown[i] = cycle;
      end
    end
    data_unknown_bits = 0;
    for (int i = 0; i < 128; i++) data_unknown_bits += $isunknown(res_out_data[i]) + $isunknown(fab_tx_data[i]);
    for (int i = 0; i < 32; i++) data_unknown_bits += $isunknown(reg_rdata[i]);

    faults = 0;
    for (int i = 0; i < CONTROLS; i++) begin
      if (first_unknown[i] >= 0) begin
        $display("UNKNOWN %s from clk cycle %0d after reset", names[i], first_unknown[i]);
        faults++;
      end
    end
    $display("%0d control outputs watched for %0d clk cycles after reset, %0d unknown", CONTROLS, WATCH_CYCLES, faults);
    $display("note: %0d data output bits unknown at the end (not a fault)", data_unknown_bits);
    if (faults != 0) $error("FOUR-STATE FAIL");
    else $display("FOUR-STATE PASS");
    $finish;
  end

endmodule
