// Test netlist for scripts/reset_reach.py, written for the check: every endpoint class is reached from rst_n
// through logic alone. Expected: exit 1 with the five paths that scripts/test_reset_reach.py lists.
module rre (clk_eq, rst_n, scan_en, d_in, q_out);
  input clk_eq;
  input rst_n;
  input scan_en;
  input d_in;
  output q_out;
  wire sync_q;
  wire run_n;
  wire div_d;
  wire div_q;
  wire div_qn;
  wire clk_div;
  wire ce;
  wire gclk;
  wire one;
  wire [7:0] rd;
  wire clk_stop;
  wire stop_qn;
  TIEHIx1_ASAP7_75t_R tie (.H(one));
  DFFASRHQNx1_ASAP7_75t_L sync_reg (.QN(sync_q), .CLK(clk_eq), .D(one), .RESETN(rst_n), .SETN(one));
  INVx1_ASAP7_75t_R run_inv (.Y(run_n), .A(sync_q));
  AND2x2_ASAP7_75t_R div_and (.Y(div_d), .A(run_n), .B(div_qn));
  DFFHQNx1_ASAP7_75t_L div_reg (.QN(div_qn), .CLK(clk_eq), .D(div_d));
  INVx1_ASAP7_75t_R div_inv (.Y(div_q), .A(div_qn));
  BUFx2_ASAP7_75t_R div_buf (.Y(clk_div), .A(div_q));
  AND2x2_ASAP7_75t_R ce_and (.Y(ce), .A(run_n), .B(d_in));
  ICGx1_ASAP7_75t_R gate (.GCLK(gclk), .CLK(clk_div), .ENA(ce), .SE(scan_en));
  fakeram_256x64 sram (.clk(gclk), .rd_out(rd), .we_in(rst_n), .ce_in(ce), .addr_in(8'h00), .wd_in(8'h00));
  DFFHQNx1_ASAP7_75t_L out_reg (.QN(q_out), .CLK(clk_div), .D(rd[0]));
  AND2x2_ASAP7_75t_R stop_and (.Y(clk_stop), .A(clk_div), .B(run_n));
  DFFHQNx1_ASAP7_75t_L stop_reg (.QN(stop_qn), .CLK(clk_stop), .D(d_in));
endmodule
