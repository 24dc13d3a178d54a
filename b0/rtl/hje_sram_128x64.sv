// Single-port 128x64 stash behind the kit's fakeram7_128x64, clocked only in the cycles it is enabled.
module hje_sram_128x64 (
  input  logic        clk,
  input  logic        ce,
  input  logic        we,
  input  logic [6:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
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

  fakeram7_128x64 u_macro (
    .clk     (macro_clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
