// g0 names a cell that the kit does not have
module unknown_cell (scan_clk, scan_en, scan_in, scan_out, a, y);
 input scan_clk;
 input scan_en;
 input [0:0] scan_in;
 output [0:0] scan_out;
 input a;
 output y;

 wire q0, q1;

 SDFHx1_ASAP7_75t_L c0 (.CLK(scan_clk), .D(a), .SE(scan_en), .SI(scan_in[0]), .QN(q0));
 SDFHx1_ASAP7_75t_L c1 (.CLK(scan_clk), .D(q0), .SE(scan_en), .SI(q0), .QN(q1));
 BUFx2_ASAP7_75t_R o0 (.A(q1), .Y(scan_out[0]));
 NOSUCHx1_ASAP7_75t_R g0 (.A(q1), .Y(y));
endmodule
