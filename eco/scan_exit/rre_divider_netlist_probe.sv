// The divider bench's u_clocks names on a flat netlist
module rre_divider_netlist_probe (
  input logic clk_eq_core,
  input logic clk_h,
  input logic clk_q,
  input logic div_h_reg,
  input logic div_q_reg
);
endmodule

// The bypass mux cells keep their RTL instance names through the layout. Each mux output is a clock,
// and its functional input is the divider register itself, whatever polarity the register cell has.
bind rre rre_divider_netlist_probe u_clocks (
  .clk_eq_core (\u_clocks.u_clk_eq_mux.u_cell .Y),
  .clk_h       (\u_clocks.u_clk_h_mux.u_cell .Y),
  .clk_q       (\u_clocks.u_clk_q_mux.u_cell .Y),
  .div_h_reg   (\u_clocks.u_clk_h_mux.u_cell .A1),
  .div_q_reg   (\u_clocks.u_clk_q_mux.u_cell .A1)
);
