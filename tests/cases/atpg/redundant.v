// y = q0 | (q0 & q1) hides the AND gate, and a tie cell blocks one input of g2
module redundant (scan_clk, scan_en, scan_in, scan_out, a, y, z);
 input scan_clk;
 input scan_en;
 input [0:0] scan_in;
 output [0:0] scan_out;
 input a;
 output y;
 output z;

 wire q0, q1, q2, d2, p, t0;

 SDFHx1_ASAP7_75t_L c0 (.CLK(scan_clk), .D(a), .SE(scan_en), .SI(scan_in[0]), .QN(q0));
 SDFHx1_ASAP7_75t_L c1 (.CLK(scan_clk), .D(q0), .SE(scan_en), .SI(q0), .QN(q1));
 SDFHx1_ASAP7_75t_L c2 (.CLK(scan_clk), .D(d2), .SE(scan_en), .SI(q1), .QN(q2));
 BUFx2_ASAP7_75t_R o0 (.A(q2), .Y(scan_out[0]));
 AND2x2_ASAP7_75t_R g0 (.A(q0), .B(q1), .Y(p));
 OR2x2_ASAP7_75t_R g1 (.A(q0), .B(p), .Y(y));
 TIELOx1_ASAP7_75t_R t (.L(t0));
 AND2x2_ASAP7_75t_R g2 (.A(q2), .B(t0), .Y(z));
 XOR2x2_ASAP7_75t_R g3 (.A(q1), .B(a), .Y(d2));
endmodule
