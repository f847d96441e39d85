# Hold at the SRAMs' inputs, mended at each input pin
#
# One capture register drives the same write data bit into every sample bank, from the nearest bank
# beside the capture logic to the farthest at the other end of the row. Hold repair delays the shared
# trunk for the near bank, and the far banks, the setup-critical ones, then carry that delay too
# (runs/m128_1g25.rst). Here each SRAM input that misses hold gets its own delay buffers right in front
# of the pin, held dont_touch so that setup repair does not take them out again, before the general
# hold repair runs.

proc sram_input_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
      if {[$iterm getNet] eq "NULL"} continue
      lappend pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    }
  }
  return $pins
}

# estimate: the parasitics command of the stage
proc repair_sram_hold {target cell rounds estimate} {
  set pins [sram_input_pins]
  set added 0
  for {set round 1} {$round <= $rounds} {incr round} {
    eval $estimate
    set short {}
    foreach pin $pins {
      set slack [get_property $pin slack_min]
      if {$slack ne "INF" && $slack < $target} { lappend short $pin }
    }
    if {![llength $short]} break
    foreach pin $short {
      set buffer [insert_buffer -buffer_cell $cell -load_pins $pin -buffer_name sram_hold -net_name sram_hold]
      [sta::sta_to_db_inst $buffer] setDoNotTouch 1
      incr added
    }
    puts "sram hold: round $round, [llength $short] of [llength $pins] SRAM inputs under $target ps"
  }
  eval $estimate
  set left 0
  foreach pin $pins {
    set slack [get_property $pin slack_min]
    if {$slack ne "INF" && $slack < $target} { incr left }
  }
  puts "sram hold: $added delay buffers at SRAM inputs, $left inputs still under $target ps"
}
