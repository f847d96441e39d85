# Flow settings for rre, by stage

# libraries
set platform_dir $::env(PLATFORM_DIR)
set lib_dir $platform_dir/lib/NLDM
set site asap7sc7p5t
set vt_flavors {L R SL}
set macro_masters {fakeram7_256x256 fakeram7_64x256 fakeram_256x64}
# instances of each master above, held by the floorplan check
set macro_counts {7 2 1}
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* ICG* *DF*_ASAP7_75t_R *DF*_ASAP7_75t_SL}

# floorplan
# The outline, frozen at RTL freeze: a 2:1 die whose core started at 53% utilization with the
# synthesized netlist of that time. The plan derives it.
set core_utilization 0.53
set die_aspect 2.0
set core_margin 2.16
set core_rows 607
set core_sites 6150
set macro_halo {1.08 0.54}
set tap_distance 25

# Sample row along the south edge, west to east. Each orientation places the next sample
# macro; channel and gap leave room for logic and for the clock pins.
set sample_row {channel MX R180 channel MX R180 gap MX R180 channel MX}
set sample_channel 14.0
set clock_gap 24.0
set tap_channel 24.0
set runout_gap 20.0

# A derivative's floorplan (flow/derivatives.tcl) places each macro by a table in place of the row
# above: instance, orientation and its lower left corner in um from the core's, y "north" for flush
# with the north core edge. Every pin edge then faces at least the least channel, and each side's
# pins lie in a region along the edge in um from the core's corner. The die is at most this area.
set macro_places {}
set macro_channel_min 0.0
set pin_regions {}
set die_area_max 57500

# pins
set pin_hor_layer M4
set pin_ver_layer M5

# power grid
set rail_width 0.018
set mesh_m5 {0.12 5.4 0.300}
set mesh_m6 {0.288 5.4 0.513}
set m7_strap_width 0.544
set strap_width 1.6
set strap_pitch 21.6

# routing
set signal_layers M2-M7
set clock_layers M4-M7

# scan
set scan_chains 8
# The scan exit register of the revision stays off the chains: scan_mode clears it throughout shift.
set scan_skip {u_clocks.div_* u_resets.u_sync_* u_resets.scan_exit_done*}
# With gate groups, the flops behind one clock gate follow each other on a chain, so that shift paths
# between separately gated branches, which share only the root, are few.
set scan_gate_groups 0
# With open gates, the layout's shift timing holds the scan flops' enables at 1 rather than the
# scan_en port, so that it times what lies behind the clock gates (flow/tree_constraints.tcl).
set shift_gates_open 0

# placement
set place_density 0.65
# With this set, a port buffer that timing-driven placement takes out is put back after it.
set port_buffers_kept 0
# With this set as well, those buffers are dont_touch from then on, so that later repair cannot take
# one out either.
set port_buffers_held 0
set port_buffer_cell BUFx3_ASAP7_75t_SL

# Spare groups: one on a grid of this pitch in um over the standard-cell area, and one beside
# the clock root at this offset east of the clk_eq pin
set spare_pitch 30.0
set spare_root_offset 2.0
# "pitch" puts the grid groups on the pitch above over the whole core; "logic" puts this many grid
# groups at the centres of equal shares of the placed logic cells, so that they cover only the
# region where the logic is.
set spare_grid pitch
set spare_grid_groups 29

# Clock tree. The buffers may be SLVT, the slew limit at the clock pins applies at SS, and the
# clk_eq tree's mean arrival may lead the divided trees' mean by the balance at most.
set clock_muxes {u_clocks.u_clk_eq_mux.u_cell u_clocks.u_clk_h_mux.u_cell u_clocks.u_clk_q_mux.u_cell}
set clock_port_buffer BUFx4_ASAP7_75t_SL
set clock_flavor SL
set clock_gate_size ICGx3
set root_offset 8.0
set row_height 0.27
# The tree's wires run on M5 and M6, which have half the resistance of the layers below or less.
set clock_tree_layers M5-M6
set clock_wire_layer M5
set clock_slew 60
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set clock_delay_buffer BUFx2_ASAP7_75t_L
set clock_balance 15.0
# Crossing skew that the clock report allows at the tree stage, against the 80 ps of the routed layout
set tree_crossing_skew_max 80.0

# SRAM clock pins sit this far ahead of the registers of their tree, to spare hold buffers on
# their inputs, within the tolerance. A feed is tried from the nearest tree nets whose own
# arrival leads the target by the stated range.
set sram_lead 30.0
set sram_clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL}
set sram_feed_lead_min 40.0
set sram_feed_lead_max 160.0
set sram_feed_tries 12
set sram_tolerance 8.0
set sram_delays_max 8
# A clock gate before an SRAM's pin (power gates) delays its branch by about this much at SS (an
# ICGx3 in SLVT into the pin's 25 fF and its wire), so its feed is tried from tree nets that lead the
# target by that much more.
set sram_gate_delay 53.0
# An SRAM's own gate may take another size than the register gates (empty: clock_gate_size).
set sram_gate_size ""
# With this set, each SRAM pin is held to its lead again after the trees are balanced, and one that
# ended early takes more delay buffers.
set sram_retarget 0
# With these set, a pin that is late after the balancing is fed again from an earlier tree net, and
# the stage stops if any pin ends outside its tolerance.
set sram_rehang 0
set sram_lead_check 0
set sram_retarget_flavors {L R SL}

# Timing repair after the tree and after global routing. Slews are repaired with a margin, since
# extracted wires load some nets more than the routed estimates. The make include may name
# options of the layout tool's own for repair_design.
set setup_margin 0.0
set hold_margin 10.0
set slew_margin 25
# With this set, the SRAM inputs that miss hold by this margin get delay buffers at their pins before
# the general hold repair, so that the shared write data trunk stays fast (flow/sram_hold.tcl).
set sram_hold_at_pins 0
set sram_hold_margin 20.0
set sram_hold_cell BUFx2_ASAP7_75t_R
set sram_hold_rounds 6
set repair_design_options [expr {[info exists ::env(REPAIR_DESIGN_OPTIONS)] ? $::env(REPAIR_DESIGN_OPTIONS) : {}}]

# global routing: capacity held back on each layer
set routing_adjustments {M2 0.1 M3 0.1 M4 0.1 M5 0.1 M6 0.1 M7 0.1}

# ECO on the routed database, with the margins of the repairs before it. It repairs and routes
# in rounds while anything fails, and routes a round again where the router stops on a pin of an
# untouched net.
set eco_setup_margin $setup_margin
set eco_hold_margin $hold_margin
set eco_slew_margin $slew_margin
# Guards of the ECO's own judgement: a hold slack under this many ps counts as failing, and with a
# slew limit in ps, slews over it count as broken. The sign-off command extracts its own wires, and
# on the compact derivative it saw up to 10 ps less hold and 8% more slew than this stage.
set eco_hold_guard 0.0
# With this set, the ECO gives SRAM inputs under the hold guard and margin their own delay cells at
# the pins before its general hold repair, as the tree and global route stages do with sram_hold_at_pins.
set eco_sram_hold_at_pins 0
set eco_slew_limit 0
set eco_rounds 3
set eco_route_attempts 3


# fill
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# Speed grade, from GRADE in the environment (1g125 by default). flow/grades.tcl gives its clk_eq
# period and the settings above that it sets otherwise; the constraints read the period from
# CLK_EQ_PERIOD. A grade that changes a margin of the repairs names the ECO's margin too.
set grade [expr {[info exists ::env(GRADE)] ? $::env(GRADE) : "1g125"}]
source flow/grades.tcl
if {![dict exists $grades $grade]} { error "unknown grade '$grade': [dict keys $grades]" }
set clk_eq_period [dict get $grades $grade clk_eq_period]
if {[info exists ::env(CLK_EQ_PERIOD)] && $::env(CLK_EQ_PERIOD) != $clk_eq_period} {
  error "CLK_EQ_PERIOD $::env(CLK_EQ_PERIOD) is not the period $clk_eq_period of grade $grade"
}
set ::env(CLK_EQ_PERIOD) $clk_eq_period
dict for {name value} [dict get $grades $grade settings] {
  if {![info exists $name]} { error "grade $grade names an unknown setting '$name'" }
  set $name $value
}

# Derivative, from DERIVATIVE in the environment: a layout of its own on another outline, whose
# settings flow/derivatives.tcl gives. It names its grade, which must be the one in force.
set derivative [expr {[info exists ::env(DERIVATIVE)] ? $::env(DERIVATIVE) : ""}]
if {$derivative ne ""} {
  source flow/derivatives.tcl
  if {![dict exists $derivatives $derivative]} { error "unknown derivative '$derivative': [dict keys $derivatives]" }
  if {[dict get $derivatives $derivative grade] ne $grade} {
    error "derivative $derivative is of grade [dict get $derivatives $derivative grade], not $grade"
  }
  foreach {name value} [dict get $derivatives $derivative settings] {
    if {![info exists $name]} { error "derivative $derivative names an unknown setting '$name'" }
    set $name $value
  }
}

# A trial run may hold back the earlier repairs by margins in the environment, to leave the ECO
# something to fix. The ECO keeps its own margins above.
if {[info exists ::env(REPAIR_SETUP_MARGIN)]} { set setup_margin $::env(REPAIR_SETUP_MARGIN) }
if {[info exists ::env(REPAIR_HOLD_MARGIN)]} { set hold_margin $::env(REPAIR_HOLD_MARGIN) }
