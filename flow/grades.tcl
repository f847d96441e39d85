# Speed grades of rre: the one place for what differs between them. Each grade gives its clk_eq
# period in ps and names the flow settings (of flow/settings.tcl) that it sets otherwise; a setting
# that a grade does not name keeps its value in flow/settings.tcl. The base layouts (no DERIVATIVE in
# the environment) also take base_settings with their grade's, and its entry shows them; a derivative
# takes its own from flow/derivatives.tcl instead.
#
#   tclsh flow/grades.tcl period GRADE     prints the grade's clk_eq period
#   tclsh flow/grades.tcl show GRADE       prints the grade's entry (a stage input of the grade's build)

# 1g25: the released flow met 0.800 ns with +25.6 ps at sign-off, its worst paths the equalizer's and
# the interpolator's multiply-adds (runs/grade_1g25.rst, run G1). Repair after the tree and after
# global routing aims 30 ps past zero, which spends SLVT and drive on those paths (+52.6 ps at
# sign-off, SLVT from 6.8 to 10.2% of cells, run G2). The ECO keeps its margin of zero.
set grades {
  1g125 {
    clk_eq_period 889
    settings {}
  }
  1g25 {
    clk_eq_period 800
    settings {setup_margin 30.0}
  }
}

# The base holds its port buffers and lets the ECO repair slews over 290 ps, as the derivatives have
# since releases 1.4 to 1.6. On the base layouts of the reset mend (runs/reset.rst) repair had taken
# the rst_n port buffer out at both grades, and at 1.25 GHz the sign-off command read 482 ps of slew
# on a net that the flow's own estimate had left within its limit.
set base_settings {port_buffers_kept 1 port_buffers_held 1 eco_slew_limit 290}
if {![info exists ::env(DERIVATIVE)] || $::env(DERIVATIVE) eq ""} {
  dict for {name entry} $grades {
    dict set grades $name settings [dict merge [dict get $entry settings] $base_settings]
  }
}

if {[info exists argv0] && [file tail $argv0] eq [file tail [info script]]} {
  lassign $argv what grade
  if {![dict exists $grades $grade]} {
    puts stderr "unknown grade '$grade': [dict keys $grades]"
    exit 1
  }
  switch -- $what {
    period { puts [dict get $grades $grade clk_eq_period] }
    show { puts "grade $grade"; dict for {key value} [dict get $grades $grade] { puts "$key {$value}" } }
    default { puts stderr "usage: tclsh flow/grades.tcl period|show GRADE"; exit 1 }
  }
}
