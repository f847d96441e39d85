# rre scan capture mode (times in ps, capacitance in fF)

source /opt/signoff/sdc.tcl

# clk_eq period in ps, from the grade as in the other modes
if {[info exists ::env(CLK_EQ_PERIOD)]} {
  set clk_eq_period $::env(CLK_EQ_PERIOD)
} else {
  set clk_eq_period 889
}

# scan_clk: one capture pulse between a load and an unload, at the shift period
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# clk_eq still clocks the divider registers, which sit ahead of the bypass muxes.
create_clock -name clk_eq -period $clk_eq_period [get_ports clk_eq]
set_clock_uncertainty -setup 26.7 [get_clocks clk_eq]
set_clock_uncertainty -hold 10 [get_clocks clk_eq]

# Every bypass mux selects scan_clk, every scan flop takes D, and each clock gate follows its
# functional enable.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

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

# The tester applies the inputs and strobes the outputs on scan_clk with the shift mode's budget.
set tester [at_mean_arrival scan_clk]
set functional_inputs [get_ports {smp_data[*] smp_valid out_ready pes_value[*] pes_wedge[*] pes_valid cmd_data[*] cmd_valid sts_ready rst_n}]
set functional_outputs [get_ports {out_data[*] out_valid cmd_ready sts_data[*] sts_valid div_phase[*]}]
set_input_delay {*}$tester -max 3000 [concat $functional_inputs [get_ports {scan_in[*]}]]
set_input_delay {*}$tester -min 0 [concat $functional_inputs [get_ports {scan_in[*]}]]
set_output_delay {*}$tester -max 3000 [concat $functional_outputs [get_ports {scan_out[*]}]]
set_output_delay {*}$tester -min 0 [concat $functional_outputs [get_ports {scan_out[*]}]]

# The dividers sit in reset through the scan session, so their crossings with scan_clk carry constants.
# They are bounded to one clk_eq period rather than cut, and their hold is not checked.
set_max_delay $clk_eq_period -ignore_clock_latency -from [get_clocks clk_eq] -to [get_clocks scan_clk]
set_max_delay $clk_eq_period -ignore_clock_latency -from [get_clocks scan_clk] -to [get_clocks clk_eq]
set_false_path -hold -from [get_clocks clk_eq] -to [get_clocks scan_clk]
set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks clk_eq]
