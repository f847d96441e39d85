// With hold at 1 in test, c1 always captures 1, so the AND cone behind it is not testable
module undetected (scan_clk, scan_en, scan_in, scan_out, a, hold, y);
 input scan_clk;
 input scan_en;
 input [0:0] scan_in;
 output [0:0] scan_out;
 input a;
 input hold;
 output y;

 wire q0, q1, d1, p;

 SDFHx1_ASAP7_75t_L c0 (.CLK(scan_clk), .D(q1), .SE(scan_en), .SI(scan_in[0]), .QN(q0));
 SDFHx1_ASAP7_75t_L c1 (.CLK(scan_clk), .D(d1), .SE(scan_en), .SI(q0), .QN(q1));
 BUFx2_ASAP7_75t_R o0 (.A(q1), .Y(scan_out[0]));
 AND2x2_ASAP7_75t_R g0 (.A(a), .B(q0), .Y(p));
 OR2x2_ASAP7_75t_R g1 (.A(p), .B(hold), .Y(d1));
 INVx1_ASAP7_75t_R g2 (.A(q0), .Y(y));
endmodule
