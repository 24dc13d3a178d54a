// One destination queue: even and odd tuples of four 32-tuple batches in two banks.
module hje_shuffle_queue (
  input  logic         clk,
  input  logic [127:0] beat_data,
  input  logic         write_even,
  input  logic         write_odd,
  input  logic         select_even,
  input  logic         select_odd,
  input  logic [5:0]   addr_even,
  input  logic [5:0]   addr_odd,
  input  logic         read,
  input  logic [5:0]   read_addr,
  output logic [127:0] read_data
);

  logic [63:0] data_even;
  logic [63:0] data_odd;

  assign data_even = select_even ? beat_data[127:64] : beat_data[63:0];
  assign data_odd = select_odd ? beat_data[127:64] : beat_data[63:0];

  hje_rf_64x64 u_even (
    .clk   (clk),
    .wen   (write_even),
    .waddr (addr_even),
    .wdata (data_even),
    .ren   (read),
    .raddr (read_addr),
    .rdata (read_data[63:0])
  );

  hje_rf_64x64 u_odd (
    .clk   (clk),
    .wen   (write_odd),
    .waddr (addr_odd),
    .wdata (data_odd),
    .ren   (read),
    .raddr (read_addr),
    .rdata (read_data[127:64])
  );

endmodule
