read_db $::env(CHECK_DESIGN)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures {}

proc fail {message} {
  global failures
  lappend failures $message
}

proc um {value} {
  global micron
  return [format %.3f [expr {double($value) / $micron}]]
}

# FLOW SETTINGS
if {$::env(MAX_ROUTING_LAYER) ne "M6"} {
  fail "MAX_ROUTING_LAYER is $::env(MAX_ROUTING_LAYER), not M6"
}
if {$::env(RESERVED_TRACK_LAYERS) ne "M6"} {
  fail "RESERVED_TRACK_LAYERS is $::env(RESERVED_TRACK_LAYERS), not M6"
}
# A hook applies the padding when it is padding.tcl or sources it.
foreach hook {PRE_GLOBAL_PLACE_TCL PRE_DETAIL_PLACE_TCL PRE_CTS_TCL PRE_GLOBAL_ROUTE_TCL} {
  if {![info exists ::env($hook)] || ![file exists $::env($hook)]} {
    fail "$hook is not set"
    continue
  }
  set hook_file [open $::env($hook)]
  set hook_text [read $hook_file]
  close $hook_file
  if {[file tail $::env($hook)] ne "padding.tcl" && ![regexp -line {^source .*/padding\.tcl$} $hook_text]} {
    fail "$hook does not apply the placement padding"
  }
}

# UTILIZATION
# Standard cells, taps and macros over the core. The floorplan starts at 54%, and placement repair
# may add up to six points.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE" || [$master getType] eq "CORE_WELLTAP" || [string match ENDCAP* [$master getType]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {double([$core dx]) * [$core dy] / $micron / $micron}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "utilization %.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2)" $utilization $cell_area $macro_area $core_area]
if {$utilization < 50.0 || $utilization > 60.0} {
  fail [format "utilization %.1f%% outside 50%% to 60%%" $utilization]
}

# MACROS
# Each macro is placed and fixed, keeps its halo free of standard cells, and turns its pin edge to a
# channel at least 4 um wide, clear of other macros and of the die edge.
set halo [expr {round(1.0 * $micron)}]
set channel [expr {round(4.0 * $micron)}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] != 9} {
  fail "[llength $macros] macros, expected 9"
}

proc pin_side {inst} {
  set box [$inst getBBox]
  set sides {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    set pin [$iterm getBBox]
    set distances [list \
      west [expr {[$pin xMin] - [$box xMin]}] east [expr {[$box xMax] - [$pin xMax]}] \
      south [expr {[$pin yMin] - [$box yMin]}] north [expr {[$box yMax] - [$pin yMax]}]]
    set nearest ""
    foreach {side distance} $distances {
      if {$nearest eq "" || $distance < $best} {
        set nearest $side
        set best $distance
      }
    }
    dict incr sides $nearest
  }
  if {[dict size $sides] != 1} {
    return ""
  }
  return [lindex [dict keys $sides] 0]
}

proc facing_area {box side depth} {
  switch $side {
    west  { return [list [expr {[$box xMin] - $depth}] [$box yMin] [$box xMin] [$box yMax]] }
    east  { return [list [$box xMax] [$box yMin] [expr {[$box xMax] + $depth}] [$box yMax]] }
    south { return [list [$box xMin] [expr {[$box yMin] - $depth}] [$box xMax] [$box yMin]] }
    north { return [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $depth}]] }
  }
}

proc overlaps {area box} {
  lassign $area x1 y1 x2 y2
  return [expr {$x1 < [$box xMax] && [$box xMin] < $x2 && $y1 < [$box yMax] && [$box yMin] < $y2}]
}

foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isFixed]} {
    fail "macro $name is not fixed"
  }
  set side [pin_side $inst]
  if {$side eq ""} {
    fail "macro $name has signal pins on more than one edge"
    continue
  }
  set area [facing_area $box $side $channel]
  lassign $area x1 y1 x2 y2
  if {$x1 < [$core xMin] || $y1 < [$core yMin] || $x2 > [$core xMax] || $y2 > [$core yMax]} {
    fail "macro $name ([$inst getOrient]) turns its pins $side toward the die edge"
  }
  foreach other $macros {
    if {$other ne $inst && [overlaps $area [$other getBBox]]} {
      fail "macro $name ([$inst getOrient]) turns its pins $side toward [$other getName]"
    }
  }
  puts "macro $name [[$inst getMaster] getName] [$inst getOrient] pins $side"
}

# Global placement leaves cells off the rows, so a globally placed database is judged by its rows,
# which are the only places that detailed placement can put a cell.
set occupants {}
if {[info exists ::env(CHECK_STAGE)] && $::env(CHECK_STAGE) eq "gplace"} {
  foreach row [$block getRows] {
    lappend occupants "row [$row getName]" [$row getBBox]
  }
} else {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE"} {
      lappend occupants "cell [$inst getName]" [$inst getBBox]
    }
  }
}
set intruders 0
foreach {occupant box} $occupants {
  foreach macro $macros {
    set macro_box [$macro getBBox]
    set keepout [list [expr {[$macro_box xMin] - $halo}] [expr {[$macro_box yMin] - $halo}] \
      [expr {[$macro_box xMax] + $halo}] [expr {[$macro_box yMax] + $halo}]]
    if {[overlaps $keepout $box]} {
      incr intruders
      if {$intruders <= 10} {
        fail "$occupant inside the halo of [$macro getName]"
      }
    }
  }
}
if {$intruders > 10} {
  fail "[expr {$intruders - 10}] more cells or rows inside macro halos"
}

# PIN SIDES AND LAYERS
set sides {
  axi_*     west  {M4}
  in_*      south {M5}
  dump_*    north {M5}
  clk       east  {M4}
  mem_clk   east  {M4}
  rst_n     east  {M4}
  mem_rst_n east  {M4}
  scan_*    east  {M4}
  part_*    east  {M4}
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} continue
  set name [$bterm getName]
  set expected ""
  foreach {pattern side layers} $sides {
    if {[string match $pattern $name]} {
      set expected $side
      set allowed $layers
      break
    }
  }
  if {$expected eq ""} {
    fail "port $name has no assigned side"
    continue
  }
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    fail "port $name is not placed"
    continue
  }
  foreach pin $pins {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set side ""
      if {[$box xMin] == [$die xMin]} { set side west }
      if {[$box xMax] == [$die xMax]} { set side east }
      if {[$box yMin] == [$die yMin]} { set side south }
      if {[$box yMax] == [$die yMax]} { set side north }
      if {$side ne $expected} {
        fail "port $name is on the [expr {$side eq "" ? "inside" : $side}] edge, expected $expected"
      }
      if {$layer ni $allowed} {
        fail "port $name is on $layer, expected $allowed"
      }
    }
  }
}

# Clocks at the middle of the inner edge
set middle [expr {([$die yMin] + [$die yMax]) / 2}]
foreach name {clk mem_clk} {
  set box [lindex [[lindex [[$block findBTerm $name] getBPins] 0] getBoxes] 0]
  if {abs(([$box yMin] + [$box yMax]) / 2 - $middle) > 5 * $micron} {
    fail "port $name is more than 5 um from the middle of the east edge"
  }
}

# ROUTING LAYERS
# No signal pin above M6, one blockage on each M6 track 4n of the die's grid and none between, and no
# supply wire on a blocked track.
set m6 [$tech findLayer M6]
set m6_grid [$block findTrackGrid $m6]
set tracks [$m6_grid getGridY]
set reserved {}
set index 0
foreach y $tracks {
  if {$index % 4 == 0} {
    lappend reserved $y
  }
  incr index
}
set blocked {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] ne $m6} continue
  if {[$box xMin] > [$die xMin] || [$box xMax] < [$die xMax]} {
    fail "M6 blockage at y [um [$box yMin]] does not span the outline"
  }
  lappend blocked [expr {([$box yMin] + [$box yMax]) / 2}]
}
if {[lsort -integer $blocked] ne [lsort -integer $reserved]} {
  fail "M6 blockages ([llength $blocked]) are not exactly the reserved tracks 4n ([llength $reserved])"
}
set half [expr {[$m6 getWidth] / 2}]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $m6} continue
      foreach y $reserved {
        if {[$box yMin] < $y + $half + [$m6 getSpacing] && [$box yMax] > $y - $half - [$m6 getSpacing]} {
          fail "[$net getName] strap at y [um [$box yMin]] is on or beside reserved track y [um $y]"
        }
      }
    }
  }
}
set top_routing [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_routing} {
        fail "port [$bterm getName] is above $::env(MAX_ROUTING_LAYER)"
      }
    }
  }
}

# SCAN
# Every flop is a scan flop, and every scan flop and clock gate takes scan_en on SE, directly or
# through the buffers that repair adds.
set scan_enable_nets [list [[$block findBTerm scan_en] getNet]]
for {set index 0} {$index < [llength $scan_enable_nets]} {incr index} {
  foreach iterm [[lindex $scan_enable_nets $index] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      lappend scan_enable_nets [[$inst findITerm Y] getNet]
    }
  }
}
set scan_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL)} $master]} {
    fail "[$inst getName] is a $master, not a scan flop"
  }
  if {[string match SDF* $master] || [string match ICG* $master]} {
    if {[[$inst findITerm SE] getNet] ni $scan_enable_nets} {
      fail "[$inst getName] does not take scan_en on SE"
    }
    if {[string match SDF* $master]} {
      incr scan_flops
    }
  }
}
puts "scan flops $scan_flops"
if {$scan_flops == 0} {
  fail "no scan flops"
}

foreach failure $failures {
  puts "CHECK FAIL $failure"
}
if {[llength $failures]} {
  puts "check_floorplan: [llength $failures] failures"
  exit 1
}
puts "check_floorplan: PASS"
