# Latest scan_en arrival in shift at the scan flops' and clock gates' enables, at one corner
#   DB=..odb SPEF=.. SDC=..shift.sdc CORNER=SS|FF OUT=..txt CSV=..csv, in the layout tool from the project's root

source flow/settings.tcl
set corner $::env(CORNER)
set out $::env(OUT)
set csv $::env(CSV)
file delete $out $csv

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

if {$corner ni {SS FF}} { fail "unknown corner $corner" }
foreach file [list $::env(DB) $::env(SPEF) $::env(SDC)] {
  if {![file readable $file]} { fail "missing input $file" }
}
if {[info exists ::env(THREADS)]} { set_thread_count $::env(THREADS) }

# libraries of this corner only
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavor $vt_flavors { read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef }
foreach macro $macro_masters { read_lef $platform_dir/lef/$macro.lef }
foreach flavor {LVT RVT SLVT} {
  foreach lib [glob $lib_dir/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_${flavor}_${corner}_nldm_2*.lib.gz] {
    if {![string match *250407* $lib]} { read_liberty $lib }
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavor}_${corner}_nldm_220123.lib
}
foreach macro $macro_masters { read_liberty $lib_dir/$macro.lib }
read_db $::env(DB)

# parasitics
if {[catch { read_spef $::env(SPEF) } message]} { fail "cannot read $::env(SPEF): $message" }
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  fail "no parasitic annotation report"
}
if {$partial} { fail "$partial drivers are partly annotated from $::env(SPEF)" }
set bare 0
foreach line [split $annotation \n] {
  if {![regexp {^ (\S+)$} $line -> name]} continue
  set driver [concat [get_pins -quiet $name] [get_ports -quiet $name]]
  set net [get_nets -quiet -of_objects $driver]
  if {$net eq "NULL" || ![llength $net]} continue
  if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] || [llength [get_ports -quiet -of_objects $net]]} {
    incr bare
  }
}
if {$bare} { fail "$bare loaded nets have no parasitics from $::env(SPEF)" }

# shift constraints, on the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set scan_clock [get_clocks -quiet scan_clk]
if {![llength $scan_clock]} { fail "$::env(SDC) defines no scan_clk" }
set period [get_property $scan_clock period]

# The shift constraints hold scan_en at 1, which leaves its pins with no arrival. It is freed here
# and changes at the scan_clk edge, so that each enable's arrival counts from that edge.
unset_case_analysis [get_ports scan_en]
set_input_delay 0 -clock scan_clk [get_ports scan_en]

# Enable pins. The kit's clock gates take their test enable on SE (its clock_gate_test_pin).
set kinds {}
foreach pin [concat [get_pins -quiet -hierarchical */SE] [get_pins -quiet -hierarchical */TE]] {
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match ICG* $cell]} {
    dict set kinds [get_full_name $pin] gate
  } elseif {[string match SDF* $cell]} {
    dict set kinds [get_full_name $pin] flop
  } else {
    fail "[get_full_name $pin] is on $cell, neither a scan flop nor a clock gate"
  }
}
set flops [llength [get_cells -quiet -filter {ref_name =~ SDF*}]]
set gates [llength [get_cells -quiet -filter {ref_name =~ ICG*}]]
set counts [dict create flop 0 gate 0]
dict for {name kind} $kinds { dict incr counts $kind }
if {![dict size $kinds]} { fail "no SE or TE pins in $::env(DB)" }
if {[dict get $counts flop] != $flops} { fail "[dict get $counts flop] SE pins on $flops scan flops" }
if {[dict get $counts gate] != $gates} { fail "[dict get $counts gate] test enables on $gates clock gates" }

# latest arrival of each edge from scan_en, on timed paths only
set pins [get_pins [dict keys $kinds]]
set arrivals {}
set worst_end {}
set worst_slack {}
foreach edge {rise fall} {
  foreach end [find_timing_paths -from [get_ports scan_en] -${edge}_to $pins -path_delay max \
      -group_path_count 1000000 -endpoint_path_count 1] {
    set name [get_full_name [get_property $end endpoint]]
    if {![dict exists $kinds $name]} continue
    set launch [get_property $end startpoint_clock]
    if {![llength $launch] || [get_name $launch] ne "scan_clk"} { fail "the path to $name starts on no scan_clk edge" }
    set arrival [get_property $end arrival]
    if {![dict exists $arrivals $name $edge] || $arrival > [dict get $arrivals $name $edge]} {
      dict set arrivals $name $edge $arrival
    }
    if {$worst_end eq "" || $arrival > [get_property $worst_end arrival]} {
      set worst_end $end
      set worst_edge $edge
    }
    if {$worst_slack eq "" || [get_property $end slack] < [get_property $worst_slack slack]} { set worst_slack $end }
  }
}
set missing {}
dict for {name kind} $kinds {
  foreach edge {rise fall} {
    if {![dict exists $arrivals $name $edge]} { lappend missing "$name $edge" }
  }
}
if {[llength $missing]} { fail "[llength $missing] enable edges have no timed arrival from scan_en, first [lindex $missing 0]" }

# every pin's arrivals, and the worst of each kind and edge
set table [open $csv w]
puts $table "pin,cell,kind,arrival_rise_ps,arrival_fall_ps"
set worst {}
foreach name [lsort -dictionary [dict keys $kinds]] {
  set kind [dict get $kinds $name]
  set rise [dict get $arrivals $name rise]
  set fall [dict get $arrivals $name fall]
  puts $table [format "%s,%s,%s,%.1f,%.1f" $name [get_property [get_cells -of_objects [get_pins $name]] ref_name] $kind $rise $fall]
  foreach edge {rise fall} value [list $rise $fall] {
    if {![dict exists $worst $kind $edge] || $value > [lindex [dict get $worst $kind $edge] 0]} {
      dict set worst $kind $edge [list $value $name]
    }
  }
}
close $table

# summary
set worst_pin [get_full_name [get_property $worst_end endpoint]]
set worst_arrival [get_property $worst_end arrival]
set report [open $out w]
puts $report "scan_en in shift at $corner, latest arrival at the scan flops' and clock gates' enables"
puts $report ""
puts $report "Layout       [file normalize $::env(DB)]"
puts $report "Parasitics   [file normalize $::env(SPEF)], every loaded net annotated"
puts $report "Constraints  $::env(SDC), scan_en freed from its case and changing at the scan_clk edge (input delay 0)"
puts $report [format "scan_clk     period %.1f ps" $period]
puts $report ""
set rule "==========================  =====  =============  =============  ====================="
puts $report $rule
puts $report [format "%-26s  %5s  %13s  %13s  %s" Enables Pins "Worst rise ps" "Worst fall ps" "Margin to period ps"]
puts $report $rule
foreach kind {flop gate} label {"Scan flop SE" "Clock gate SE (test enable)"} {
  set rise [lindex [dict get $worst $kind rise] 0]
  set fall [lindex [dict get $worst $kind fall] 0]
  puts $report [format "%-26s  %5d  %13.1f  %13.1f  %.1f" $label [dict get $counts $kind] $rise $fall \
    [expr {$period - max($rise, $fall)}]]
}
puts $report [format "%-26s  %5d  %13s  %13s  %.1f" All [dict size $kinds] "" "" [expr {$period - $worst_arrival}]]
puts $report $rule
puts $report ""
puts $report [format "Worst arrival  %.1f ps (%s) at %s (%s)" $worst_arrival $worst_edge $worst_pin \
  [get_property [get_cells -of_objects [get_pins $worst_pin]] ref_name]]
puts $report [format "Margin         %.1f ps against the %.1f ps scan_clk period, the arrival being %.1f%% of it" \
  [expr {$period - $worst_arrival}] $period [expr {100.0 * $worst_arrival / $period}]]
puts $report [format "Setup slack    %.1f ps at %s, the worst of these pins' own checks against the capturing edge" \
  [get_property $worst_slack slack] [get_full_name [get_property $worst_slack endpoint]]]
puts $report ""

# path of the worst arrival
puts $report "Path of the worst arrival ($corner)"
set rule "=========  =======  ============================================================"
puts $report $rule
puts $report [format "%9s  %7s  %s" "Time ps" "Incr ps" "Pin"]
puts $report $rule
set previous 0.0
foreach point [get_property $worst_end points] {
  set pin [get_property $point pin]
  set time [get_property $point arrival]
  set name [get_full_name $pin]
  set instance [get_pins -quiet $name]
  set cell [expr {[llength $instance] ? [get_property [get_cells -of_objects $instance] ref_name] : "port"}]
  puts $report [format "%9.1f  %7.1f  %s (%s)" $time [expr {$time - $previous}] $name $cell]
  set previous $time
}
puts $report $rule
close $report

puts [format "scan_en %s: %d enables (%d scan flop SE, %d clock gate SE), worst %.1f ps %s at %s, margin %.1f ps to %.1f ps" \
  $corner [dict size $kinds] [dict get $counts flop] [dict get $counts gate] $worst_arrival $worst_edge $worst_pin \
  [expr {$period - $worst_arrival}] $period]
if {$worst_arrival >= $period} { fail [format "scan_en arrives at %s %.1f ps after the scan_clk edge, beyond the period" $worst_pin $worst_arrival] }
