# Abstract and netlists of the final layout for the hand-off

source flow/settings.tcl
source flow/load.tcl
read_db $::env(IN).odb

# The clock pins are written as clock pins, so that the top's tree and timer take them as such.
foreach name {clk_eq scan_clk} {
  set term [[ord::get_db_block] findBTerm $name]
  if {$term eq "NULL"} { error "abstract: no pin $name" }
  $term setSigType CLOCK
}

# Blocking every used layer whole keeps the top's router off the block's own wiring, and its
# pins stay open at the die edge.
write_abstract_lef -bloat_occupied_layers $::env(OUT)/rre.lef

# Fill, decap and tap cells carry no logic, so the timing netlist leaves them out.
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} { lappend physical_only [$master getName] }
  }
}
puts "netlist: [llength $physical_only] physical-only masters left out of rre.v"
write_verilog -remove_cells $physical_only $::env(OUT)/rre.v
write_verilog -include_pwr_gnd $::env(OUT)/rre_physical.v
