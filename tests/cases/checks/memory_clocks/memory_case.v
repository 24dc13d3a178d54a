module memory_case (clk,
    memory_clk,
    write,
    out);
 input clk;
 input memory_clk;
 input write;
 output out;

 wire enable;
 wire [63:0] read;

 assign out = read[0];

 DFFHQNx1_ASAP7_75t_L enable_reg (.CLK(clk), .D(write), .QN(enable));
 fakeram7_128x64 u_macro (.clk(memory_clk), .we_in(enable), .ce_in(enable), .rd_out(read));
endmodule
