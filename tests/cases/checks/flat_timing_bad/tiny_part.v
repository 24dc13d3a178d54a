module tiny_part (clk,
    in,
    out);
 input clk;
 input in;
 output out;

 wire n1;
 wire n2;
 wire n3;

 INVx1_ASAP7_75t_L u_inv0 (.A(in), .Y(n1));
 INVx1_ASAP7_75t_L u_inv1 (.A(n1), .Y(n2));
 INVx1_ASAP7_75t_L u_inv2 (.A(n2), .Y(n3));
 DFFHQNx1_ASAP7_75t_L last (.CLK(clk), .D(n3), .QN(out));
endmodule
