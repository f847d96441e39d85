# rre functional mode (times in ps, capacitance in fF)

source /opt/signoff/sdc.tcl

# clk_eq period in ps. A speed grade passes its own in CLK_EQ_PERIOD (the flow's grade settings and the
# grade's sign-off configuration); 889 is the 1.125 GHz grade of release 1.0. The setup uncertainties
# below stay fixed in ps for every grade.
if {[info exists ::env(CLK_EQ_PERIOD)]} {
  set clk_eq_period $::env(CLK_EQ_PERIOD)
} else {
  set clk_eq_period 889
}

# bypass mux outputs of the divided clocks
set h_mux_out [get_pins u_clocks.u_clk_h_mux.u_cell/Y]
set q_mux_out [get_pins u_clocks.u_clk_q_mux.u_cell/Y]

# clk_eq
create_clock -name clk_eq -period $clk_eq_period [get_ports clk_eq]
set_clock_uncertainty -setup 26.7 [get_clocks clk_eq]
set_clock_uncertainty -hold 10 [get_clocks clk_eq]

# clk_h, divided by 2 behind its bypass mux
create_generated_clock -name clk_h -source [get_ports clk_eq] -master_clock clk_eq -divide_by 2 $h_mux_out
set_clock_uncertainty -setup 53.4 [get_clocks clk_h]
set_clock_uncertainty -hold 10 [get_clocks clk_h]

# clk_q, divided by 4 behind its bypass mux
create_generated_clock -name clk_q -source [get_ports clk_eq] -master_clock clk_eq -divide_by 4 $q_mux_out
set_clock_uncertainty -setup 106.7 [get_clocks clk_q]
set_clock_uncertainty -hold 10 [get_clocks clk_q]

# Scan is off in this mode: the bypass muxes pass the functional clocks, every scan flop takes D,
# and scan_clk and scan_in are held low.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_clk]
set_case_analysis 0 [get_ports {scan_in[*]}]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAMs have a typical view only, so they carry a wider derate.
set sram_cells [get_lib_cells */fakeram*]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# west samples, clk_h
set clk_h_outside [at_mean_arrival clk_h]
set_input_delay {*}$clk_h_outside -max 800 [get_ports {smp_data[*] smp_valid}]
set_input_delay {*}$clk_h_outside -min 0 [get_ports {smp_data[*] smp_valid}]

# east output stream, clk_h
set_output_delay {*}$clk_h_outside -max 890 [get_ports {out_data[*] out_valid}]
set_output_delay {*}$clk_h_outside -min 0 [get_ports {out_data[*] out_valid}]
set_input_delay {*}$clk_h_outside -max 890 [get_ports out_ready]
set_input_delay {*}$clk_h_outside -min 0 [get_ports out_ready]

# north PES, clk_q
set clk_q_outside [at_mean_arrival clk_q]
set_input_delay {*}$clk_q_outside -max 1950 [get_ports {pes_value[*] pes_wedge[*] pes_valid}]
set_input_delay {*}$clk_q_outside -min 0 [get_ports {pes_value[*] pes_wedge[*] pes_valid}]

# north packet streams, clk_q
set_input_delay {*}$clk_q_outside -max 1420 [get_ports {cmd_data[*] cmd_valid sts_ready}]
set_input_delay {*}$clk_q_outside -min 0 [get_ports {cmd_data[*] cmd_valid sts_ready}]
set_output_delay {*}$clk_q_outside -max 1420 [get_ports {cmd_ready sts_data[*] sts_valid}]
set_output_delay {*}$clk_q_outside -min 0 [get_ports {cmd_ready sts_data[*] sts_valid}]

# south reset release and divider phase, clk_eq
set clk_eq_outside [at_mean_arrival clk_eq]
set_input_delay {*}$clk_eq_outside -max 444 [get_ports rst_n]
set_input_delay {*}$clk_eq_outside -min 0 [get_ports rst_n]
set_output_delay {*}$clk_eq_outside -max 444 [get_ports {div_phase[*]}]
set_output_delay {*}$clk_eq_outside -min 0 [get_ports {div_phase[*]}]

# The chain outputs carry nothing in this mode, but they stay timed against clk_eq so that no endpoint is left open.
set_output_delay {*}$clk_eq_outside -max 444 [get_ports {scan_out[*]}]
set_output_delay {*}$clk_eq_outside -min 0 [get_ports {scan_out[*]}]
