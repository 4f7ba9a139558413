foreach name {TARGET_LEVEL TARGET_STAGE TARGET_DESIGN} {
  if {![info exists ::env($name)]} {
    puts "DESIGN TARGETS FAIL cannot run: $name is not set"
    exit 1
  }
}
set level $::env(TARGET_LEVEL)
set stage $::env(TARGET_STAGE)
if {$level ni {part top} || $stage ni {floorplan final}} {
  puts "DESIGN TARGETS FAIL cannot run: TARGET_LEVEL is part or top and TARGET_STAGE floorplan or final"
  exit 1
}
if {![file readable $::env(TARGET_DESIGN)]} {
  puts "DESIGN TARGETS FAIL cannot run: missing $::env(TARGET_DESIGN)"
  exit 1
}
read_db $::env(TARGET_DESIGN)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set failures {}
set expected_name [dict get {part snapbuf_part top snapbuf} $level]
if {[$block getName] ne $expected_name} {
  puts "DESIGN TARGETS FAIL cannot run: the database holds [$block getName], not $expected_name"
  exit 1
}
puts "DESIGN TARGETS [$block getName] at $stage from $::env(TARGET_DESIGN)"

proc area {master} {
  global micron
  return [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
}

# SLVT SHARE
# Logic cells only: filler, decap, tap and end cells are physical and left out, tie cells count.
# A hardened partition counts in its own database, not in the top's.
set cells 0
set slvt 0
set physical 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} continue
  if {[$master getType] ne "CORE" && ![string match CORE_TIE* [$master getType]] ||
      [regexp {^(FILLER|DECAP|TAPCELL)} $name]} {
    incr physical
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt
  }
}
if {$cells == 0} {
  puts "DESIGN TARGETS FAIL cannot run: no logic cells"
  exit 1
}
set slvt_share [expr {100.0 * $slvt / $cells}]
puts [format "SLVT: %d of %d logic cells, %.1f%% (at most 32%%), %d physical cells left out" \
  $slvt $cells $slvt_share $physical]
if {$stage eq "final" && $slvt_share > 32.0} {
  lappend failures [format "SLVT %.1f%%" $slvt_share]
}

# UTILIZATION
# Standard cells, taps included, and macros over the core of the partition's floorplan, against
# the starting 54% within one point.
if {$level eq "part"} {
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + [area $master]}]
    } elseif {[string match CORE* [$master getType]] && ![regexp {^(FILLER|DECAP)} [$master getName]]} {
      set cell_area [expr {$cell_area + [area $master]}]
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $micron / $micron}]
  set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
  puts [format "utilization: %.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2), start target 54%%" \
    $utilization $cell_area $macro_area $core_area]
  if {$stage eq "floorplan" && abs($utilization - 54.0) > 1.0} {
    lappend failures [format "utilization %.1f%% at the floorplan" $utilization]
  }
}

# CHANNELS
# The gap between each partition and its nearest neighbour to the east and to the north, where
# their boxes face each other, is at most 12 um.
if {$level eq "top"} {
  set partitions {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "snapbuf_part"} continue
    if {![$inst isPlaced]} {
      lappend failures "[$inst getName] not placed"
      continue
    }
    lappend partitions $inst
  }
  if {[llength $partitions] != 8} {
    puts "DESIGN TARGETS FAIL cannot run: [llength $partitions] placed partitions, expected 8"
    exit 1
  }
  set channels 0
  set widest 0
  foreach inst $partitions {
    set box [$inst getBBox]
    foreach direction {east north} {
      set nearest ""
      foreach other $partitions {
        if {$other eq $inst} continue
        set other_box [$other getBBox]
        if {$direction eq "east"} {
          set facing [expr {[$other_box yMin] < [$box yMax] && [$box yMin] < [$other_box yMax]}]
          set gap [expr {[$other_box xMin] - [$box xMax]}]
          set beyond [expr {[$other_box xMin] >= [$box xMin] + [$box getDX] / 2}]
        } else {
          set facing [expr {[$other_box xMin] < [$box xMax] && [$box xMin] < [$other_box xMax]}]
          set gap [expr {[$other_box yMin] - [$box yMax]}]
          set beyond [expr {[$other_box yMin] >= [$box yMin] + [$box getDY] / 2}]
        }
        if {$facing && $beyond && ($nearest eq "" || $gap < $nearest_gap)} {
          set nearest $other
          set nearest_gap $gap
        }
      }
      if {$nearest eq ""} continue
      incr channels
      set width [expr {double($nearest_gap) / $micron}]
      set widest [expr {max($widest, $width)}]
      puts [format "channel: %s to %s %s, %.3f um" [$inst getName] $direction [$nearest getName] $width]
      if {$width > 12.0 || $width < 0.0} {
        lappend failures [format "channel %s-%s %.3f um" [$inst getName] [$nearest getName] $width]
      }
    }
  }
  # Two columns of four give six channels inside the columns and four between them.
  puts [format "channels: %d measured, widest %.3f um (at most 12 um)" $channels $widest]
  if {$channels != 10} {
    lappend failures "$channels channels, expected 10"
  }
}

# VERDICT
if {[llength $failures]} {
  puts "DESIGN TARGETS FAIL [join $failures {, }]"
  exit 1
}
puts "DESIGN TARGETS PASS"
exit 0
