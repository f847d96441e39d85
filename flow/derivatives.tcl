# Derivatives of rre: layouts of release 1.2's function on another outline. Each names its speed
# grade and the flow settings (of flow/settings.tcl) that it sets otherwise; the grade's own settings
# apply first. doc/plan.rst (Compact derivative) derives every figure below.
#
#   tclsh flow/derivatives.tcl show NAME     prints the derivative's entry (a stage input of its build)
#   tclsh flow/derivatives.tcl grade NAME    prints its speed grade
#   tclsh flow/derivatives.tcl power NAME    prints its power gate level
#   tclsh flow/derivatives.tcl defines NAME  prints its RTL's other defines
#   tclsh flow/derivatives.tcl rtl NAME      prints the RTL files that those add
#   tclsh flow/derivatives.tcl rtl_out NAME  prints the RTL files that they leave out
#   tclsh flow/derivatives.tcl models NAME   prints the simulation models of its own macros
#   tclsh flow/derivatives.tcl patches NAME  prints the patches that it adds to the scan exit revision's
#   tclsh flow/derivatives.tcl bench NAME    prints its bench runs and cases beside the base's
#   tclsh flow/derivatives.tcl macros NAME   prints its macros, if they are not the base's
#   tclsh flow/derivatives.tcl revision NAME prints a revision's derivative and ECO, if NAME is one
#
# compact-a and compact-b are the floorplans that were compared at placement and global routing
# (runs/compact.rst), buildable as derivatives of their own; compact-a has the settings of release 1.3's
# compact derivative. compact is floorplan A with the power gates of release 1.4 (doc/plan.rst, Power), and
# compact-sram is floorplan A with only the SRAM clock gates, the first measure of that plan.
#
# power_gates selects the RTL's power gates (the top's POWER_GATES): 0 none, as release 1.2;
# 1 a clock gate before each SRAM clock pin; 2 also gates on registers that hold for many cycles.
#
# Macro places are in um from the core's lower left corner; y "north" puts a macro flush with the
# core's north edge. The orientation names the pin edge and the read data's end: a 256x256 sample
# macro in MX has its pins west and its read data at the top, in R180 east and top, in R0 west and
# bottom, in MY east and bottom. Pin regions are in um along their edge from the core's corner.

# Both compact floorplans: logic region, spares, and repair that aims past zero so that the result
# does not rest on the tree's draw (doc/plan.rst, Compact derivative)
set compact_common {
  spare_grid logic
  spare_grid_groups 29
  setup_margin 25.0
  die_area_max 45200
  tree_crossing_skew_max 70.0
}

# A: one sample row on the south edge, 2:1, 300.24 x 150.12 um die
set compact_a {
  core_rows 540
  core_sites 5480
  die_aspect 2.0
  core_utilization 0.667
  macro_places {
    u_sample_buffer.g_bank\[0\].u_sram.u_macro MX 12.0 0
    u_sample_buffer.g_bank\[1\].u_sram.u_macro R180 45.25 0
    u_sample_buffer.g_bank\[2\].u_sram.u_macro MX 91.5 0
    u_sample_buffer.g_bank\[3\].u_sram.u_macro R180 124.75 0
    u_sample_buffer.g_bank\[4\].u_sram.u_macro MX 180.0 0
    u_sample_buffer.g_bank\[5\].u_sram.u_macro R180 213.25 0
    u_sample_buffer.g_bank\[6\].u_sram.u_macro MX 259.0 0
    u_tap_interp.u_even.u_macro MY 102.71 north
    u_tap_interp.u_odd.u_macro R0 159.96 north
    u_position_model.u_sram.u_macro MX 213.21 north
  }
  macro_channel_min 12.0
  pin_regions {
    left {84.0 145.8}
    right {84.0 145.8}
    top {159.96 249.93}
    bottom {158.0 180.0}
  }
}

# B: two rows facing a middle band, 1:1, 212.49 x 212.49 um die
set compact_b {
  core_rows 771
  core_sites 3855
  die_aspect 1.0
  core_utilization 0.664
  macro_places {
    u_sample_buffer.g_bank\[0\].u_sram.u_macro R180 0.0 0
    u_sample_buffer.g_bank\[1\].u_sram.u_macro MX 47.25 0
    u_sample_buffer.g_bank\[2\].u_sram.u_macro R180 104.5 0
    u_sample_buffer.g_bank\[3\].u_sram.u_macro MX 151.75 0
    u_position_model.u_sram.u_macro R180 185.0 0
    u_tap_interp.u_even.u_macro MY 0.0 north
    u_tap_interp.u_odd.u_macro R0 51.25 north
    u_sample_buffer.g_bank\[4\].u_sram.u_macro MY 84.5 north
    u_sample_buffer.g_bank\[5\].u_sram.u_macro R0 129.75 north
    u_sample_buffer.g_bank\[6\].u_sram.u_macro MY 163.0 north
  }
  macro_channel_min 6.4
  pin_regions {
    left {84.0 161.3}
    right {84.0 200.0}
    top {84.5 208.1}
    bottom {80.5 104.5}
  }
}

set derivatives [dict create \
  compact-a [dict create grade 1g125 power_gates 0 settings [concat $compact_common $compact_a]] \
  compact-b [dict create grade 1g125 power_gates 0 settings [concat $compact_common $compact_b]] \
]
dict set derivatives compact-sram [dict replace [dict get $derivatives compact-a] power_gates 1]
# The register gates take the hold multiplexers out of some 3,500 registers, so that the same core
# starts at 65.5%, and the flops behind each gate follow each other on their chain (doc/plan.rst, Power).
# The layout times shift with the gates open, and the ECO repairs hold under 5 ps and slew over 290 ps,
# to keep some in hand for the sign-off command's extraction (runs/power.rst). Since release 1.5 each
# SRAM pin is held to its lead again after the trees are balanced, and port buffers that placement took
# out are put back (doc/plan.rst, Memory derivative; runs/m128.rst).
dict set derivatives compact [dict replace [dict get $derivatives compact-a] power_gates 2 \
  settings [dict replace [dict get $derivatives compact-a settings] core_utilization 0.655 scan_gate_groups 1 \
    shift_gates_open 1 eco_hold_guard 5.0 eco_hold_margin 5.0 eco_slew_limit 290 sram_retarget 1 port_buffers_kept 1]]

# The memory derivative m128: compact's function and clock gates, with each sample bank in two
# 256x128 halves at one address (the RTL's define RRE_SAMPLE_M128), 17 SRAMs in all. Both of its
# floorplans keep compact's outline, its north macros and a single south row of 14 halves, with
# every pin edge facing a channel (doc/plan.rst, Memory derivative). m128-a puts the two halves of a
# bank face to face across a channel of their own, with the clock gap in bank 3's channel at the
# middle. m128-b puts them back to back, as the 256x256 banks of compact stand, with channels
# between the banks and the clock gap between banks 3 and 4.
set m128_common {
  sram_retarget 1
  port_buffers_kept 1
  macro_masters {fakeram_256x128 fakeram7_64x256 fakeram_256x64}
  macro_counts {14 2 1}
  core_utilization 0.655
  scan_gate_groups 1
  shift_gates_open 1
  eco_hold_guard 5.0
  eco_hold_margin 5.0
  eco_slew_limit 290
}
set m128_north {
  u_tap_interp.u_even.u_macro MY 102.71 north
  u_tap_interp.u_odd.u_macro R0 159.96 north
  u_position_model.u_sram.u_macro MX 213.21 north
}

proc m128_row {pattern} {
  # pattern: macro tokens {bank half orientation} and channel widths in um, west to east
  set places {}
  set x 0.0
  foreach token $pattern {
    if {[llength $token] == 1} {
      set x [expr {$x + $token}]
      continue
    }
    lassign $token bank half orientation
    lappend places "u_sample_buffer.g_bank\[$bank\].u_sram.g_half\[$half\].u_half.u_macro" $orientation [format %.2f $x] 0
    set x [expr {$x + 16.72}]
  }
  return $places
}

set m128_a_row {}
for {set bank 0} {$bank < 7} {incr bank} {
  lappend m128_a_row [list $bank 0 R180] [expr {$bank == 3 ? 20.08 : 6.96}] [list $bank 1 MX]
}
set m128_b_row {5.0}
for {set bank 0} {$bank < 7} {incr bank} {
  lappend m128_b_row [list $bank 0 MX] [list $bank 1 R180] [expr {$bank == 6 ? 5.0 : $bank == 3 ? 18.09 : 6.75}]
}

set m128_a [list \
  core_rows 540 core_sites 5480 die_aspect 2.0 \
  macro_places [concat [m128_row $m128_a_row] $m128_north] \
  macro_channel_min 6.9 \
  pin_regions {left {84.0 145.8} right {84.0 145.8} top {159.96 249.93} bottom {138.5 157.5}} \
]
set m128_b [list \
  core_rows 540 core_sites 5480 die_aspect 2.0 \
  macro_places [concat [m128_row $m128_b_row] $m128_north] \
  macro_channel_min 5.0 \
  pin_regions {left {84.0 145.8} right {84.0 145.8} top {159.96 249.93} bottom {160.0 176.5}} \
]
foreach {name floorplan} [list m128-a $m128_a m128-b $m128_b] {
  dict set derivatives $name [dict create grade 1g125 power_gates 2 defines {RRE_SAMPLE_M128=1} \
    rtl {rtl/rre_sram_256x256_m128.sv} rtl_out {rtl/rre_sram_256x256.sv} models {sim/models/fakeram_256x128.sv} \
    settings [concat $compact_common $m128_common $floorplan]]
}
# m128 is the floorplan kept at placement and global route (runs/m128.rst)
dict set derivatives m128 [dict get $derivatives m128-a]

# m128-1g25: m128 at the 1.25 GHz grade (release 1.6), on the same RTL, outline and floorplan. These
# are the settings in which it differs from m128 (runs/m128_1g25.rst). With m128's settings at 800 ps
# (run F1) the worst paths were the capture registers' write data to the far sample banks, +9.1 ps at
# sign-off, which carried about 147 ps of hold buffers that repair had put on the trunk for the near
# banks; the SRAM inputs now take their hold delay at their own pins (+45.9 ps, run F2). Repair at
# global routing had also taken out the rst_n port buffer, so the port buffers are held.
set m128_1g25 {
  port_buffers_held 1
  sram_hold_at_pins 1
}
dict set derivatives m128-1g25 [dict replace [dict get $derivatives m128] grade 1g25 \
  settings [dict merge [dict get $derivatives m128 settings] $m128_1g25]]

# Revision B of the memory derivative (release 1.8): the rail count patches of release 1.7 go into its
# patched copy and are synthesized from the start, its bench takes the rail count cases, and both grades are
# laid out afresh on m128's outline and floorplan. Both grades put the SRAM inputs' hold delay at the pins,
# in the ECO on the routed layout too, and hold the port buffers. Each SRAM clock branch starts at a BUFx16f
# and ends at an ICGx5, so that the runout macro on clk_q can lead its registers, a pin that the balancing
# leaves late is fed again from an earlier net, and the clock tree stage stops if a pin misses its lead
# (doc/plan.rst, Revision B).
set m128b_common {
  port_buffers_held 1
  sram_hold_at_pins 1
  sram_clock_buffers {BUFx16f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL}
  sram_gate_size ICGx5
  sram_gate_delay 43.0
  sram_rehang 1
  sram_lead_check 1
  eco_sram_hold_at_pins 1
}
dict set derivatives m128b [dict replace [dict get $derivatives m128] \
  patches {eco/rails/rtl.patch eco/rails/tb.patch} bench eco/rails/bench.json \
  settings [dict merge [dict get $derivatives m128 settings] $m128b_common]]
dict set derivatives m128b-1g25 [dict replace [dict get $derivatives m128b] grade 1g25]

# Revisions: a functional ECO (eco/NAME) on the routed layout of a derivative, judged beside it.
# The rail count revision of release 1.7 (doc/plan.rst, Rail count revision) stands on both grades
# of the memory derivative.
set revisions [dict create \
  m128-rails {m128 rails} \
  m128-1g25-rails {m128-1g25 rails} \
]

if {[info exists argv0] && [file tail $argv0] eq [file tail [info script]]} {
  lassign $argv what name
  if {$what eq "revision"} {
    if {[dict exists $revisions $name]} { puts [dict get $revisions $name] }
    exit 0
  }
  if {![dict exists $derivatives $name]} {
    puts stderr "unknown derivative '$name': [dict keys $derivatives]"
    exit 1
  }
  switch -- $what {
    grade { puts [dict get $derivatives $name grade] }
    power { puts [dict get $derivatives $name power_gates] }
    defines - rtl - rtl_out - models - patches - bench {
      if {[dict exists $derivatives $name $what]} { puts [dict get $derivatives $name $what] }
    }
    macros {
      set settings [dict get $derivatives $name settings]
      if {[dict exists $settings macro_masters]} { puts [dict get $settings macro_masters] }
    }
    show {
      puts "derivative $name"
      puts "grade [dict get $derivatives $name grade]"
      puts "power_gates [dict get $derivatives $name power_gates]"
      foreach key {defines rtl rtl_out models patches bench} {
        if {[dict exists $derivatives $name $key]} { puts "$key {[dict get $derivatives $name $key]}" }
      }
      foreach {key value} [dict get $derivatives $name settings] { puts "$key {$value}" }
    }
    default { puts stderr "usage: tclsh flow/derivatives.tcl show|grade|power|defines|rtl|rtl_out|models|patches|bench|macros|revision NAME"; exit 1 }
  }
}
