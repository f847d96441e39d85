// Test netlist for scripts/reset_reach.py, written for the check: rst_n reaches the SRAM, the clock gate and the
// divider only through registers. Expected: exit 0, no path.
module rre (clk_eq, rst_n, scan_en, d_in, q_out);
  input clk_eq;
  input rst_n;
  input scan_en;
  input d_in;
  output q_out;
  wire sync_q;
  wire arm_qn;
  wire run_qn;
  wire div_d;
  wire div_q;
  wire div_qn;
  wire clk_div;
  wire hold_qn;
  wire ce;
  wire gclk;
  wire one;
  wire zero;
  wire [7:0] rd;
  TIEHIx1_ASAP7_75t_R tie (.H(one));
  TIELOx1_ASAP7_75t_R tie_low (.L(zero));
  DFFASRHQNx1_ASAP7_75t_L sync_reg (.QN(sync_q), .CLK(clk_eq), .D(one), .RESETN(rst_n), .SETN(one));
  DFFHQNx1_ASAP7_75t_L arm_reg (.QN(arm_qn), .CLK(clk_eq), .D(sync_q));
  DFFHQNx1_ASAP7_75t_L run_reg (.QN(run_qn), .CLK(clk_eq), .D(arm_qn));
  NOR2xp33_ASAP7_75t_R div_nor (.Y(div_d), .A(run_qn), .B(div_q));
  DFFHQNx1_ASAP7_75t_L div_reg (.QN(div_qn), .CLK(clk_eq), .D(div_d));
  INVx1_ASAP7_75t_R div_inv (.Y(div_q), .A(div_qn));
  BUFx2_ASAP7_75t_R div_buf (.Y(clk_div), .A(div_q));
  DFFHQNx1_ASAP7_75t_L hold_reg (.QN(hold_qn), .CLK(clk_eq), .D(sync_q));
  AND2x2_ASAP7_75t_R ce_and (.Y(ce), .A(hold_qn), .B(d_in));
  ICGx1_ASAP7_75t_R gate (.GCLK(gclk), .CLK(clk_div), .ENA(ce), .SE(scan_en));
  fakeram_256x64 sram (.clk(gclk), .rd_out(rd), .we_in(zero), .ce_in(ce), .addr_in(8'h00), .wd_in(8'h00));
  DFFHQNx1_ASAP7_75t_L out_reg (.QN(q_out), .CLK(clk_div), .D(rd[0]));
endmodule
