# PARTITION GRID
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "snapbuf_part"} {
    dict set partitions [$inst getName] $inst
  }
}
if {[dict size $partitions] != 8} {
  utl::error FLW 901 "expected eight snapbuf_part instances, found [dict size $partitions]"
}

set master [[dict get $partitions u_part0] getMaster]
set width [$master getWidth]
set height [$master getHeight]

# Track grids in database units, as make_tracks laid them from the die origin.
proc track_grid {layer_name direction} {
  set block [ord::get_db_block]
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if {$direction eq "x"} {
    set pattern [$grid getGridPatternX 0]
  } else {
    set pattern [$grid getGridPatternY 0]
  }
  return $pattern
}

proc gcd {a b} {
  while {$b != 0} {
    lassign [list $b [expr {$a % $b}]] a b
  }
  return $a
}
proc lcm {a b} {
  return [expr {$a / [gcd $a $b] * $b}]
}

# Vertical spacing: a row origin keeps M4, M6 and the reserved M6 phase (one
# track in four) of each instance on the top's tracks.
lassign [track_grid M4 y] m4_origin m4_count m4_pitch
lassign [track_grid M6 y] m6_origin m6_count m6_pitch
set row_step [lcm $m4_pitch [expr {4 * $m6_pitch}]]

# Horizontal spacing: the west column keeps M3 and M5 on track. The east
# column is mirrored, so its origin is chosen for M5 alone.
lassign [track_grid M5 x] m5_origin m5_count m5_pitch
lassign [track_grid M3 x] m3_origin m3_count m3_pitch
set column_step [lcm $m5_pitch $m3_pitch]

# CHANNELS
# Channels of at most 12 um. The stack is centred on the die, and each row
# sits one channel above the row below, rounded down to the grid.
set channel_limit [expr {round(12.0 * $dbu)}]
set die_width [$die dx]
set die_height [$die dy]
set stack_height [expr {4 * $height + 3 * $channel_limit}]
set y [expr {($die_height - $stack_height) / 2 / $row_step * $row_step}]
set row_origins {}
for {set row 0} {$row < 4} {incr row} {
  lappend row_origins $y
  set y [expr {($y + $height + $channel_limit) / $row_step * $row_step}]
}

set centre_channel [expr {$channel_limit - 2 * $m5_pitch}]
set west_origin [expr {($die_width - 2 * $width - $centre_channel) / 2 / $column_step * $column_step}]

# A mirrored copy puts local x at origin + width - x, so M5 stays on track
# when origin + width is twice the track offset modulo the pitch.
set east_wanted [expr {$west_origin + $width + $centre_channel}]
set east_phase [expr {($east_wanted + $width - 2 * $m5_origin) % $m5_pitch}]
set east_origin [expr {$east_wanted - $east_phase}]

# PLACEMENT
for {set index 0} {$index < 8} {incr index} {
  set inst [dict get $partitions u_part$index]
  set row [expr {$index / 2}]
  set y [lindex $row_origins $row]
  if {$index % 2 == 0} {
    set x $west_origin
    set orient R0
  } else {
    set x $east_origin
    set orient MY
  }
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  utl::info FLW 902 [format "u_part%d at %.3f %.3f %s" $index [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $orient]
}

# CHECKS
# Each channel and strip is measured from the placed instances.
proc instance_box {inst} {
  set box [$inst getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set dbu_um [expr {double($dbu)}]
for {set index 0} {$index < 8} {incr index} {
  lassign [instance_box [dict get $partitions u_part$index]] x0 y0 x1 y1
  if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
    utl::error FLW 903 "u_part$index lies outside the core"
  }
  if {$index >= 2} {
    lassign [instance_box [dict get $partitions u_part[expr {$index - 2}]]] bx0 by0 bx1 by1
    set gap [expr {$y0 - $by1}]
    if {$gap <= 0 || $gap > $channel_limit} {
      utl::error FLW 904 [format "channel below u_part%d is %.3f um" $index [expr {$gap / $dbu_um}]]
    }
  }
  if {$index % 2 == 1} {
    lassign [instance_box [dict get $partitions u_part[expr {$index - 1}]]] wx0 wy0 wx1 wy1
    set gap [expr {$x0 - $wx1}]
    if {$gap <= 0 || $gap > $channel_limit} {
      utl::error FLW 905 [format "centre channel beside u_part%d is %.3f um" $index [expr {$gap / $dbu_um}]]
    }
  }
}
lassign [instance_box [dict get $partitions u_part0]] x0 south_top
lassign [instance_box [dict get $partitions u_part6]] x0 y0 x1 north_bottom
utl::info FLW 906 [format "south strip %.3f um, north strip %.3f um" \
  [expr {($south_top - [$die yMin]) / $dbu_um}] [expr {([$die yMax] - $y1) / $dbu_um}]]

# Every M4 and M5 pin of every instance must sit on the top's tracks.
set off_track 0
foreach {name inst} $partitions {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set layer [[[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer] getName]
    set box [$iterm getBBox]
    if {$layer eq "M4"} {
      set centre [expr {([$box yMin] + [$box yMax]) / 2}]
      if {($centre - $m4_origin) % $m4_pitch != 0} { incr off_track }
    } elseif {$layer eq "M5"} {
      set centre [expr {([$box xMin] + [$box xMax]) / 2}]
      if {($centre - $m5_origin) % $m5_pitch != 0} { incr off_track }
    }
  }
}
if {$off_track > 0} {
  utl::error FLW 907 "$off_track partition pins lie off the top's M4 and M5 tracks"
}
utl::info FLW 908 "every partition M4 and M5 pin lies on the top's tracks"
