// Two-port 128x64 register file behind the kit's fakeregfile_128x64, each port clocked only when it is used.
module hje_rf_128x64 (
  input  logic        clk,
  input  logic        wen,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata,
  input  logic        ren,
  input  logic [6:0]  raddr,
  output logic [63:0] rdata
);

  logic write_clk;
  logic read_clk;

  // PORT CLOCK GATES
  // The macro draws its clock energy on every edge whatever its enables say,
  // so each port's clock runs only in the cycles that port is used. Scan
  // shift never needs the memories, so the gates take no scan enable.
  hje_icg u_write_icg (
    .clk     (clk),
    .enable  (wen),
    .scan_en (1'b0),
    .gclk    (write_clk)
  );

  hje_icg u_read_icg (
    .clk     (clk),
    .enable  (ren),
    .scan_en (1'b0),
    .gclk    (read_clk)
  );

  // Every write covers the whole word.
  fakeregfile_128x64 u_macro (
    .wclk      (write_clk),
    .wen_in    (wen),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  ({64{1'b1}}),
    .rclk      (read_clk),
    .ren_in    (ren),
    .raddr_in  (raddr),
    .rdata_out (rdata)
  );

endmodule
