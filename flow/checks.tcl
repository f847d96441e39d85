# Stage checks: a gap in the constraints, an illegal macro or an unconnected supply stops the flow

proc check_constraints {} {
  with_output_to_variable report { check_setup -verbose }

  # Spare flops have their clock tied, so they are the only registers that may go unclocked.
  set gaps {}
  set section {}
  set items {}
  set spares 0
  foreach line [concat [split $report "\n"] [list "Warning: end"]] {
    if {[string trim $line] eq ""} continue
    if {[string match "Warning:*" $line]} {
      if {$section ne "" && ([llength $items] || ![string match "*unclocked register*" $section])} {
        lappend gaps $section {*}$items
      }
      set section $line
      set items {}
    } elseif {[string match "*unclocked register*" $section] && [string match "spare_*/CLK" [string trim $line]]} {
      incr spares
    } else {
      lappend items $line
    }
  }
  if {[llength $gaps]} {
    puts [join $gaps "\n"]
    error "check: the constraints leave gaps"
  }
  puts "check: every port and endpoint is constrained, $spares spare flop clock pins tied"
}

proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set macros [lsearch -all -inline -not [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : ""} }] ""]
  foreach inst $macros {
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { error "check: macro [$inst getName] is [$inst getPlacementStatus]" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "check: macro [$inst getName] leaves the core"
    }
    foreach other $macros {
      if {$other eq $inst} continue
      set next [$other getBBox]
      if {[$box xMin] < [$next xMax] && [$next xMin] < [$box xMax] && [$box yMin] < [$next yMax] && [$next yMin] < [$box yMax]} {
        error "check: macros [$inst getName] and [$other getName] overlap"
      }
    }
  }
  puts "check: [llength $macros] macros inside the core, none overlapping"
}

proc check_supplies {} {
  global_connect
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach term [$inst getITerms] {
      if {[$term getSigType] in {POWER GROUND} && [$term getNet] eq "NULL"} { lappend open [$inst getName]/[[$term getMTerm] getName] }
    }
  }
  if {[llength $open]} { error "check: [llength $open] supply pins on no net, first [lindex $open 0]" }
  puts "check: every supply pin is on its net"
}
