// Two-cell chain with an inverter on the scan path, clocked straight from the scan clock port
module basic (scan_clk, scan_en, scan_in, scan_out, a, b, y);
 input scan_clk;
 input scan_en;
 input [0:0] scan_in;
 output [0:0] scan_out;
 input a;
 input b;
 output y;

 wire q0, q1, d0, d1, si1;

 SDFHx1_ASAP7_75t_L c0 (.CLK(scan_clk), .D(d0), .SE(scan_en), .SI(scan_in[0]), .QN(q0));
 INVx1_ASAP7_75t_R i0 (.A(q0), .Y(si1));
 SDFHx1_ASAP7_75t_L c1 (.CLK(scan_clk), .D(d1), .SE(scan_en), .SI(si1), .QN(q1));
 BUFx2_ASAP7_75t_R o0 (.A(q1), .Y(scan_out[0]));
 NAND2x1_ASAP7_75t_R g0 (.A(a), .B(q1), .Y(d0));
 XOR2x2_ASAP7_75t_R g1 (.A(b), .B(q0), .Y(d1));
 OR2x2_ASAP7_75t_R g2 (.A(q0), .B(q1), .Y(y));
endmodule
