// c0 and c1 sit behind a clock gate whose functional enable is the state of c2
module clock_gate (scan_clk, scan_en, scan_in, scan_out, a, b, y);
 input scan_clk;
 input scan_en;
 input [0:0] scan_in;
 output [0:0] scan_out;
 input a;
 input b;
 output y;

 wire q0, q1, q2, d0, d1, gclk, clk_buffered, enable;

 BUFx2_ASAP7_75t_R k0 (.A(scan_clk), .Y(clk_buffered));
 ICGx1_ASAP7_75t_R cg (.CLK(clk_buffered), .ENA(enable), .SE(scan_en), .GCLK(gclk));
 INVx1_ASAP7_75t_R e0 (.A(q2), .Y(enable));
 SDFHx1_ASAP7_75t_L c0 (.CLK(gclk), .D(d0), .SE(scan_en), .SI(scan_in[0]), .QN(q0));
 SDFHx1_ASAP7_75t_L c1 (.CLK(gclk), .D(d1), .SE(scan_en), .SI(q0), .QN(q1));
 SDFHx1_ASAP7_75t_L c2 (.CLK(clk_buffered), .D(b), .SE(scan_en), .SI(q1), .QN(q2));
 BUFx2_ASAP7_75t_R o0 (.A(q2), .Y(scan_out[0]));
 XOR2x2_ASAP7_75t_R g0 (.A(a), .B(q1), .Y(d0));
 NAND2x1_ASAP7_75t_R g1 (.A(q0), .B(b), .Y(d1));
 AND2x2_ASAP7_75t_R g2 (.A(q0), .B(q1), .Y(y));
endmodule
