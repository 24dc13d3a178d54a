module tiny_top (clk,
    in,
    out);
 input clk;
 input in;
 output out;

 wire launch;

 DFFHQNx1_ASAP7_75t_L first (.CLK(clk), .D(in), .QN(launch));
 tiny_part u_part (.clk(clk), .in(launch), .out(out));
endmodule
