module scan_case (clk,
    ring_clk,
    scan_en,
    scan_in,
    scan_out);
 input clk;
 input ring_clk;
 input scan_en;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire n0;
 wire n1;
 wire n2;
 wire n3;

 SDFHx1_ASAP7_75t_R f0 (.CLK(clk),
    .QN(n0),
    .D(n3),
    .SE(scan_en),
    .SI(scan_in[0]));
 SDFHx1_ASAP7_75t_L f1 (.CLK(clk),
    .QN(n1),
    .D(n0),
    .SE(scan_en),
    .SI(n0));
 INVx1_ASAP7_75t_SL i0 (.A(n1),
    .Y(n3));
 SDFHx1_ASAP7_75t_R f2 (.CLK(ring_clk),
    .QN(n2),
    .D(n2),
    .SE(scan_en),
    .SI(scan_in[1]));
 assign scan_out[0] = n2;
 assign scan_out[1] = n1;
endmodule
