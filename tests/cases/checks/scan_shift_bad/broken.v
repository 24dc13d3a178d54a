module scan_bad (clk,
    rst,
    scan_en,
    scan_in,
    scan_out);
 input clk;
 input rst;
 input scan_en;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire a0_qn;
 wire a1_qn;
 wire a2_qn;
 wire b0_qn;
 wire b1_qn;
 wire b2_qn;
 wire low;

 TIELOx1_ASAP7_75t_L tie (.L(low));
 SDFHx1_ASAP7_75t_L a0 (.CLK(clk), .D(low), .SE(scan_en), .SI(scan_in[0]), .QN(a0_qn));
 SDFHx1_ASAP7_75t_L a1 (.CLK(clk), .D(low), .SE(scan_en), .SI(a0_qn), .QN(a1_qn));
 SDFHx1_ASAP7_75t_L a2 (.CLK(clk), .D(low), .SE(scan_en), .SI(a1_qn), .QN(a2_qn));
 BUFx2_ASAP7_75t_L a_out (.A(a2_qn), .Y(scan_out[0]));
 SDFHx1_ASAP7_75t_L b0 (.CLK(clk), .D(low), .SE(scan_en), .SI(scan_in[1]), .QN(b0_qn));
 SDFHx1_ASAP7_75t_L b1 (.CLK(clk), .D(low), .SE(scan_en), .SI(b0_qn), .QN(b1_qn));
 SDFHx1_ASAP7_75t_L b2 (.CLK(clk), .D(low), .SE(scan_en), .SI(b0_qn), .QN(b2_qn));
 BUFx2_ASAP7_75t_L b_out (.A(b2_qn), .Y(scan_out[1]));
endmodule
