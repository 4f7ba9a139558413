# PIN SIDES
# The memory channel faces the die edge (west), lanes come from the south strip side, the dump leaves
# north, and clocks, resets and test enter from the inner edge (east). North and south pins are on M5
# alone, so that the mirrored east column of the top keeps them on its tracks.
proc port_names {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  if {![llength $names]} {
    error "pins.tcl: no port matches $patterns"
  }
  return $names
}

set die [[ord::get_db_block] getDieArea]
set height [expr {[$die dy] / 1000.0}]
set middle [expr {$height / 2}]

# The write FIFO and the return buffer stand against the west edge up to about 73 um (macros.tcl),
# and pins beside them left only 1.08 um of routing. The memory channel takes the edge above them.
proc master_height {name} {
  expr {[[[ord::get_db] findMaster $name] getHeight] / double([[ord::get_db_block] getDbUnitsPerMicron])}
}
set macro_top [expr {ceil((6.48 + [master_height fakeregfile_64x64] + 4.32) / 2.16) * 2.16 + [master_height fakeregfile_128x64]}]
set_io_pin_constraint -pin_names [port_names {axi_*}] -region left:[expr {$macro_top + 2.16}]-[expr {$height - 2}]
set_io_pin_constraint -pin_names [port_names {in_*}] -region bottom:*
set_io_pin_constraint -pin_names [port_names {dump_*}] -region top:*

# Clocks at the middle of the inner edge, where the top's tree ends
set_io_pin_constraint -pin_names [port_names {clk mem_clk}] -region right:[expr {$middle - 2}]-[expr {$middle + 2}]
set_io_pin_constraint -pin_names [port_names {rst_n mem_rst_n scan_* part_id* part_ready}] -region right:*

place_pins -hor_layers M4 -ver_layers M5 -min_distance 0.096 -corner_avoidance 2
