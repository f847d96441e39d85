# Crossing slack table: DEF=.. OUT=..rst [CSV=..] [SDC=..] [SPEF_DIR=..] [CORNERS="SS FF"] [EMPTY_OK=launch:capture ..]
#   openroad -no_init -exit scripts/crossing_table.tcl

set platform_dir [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/asap7"}]
set ::env(PLATFORM_DIR) $platform_dir
source flow/settings.tcl

set crossings {clk_eq clk_h clk_h clk_eq clk_eq clk_q clk_q clk_eq}
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/rre_func.sdc"}]
set out $::env(OUT)
set out_dir [file dirname $out]
set spef_dir [expr {[info exists ::env(SPEF_DIR)] ? $::env(SPEF_DIR) : ""}]

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

# One corner per session, because generated clocks mix corners when several are loaded. Without
# CORNER the script runs itself once for each corner, side by side, then writes the table.
if {[info exists ::env(CORNER)]} {
  set corner $::env(CORNER)
  if {$corner ni {SS FF}} { fail "unknown corner $corner" }

  # inputs
  set lefs [list $platform_dir/lef/asap7_tech_1x_201209.lef]
  foreach flavor $vt_flavors { lappend lefs $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef }
  foreach macro $macro_masters { lappend lefs $platform_dir/lef/$macro.lef }
  set libs {}
  foreach flavor $vt_flavors {
    set vt ${flavor}VT
    lappend libs $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
      $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  # the macros have a typical view only, derated by the SDC
  foreach macro $macro_masters { lappend libs $lib_dir/$macro.lib }
  set spef $spef_dir/$corner.spef
  set rules $platform_dir/rcx_patterns.rules
  foreach file [list $::env(DEF) $sdc {*}$lefs {*}$libs [expr {$spef_dir ne "" ? $spef : $rules}]] {
    if {![file readable $file]} { fail "missing input $file" }
  }

  # design
  suppress_message STA 1212
  foreach lef $lefs { read_lef $lef }
  foreach lib $libs { read_liberty $lib }
  read_def $::env(DEF)

  # every logic cell needs a timing view
  set block [ord::get_db_block]
  set masters {}
  foreach inst [$block getInsts] { dict set masters [[$inst getMaster] getName] [$inst getMaster] }
  dict for {name master} $masters {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
    if {![llength [get_lib_cells -quiet */$name]]} { fail "no Liberty view of $name" }
  }

  # parasitics, before the SDC so that its port budgets see the real clock arrivals
  if {$spef_dir ne ""} {
    read_spef $spef
    set parasitics [file normalize $spef]
  } else {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rules
    set spef $out_dir/crossings_$corner.spef
    write_spef $spef
    read_spef $spef
    set parasitics "extracted with [file tail $rules]"
  }

  # A driver without parasitics is allowed only where nothing listens (spare macro outputs,
  # unused carry pins). A SPEF of another layout leaves loaded nets bare.
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
      || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    fail "no parasitic annotation report"
  }
  if {$partial} { fail "$partial drivers are partly annotated from $parasitics" }
  set listed 0
  set bare 0
  foreach line [split $annotation \n] {
    if {![regexp {^ (\S+)$} $line -> name]} continue
    incr listed
    set driver [concat [get_pins -quiet $name] [get_ports -quiet $name]]
    if {![llength $driver]} { fail "unannotated driver $name is not in the design" }
    set net [get_nets -quiet -of_objects $driver]
    if {$net eq "NULL" || ![llength $net]} continue
    set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] [get_ports -quiet -of_objects $net]]
    if {[llength $loads]} {
      puts "unannotated net [get_full_name $net] drives [llength $loads] pins"
      incr bare
    }
  }
  if {$listed != $unannotated} { fail "$listed of $unannotated unannotated drivers were read" }
  if {$bare} { fail "$bare loaded nets have no parasitics from $parasitics" }
  puts "annotation: every loaded net, $unannotated drivers without loads left bare"

  # functional mode, propagated clocks
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]

  # Register to register paths only: ports are timed against their own budgets.
  set csv [open $out_dir/crossings_$corner.csv w]
  puts $csv "launch,capture,corner,check,endpoints,slack_ps,startpoint,endpoint"
  set report $out_dir/crossings_$corner.rpt
  file delete $report
  foreach {launch capture} $crossings {
    set launch_pins [all_registers -clock $launch -clock_pins]
    foreach {check side} {setup max hold min} {
      set ends [find_timing_paths -from $launch_pins -to [get_clocks $capture] -path_delay $side \
        -group_path_count 1000000 -endpoint_path_count 1]
      set count 0
      set worst ""
      foreach end $ends {
        if {[llength [get_ports -quiet [get_full_name [get_property $end endpoint]]]]} continue
        incr count
        if {$worst eq "" || [get_property $end slack] < [get_property $worst slack]} { set worst $end }
      }
      if {$worst eq ""} {
        puts $csv "$launch,$capture,$corner,$check,0,,,"
        puts "$launch -> $capture $check: no paths"
        continue
      }
      set slack [get_property $worst slack]
      set start [get_full_name [get_property $worst startpoint]]
      set end_pin [get_full_name [get_property $worst endpoint]]
      puts $csv [format "%s,%s,%s,%s,%d,%.1f,%s,%s" $launch $capture $corner $check $count $slack $start $end_pin]
      puts [format "%s -> %s %s: %d endpoints, worst %.1f ps, %s to %s" $launch $capture $check $count $slack $start $end_pin]
      sta::redirect_file_append_begin $report
      report_checks -from [get_pins $start] -to [get_pins $end_pin] -path_delay $side -format full_clock_expanded \
        -fields {slew cap fanout} -digits 1
      sta::redirect_file_end
    }
  }
  close $csv
  puts "parasitics: $parasitics"
  exit 0
}

# corners, side by side, two threads each
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : "SS FF"}]
if {![file readable $::env(DEF)]} { fail "missing input $::env(DEF)" }
file mkdir $out_dir
set script [file normalize [info script]]
foreach corner $corners {
  set ::env(CORNER) $corner
  file delete $out_dir/crossings_$corner.csv
  set runs($corner) [open "|[list [info nameofexecutable] -no_init -no_splash -threads 2 -exit $script] >& $out_dir/crossings_$corner.log" w]
}
unset ::env(CORNER)
set failures {}
foreach corner $corners {
  if {[catch {close $runs($corner)}]} {
    lappend failures "$corner run failed, see $out_dir/crossings_$corner.log"
    puts [exec tail -5 $out_dir/crossings_$corner.log]
  }
}

# rows of each corner
set slack {}
set endpoints {}
set paths {}
set parasitics {}
foreach corner $corners {
  if {![file readable $out_dir/crossings_$corner.csv]} continue
  set file [open $out_dir/crossings_$corner.csv]
  gets $file
  while {[gets $file line] >= 0} {
    lassign [split $line ,] launch capture row_corner check count value start end
    dict set endpoints $launch $capture $corner $check $count
    dict set slack $launch $capture $corner $check $value
    dict set paths $launch $capture $corner $check "$start,$end"
  }
  close $file
  set log [open $out_dir/crossings_$corner.log]
  set text [read $log]
  regexp -line {^parasitics: (.*)$} $text -> source
  set warnings [regexp -all -inline -line {^\[(?:WARNING|ERROR) .*$} $text]
  if {[llength $warnings]} { lappend failures "$corner run: [lindex $warnings 0] and [expr {[llength $warnings] - 1}] more" }
  close $log
  if {[info exists source]} { lappend parasitics "$corner: $source" }
  unset -nocomplain source
}

# table and CSV
set empty_ok [expr {[info exists ::env(EMPTY_OK)] ? $::env(EMPTY_OK) : ""}]
set header [list Crossing Endpoints]
foreach corner $corners { lappend header "$corner setup" "$corner hold" }
set rows [list $header]
set csv [open [expr {[info exists ::env(CSV)] ? $::env(CSV) : "[file rootname $out].csv"}] w]
puts $csv "launch,capture,corner,check,endpoints,slack_ps,startpoint,endpoint"
foreach {launch capture} $crossings {
  set row [list "$launch -> $capture" 0]
  foreach corner $corners {
    foreach check {setup hold} {
      if {![dict exists $slack $launch $capture $corner $check]} {
        lappend row "not run"
        continue
      }
      set count [dict get $endpoints $launch $capture $corner $check]
      set value [dict get $slack $launch $capture $corner $check]
      lset row 1 [expr {max($count, [lindex $row 1])}]
      puts $csv "$launch,$capture,$corner,$check,$count,$value,[dict get $paths $launch $capture $corner $check]"
      if {$count == 0} {
        lappend row "no paths"
        if {"$launch:$capture" ni $empty_ok} { lappend failures "$launch -> $capture has no $check paths at $corner" }
      } else {
        lappend row [format %.1f $value]
        if {$value < 0} { lappend failures "$launch -> $capture $check slack $value ps at $corner" }
      }
    }
  }
  lappend rows $row
}
close $csv

set widths {}
foreach column [lindex $rows 0] { lappend widths 0 }
foreach row $rows {
  set index 0
  foreach cell $row {
    lset widths $index [expr {max([lindex $widths $index], [string length $cell])}]
    incr index
  }
}
set rule [join [lmap width $widths { string repeat = $width }] "  "]
set table [open $out w]
puts $table "Worst register to register slack (ps) of the clock ratio crossings with propagated clocks, from"
puts $table "[file normalize $::env(DEF)] and $sdc, with parasitics [expr {[llength $parasitics] ? [join $parasitics {, }] : "not read"}]."
puts $table ""
puts $table $rule
foreach row $rows {
  puts $table [string trimright [join [lmap cell $row width $widths { format %-${width}s $cell }] "  "]]
  if {$row eq $header} { puts $table $rule }
}
puts $table $rule

# start and end register of each worst path
set path_rows [list [list Crossing Corner Check "Slack ps" "Start register" "End register"]]
foreach {launch capture} $crossings {
  foreach corner $corners {
    foreach check {setup hold} {
      if {![dict exists $paths $launch $capture $corner $check]} continue
      lassign [split [dict get $paths $launch $capture $corner $check] ,] start end
      if {$start eq ""} continue
      lappend path_rows [list "$launch -> $capture" $corner $check [format %.1f [dict get $slack $launch $capture $corner $check]] \
        [regsub {/[^/]*$} $start {}] [regsub {/[^/]*$} $end {}]]
    }
  }
}
set widths [lmap cell [lindex $path_rows 0] { string length $cell }]
foreach row $path_rows {
  set index 0
  foreach cell $row {
    lset widths $index [expr {max([lindex $widths $index], [string length $cell])}]
    incr index
  }
}
set rule [join [lmap width $widths { string repeat = $width }] "  "]
puts $table ""
puts $table $rule
foreach row $path_rows {
  puts $table [string trimright [join [lmap cell $row width $widths { format %-${width}s $cell }] "  "]]
  if {$row eq [lindex $path_rows 0]} { puts $table $rule }
}
puts $table $rule
close $table

puts [exec cat $out]
foreach failure $failures { puts "FAIL $failure" }
puts "crossing_table: [expr {[llength $failures] ? "FAIL" : "PASS"}]"
exit [expr {[llength $failures] > 0}]
