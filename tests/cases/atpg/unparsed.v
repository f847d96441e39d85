// A statement that is neither a declaration, an assign nor an instance
module unparsed (scan_clk, scan_en, scan_in, scan_out, a, y);
 input scan_clk;
 input scan_en;
 input [0:0] scan_in;
 output [0:0] scan_out;
 input a;
 output y;

 wire q0;

 SDFHx1_ASAP7_75t_L c0 (.CLK(scan_clk), .D(a), .SE(scan_en), .SI(scan_in[0]), .QN(q0));
 BUFx2_ASAP7_75t_R o0 (.A(q0), .Y(scan_out[0]));
 always @(posedge scan_clk) y <= a;
endmodule
