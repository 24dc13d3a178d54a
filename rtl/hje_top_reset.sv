// Reset synchronizers and the registered core resets.
module hje_top_reset (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       reg_clk,
  input  logic       reg_rst_n,
  input  logic [4:0] part_done,    // rst_done of the shuffle and the four slices
  output logic       core_reset,   // synchronized rst_n, active high
  output logic       reg_reset,    // synchronized reg_rst_n, active high, in reg_clk
  output logic       part_rst,
  output logic       top_rst,
  output logic       parts_ready
);

  // CORE DOMAIN
  logic core_run;

  hje_sync u_core_sync (
    .clk (clk),
    .rst (1'b0),
    .d   (rst_n),
    .q   (core_run)
  );

  assign core_reset = !core_run;

  // The partitions and the top leave reset on the same edge because both
  // registers load the same synchronizer output.
  always_ff @(posedge clk) begin
    part_rst <= core_reset;
    top_rst <= core_reset;
  end

  // PARTITIONS OUT OF RESET
  always_ff @(posedge clk) begin
    if (top_rst) begin
      parts_ready <= 1'b0;
    end else begin
      parts_ready <= &part_done;
    end
  end

  // REGISTER PORT DOMAIN
  logic reg_run;

  hje_sync u_reg_sync (
    .clk (reg_clk),
    .rst (1'b0),
    .d   (reg_rst_n),
    .q   (reg_run)
  );

  assign reg_reset = !reg_run;

endmodule
