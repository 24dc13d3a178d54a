// Engine stand-in whose register acknowledge comes from a flop without reset.
module hje_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         scan_en,
  input  logic [35:0]  scan_in,
  output logic [35:0]  scan_out,
  input  logic         host_in_valid,
  output logic         host_in_ready,
  input  logic [127:0] host_in_data,
  output logic         res_out_valid,
  input  logic         res_out_ready,
  output logic [127:0] res_out_data,
  output logic         fab_tx_valid,
  input  logic         fab_tx_ready,
  output logic [127:0] fab_tx_data,
  input  logic         fab_rx_valid,
  output logic         fab_rx_ready,
  input  logic [127:0] fab_rx_data,
  input  logic         reg_req,
  output logic         reg_ack,
  input  logic         reg_write,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic [31:0]  reg_rdata
);

  logic ack;

  always_ff @(posedge reg_clk) begin
    ack <= ack | reg_req;
  end

  assign reg_ack = ack;
  assign scan_out = '0;
  assign host_in_ready = 1'b0;
  assign res_out_valid = 1'b0;
  assign res_out_data = '0;
  assign fab_tx_valid = 1'b0;
  assign fab_tx_data = '0;
  assign fab_rx_ready = 1'b0;
  assign reg_rdata = '0;

endmodule
