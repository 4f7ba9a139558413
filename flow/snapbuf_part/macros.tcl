# MACRO PLACEMENT
# Lane samples enter from the south into staging along the lower part, banks drain west into the write
# FIFO, the AXI engines sit between the two-clock macros at the west (outer) edge, and the return buffer
# feeds the read path above. Every macro's pin edge faces a channel of standard cells. All pins of these
# macros are on one edge, west in R0, so MY turns them east.
proc macros_of {master_name count} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  if {[llength $found] != $count} {
    error "macros.tcl: expected $count $master_name, found [llength $found]"
  }
  return [lsort -dictionary $found]
}

proc place {name x y orientation} {
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
}

# Sizes in um. Positions are on the 0.054 um site and the 2.16 um grid that holds both the 0.27 um
# row and the 0.048 um M4 pitch of the macro pins.
set micron [[ord::get_db_block] getDbUnitsPerMicron]
set margin 1.08
set channel 8.64
# The two-clock macros' inputs need about 50 ps of hold at every corner, so hold repair puts four or
# five buffers on each. At 8.64 um their channel overflowed in global routing with 1,156 of them.
set buffer_channel 17.28
set bottom 6.48
set fifo_width 8.36
set staging_width 16.72

# Write FIFO and return buffer, halves across a channel from each other
lassign [macros_of fakeregfile_64x64 2] fifo_low fifo_high
lassign [macros_of fakeregfile_128x64 2] return_low return_high
set west_x $margin
set east_x [expr {$margin + $fifo_width + $buffer_channel}]
place $fifo_low $west_x $bottom MY
place $fifo_high $east_x $bottom R0

# Return buffer above the FIFO, one pin-access channel of 4.32 um between them
set fifo_height [expr {[[[[ord::get_db_block] findInst $fifo_low] getMaster] getHeight] / double($micron)}]
set return_y [expr {ceil(($bottom + $fifo_height + 4.32) / 2.16) * 2.16}]
place $return_low $west_x $return_y MY
place $return_high $east_x $return_y R0

# Staging, two pairs that face each other across a channel
set staging_x [expr {$east_x + $fifo_width + 0.54}]
set staging_x [expr {round($staging_x / 0.054) * 0.054}]
set pair_pitch [expr {2 * $staging_width + $channel + 0.54}]
set pair_pitch [expr {round($pair_pitch / 0.054) * 0.054}]
set index 0
foreach name [macros_of fakeram_256x64 4] {
  set pair [expr {$index / 2}]
  set x [expr {$staging_x + $pair * $pair_pitch}]
  if {$index % 2 == 0} {
    place $name $x $bottom MY
  } else {
    set x [expr {round(($x + $staging_width + $channel) / 0.054) * 0.054}]
    place $name $x $bottom R0
  }
  incr index
}

# Coefficients against the inner edge at 70% of the height, pins west toward the window unit
set die [[ord::get_db_block] getDieArea]
set coefficient [macros_of fakeram7_64x28 1]
set coefficient_width [expr {[[[[ord::get_db_block] findInst $coefficient] getMaster] getWidth] / double($micron)}]
set coefficient_x [expr {floor(([$die xMax] / double($micron) - $margin - $coefficient_width) / 0.054) * 0.054}]
set coefficient_y [expr {round(0.7 * [$die yMax] / double($micron) / 2.16) * 2.16}]
place $coefficient $coefficient_x $coefficient_y R0

# Soft blockage over the two-clock macros' channel, which keeps it for the hold buffers of their
# pins. Global placement leaves it empty, and repair and legalization may still use it.
set return_height [expr {[[[[ord::get_db_block] findInst $return_low] getMaster] getHeight] / double($micron)}]
set blockage [odb::dbBlockage_create [ord::get_db_block] \
  [expr {round(($west_x + $fifo_width + 1.08) * $micron)}] [expr {round($bottom * $micron)}] \
  [expr {round(($east_x - 1.08) * $micron)}] [expr {round(($return_y + $return_height) * $micron)}]]
$blockage setSoft

foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}
