# Hand-off netlists read back and linked against the kit's and SRAMs' LEF
#   KIND=physical: every cell of the routed DEF, fill, decap and taps included
#   KIND=timing: the same cells without the physical-only ones
# openroad -no_init -exit scripts/handoff_netlist.tcl, with KIND, NETLIST, DEF, COUNTS

set platform_dir $::env(PLATFORM_DIR)
source flow/settings.tcl

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

foreach file [list $::env(NETLIST) $::env(DEF)] {
  if {![file readable $file]} { fail "missing input $file" }
}
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavor $vt_flavors { read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef }
foreach macro $macro_masters { read_lef $platform_dir/lef/$macro.lef }
read_verilog $::env(NETLIST)
link_design rre

set all 0
set physical 0
set macros 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  incr all
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} { incr physical }
  if {[$master isBlock]} { incr macros }
}
puts "netlist: $::env(NETLIST) holds $all cells, $physical of them physical-only, $macros SRAMs"
set expected [tcl::mathop::+ {*}$macro_counts]
if {$macros != $expected} { fail "$macros SRAMs, not $expected" }

# component count in the routed DEF's header
set components ""
set file [open $::env(DEF)]
while {[gets $file line] >= 0} {
  if {[regexp {^COMPONENTS (\d+) ;} $line -> components]} break
}
close $file
if {$components eq ""} { fail "no COMPONENTS count in $::env(DEF)" }

if {$::env(KIND) eq "physical"} {
  if {$all != $components} { fail "$all cells against $components components in the DEF" }
  set counts [open $::env(COUNTS) w]
  puts $counts "$all $physical"
  close $counts
  puts "netlist: equal to the DEF's $components components"
} else {
  if {![file readable $::env(COUNTS)]} { fail "no counts of the physical netlist" }
  set counts [open $::env(COUNTS)]
  lassign [gets $counts] with_physical physical_only
  close $counts
  if {$physical} { fail "$physical physical-only cells in the timing netlist" }
  if {$all != $with_physical - $physical_only} {
    fail "$all cells, where the physical netlist holds [expr {$with_physical - $physical_only}] that are not physical-only"
  }
  puts "netlist: equal to the physical netlist without its $physical_only physical-only cells"
}
