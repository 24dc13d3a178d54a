// Single-port 256x128 bucket bank behind the kit's fakeram_256x128, clocked only in the cycles it is enabled.
module hje_sram_256x128 (
  input  logic         clk,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  logic macro_clk;

  // The macro draws its clock energy on every edge whatever its enable says.
  // Scan shift never needs the memory, so the gate takes no scan enable.
  hje_icg u_icg (
    .clk     (clk),
    .enable  (ce),
    .scan_en (1'b0),
    .gclk    (macro_clk)
  );

  fakeram_256x128 u_macro (
    .clk     (macro_clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
