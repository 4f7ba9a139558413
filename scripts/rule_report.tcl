# LEVEL
# The partition routes up to M6 and the top up to M7, so each level reserves its own part of the
# M6 and M7 tracks and keeps its trunks on its own pair of layers.
set levels {
  part {name snapbuf_part reserved {M6} trunk {M5 M6}}
  top  {name snapbuf      reserved {M6 M7} trunk {M6 M7}}
}
if {![info exists ::env(RULE_LEVEL)] || ![dict exists $levels $::env(RULE_LEVEL)]} {
  puts "RULE FAIL cannot run: RULE_LEVEL must be part or top"
  exit 1
}
set level [dict get $levels $::env(RULE_LEVEL)]
set reserved_layers [dict get $level reserved]
set trunk_layers [dict get $level trunk]
if {![info exists ::env(RULE_DESIGN)] || ![file readable $::env(RULE_DESIGN)]} {
  puts "RULE FAIL cannot run: RULE_DESIGN names no readable database"
  exit 1
}
read_db $::env(RULE_DESIGN)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set listed 20
set failures {}
if {[$block getName] ne [dict get $level name]} {
  puts "RULE FAIL cannot run: the database holds [$block getName], not the $::env(RULE_LEVEL) level [dict get $level name]"
  exit 1
}

proc microns {value} {
  return [format %.3f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]]
}

proc box_text {box} {
  lassign $box x_min y_min x_max y_max
  return "([microns $x_min] [microns $y_min]) ([microns $x_max] [microns $y_max])"
}

proc coordinates {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Layer boxes of a via placed so that its outline is the given box, as {layer coordinates}
proc via_boxes {via placed} {
  set outline [$via getBBox]
  set dx [expr {[$placed xMin] - [$outline xMin]}]
  set dy [expr {[$placed yMin] - [$outline yMin]}]
  set boxes {}
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if {[$layer getType] ne "ROUTING"} continue
    lappend boxes [list $layer [list [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] \
      [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]]]
  }
  return $boxes
}

puts "RULE design [$block getName] from $::env(RULE_DESIGN), reserved [join $reserved_layers {, }], trunks on [join $trunk_layers {, }]"

# PADDING
# Scan flops, clock gates and cells with four or more signal inputs, as in the flow's padding, need
# one site width between their outline and any other cell's in the same rows. Filler and decap cells
# are left out, since they only fill free sites at the end.
set site [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set row_origin [[[lindex [$block getRows] 0] getBBox] yMin]
foreach row [$block getRows] {
  set row_origin [expr {min($row_origin, [[$row getBBox] yMin])}]
}

set padded_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set inputs 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT"} {
        incr inputs
      }
    }
    set name [$master getName]
    if {[$master getType] eq "CORE" && ([string match SDF* $name] || [string match ICG* $name] || $inputs >= 4)} {
      dict set padded_masters $name 1
    }
  }
}

set rows {}
set padded_count 0
set unplaced 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match FILLER* $master_name] || [string match DECAP* $master_name]} continue
  if {![$inst isPlaced]} {
    incr unplaced
    continue
  }
  set box [$inst getBBox]
  set padded [dict exists $padded_masters $master_name]
  incr padded_count $padded
  set first [expr {([$box yMin] - $row_origin) / $row_height}]
  set last [expr {([$box yMax] - $row_origin - 1) / $row_height}]
  for {set index $first} {$index <= $last} {incr index} {
    dict lappend rows $index [list [$box xMin] [$box xMax] $padded $inst]
  }
}

set padding_violations {}
dict for {index members} $rows {
  set previous {}
  foreach member [lsort -integer -index 0 $members] {
    if {$previous ne {}} {
      lassign $previous left_min left_max left_padded left_inst
      lassign $member right_min right_max right_padded right_inst
      set gap [expr {$right_min - $left_max}]
      if {$gap < $site && ($left_padded || $right_padded)} {
        if {$left_padded} {
          dict lappend padding_violations [$left_inst getName] "right [$right_inst getName] at [microns $gap] um"
        }
        if {$right_padded} {
          dict lappend padding_violations [$right_inst getName] "left [$left_inst getName] at [microns $gap] um"
        }
      }
    }
    set previous $member
  }
}

puts "RULE padding: $padded_count padded cells checked, site [microns $site] um"
if {$unplaced > 0} {
  puts "RULE padding: not placed ($unplaced cells without a location)"
  lappend failures padding
} else {
  puts "RULE padding: [dict size $padding_violations] violations"
  foreach name [lrange [dict keys $padding_violations] 0 [expr {$listed - 1}]] {
    set inst [$block findInst $name]
    puts "  $name ([[$inst getMaster] getName]) at [box_text [coordinates [$inst getBBox]]]: [join [dict get $padding_violations $name] {, }]"
  }
  if {[dict size $padding_violations] > 0} {
    lappend failures padding
  }
}

# ROUTING STATE
# A signal net with two or more pins and no wire means the design is not routed.
set unrouted 0
set signal_nets 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  incr signal_nets
  if {[$net getWire] eq "NULL"} {
    incr unrouted
  }
}
set routed [expr {$unrouted == 0}]

# Every wire segment and via metal of a routed net, as {layer coordinates is_via}
proc wire_shapes {wire} {
  set shapes {}
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        foreach entry [via_boxes $via $shape] {
          lappend shapes [list {*}$entry 1]
        }
      } else {
        lappend shapes [list [$shape getTechLayer] [coordinates $shape] 0]
      }
    }
  }
  return $shapes
}

# RESERVED TRACKS
# Tracks 0, 4, 8 and so on of the die's grid on each reserved layer, one wire width wide, as the flow
# blocks them. A shape fails if it overlaps that band.
set reserved_bands {}
foreach layer_name $reserved_layers {
  set layer [$tech findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if {$grid eq "NULL"} {
    puts "RULE FAIL cannot run: $layer_name has no tracks"
    exit 1
  }
  if {[$layer getDirection] eq "HORIZONTAL"} {
    set coordinates [$grid getGridY]
    set axis y
  } else {
    set coordinates [$grid getGridX]
    set axis x
  }
  set centres {}
  for {set index 0} {$index < [llength $coordinates]} {incr index 4} {
    lappend centres [lindex $coordinates $index]
  }
  dict set reserved_bands $layer_name [list $axis [expr {[$layer getWidth] / 2}] $centres]
}

proc on_reserved_track {bands layer_name box} {
  if {![dict exists $bands $layer_name]} {
    return 0
  }
  lassign [dict get $bands $layer_name] axis half centres
  lassign $box x_min y_min x_max y_max
  if {$axis eq "y"} {
    set low $y_min
    set high $y_max
  } else {
    set low $x_min
    set high $x_max
  }
  set index [lsearch -integer -sorted -bisect $centres [expr {$high + $half - 1}]]
  return [expr {$index >= 0 && [lindex $centres $index] > $low - $half}]
}

set track_violations {}
set track_shapes 0
foreach net [$block getNets] {
  set kind signal
  if {[$net getSigType] in {POWER GROUND}} {
    set kind supply
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach entry [wire_shapes $wire] {
      lassign $entry layer box is_via
      if {[$layer getName] ni $reserved_layers} continue
      incr track_shapes
      if {[on_reserved_track $reserved_bands [$layer getName] $box]} {
        lappend track_violations "[$net getName] $kind [expr {$is_via ? {via} : {wire}}] [$layer getName] [box_text $box]"
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [$sbox getTechVia]
        if {$via eq "NULL"} {
          set via [$sbox getBlockVia]
        }
        set boxes [via_boxes $via $sbox]
      } else {
        set boxes [list [list [$sbox getTechLayer] [coordinates $sbox]]]
      }
      foreach entry $boxes {
        lassign $entry layer box
        if {[$layer getName] ni $reserved_layers} continue
        incr track_shapes
        if {[on_reserved_track $reserved_bands [$layer getName] $box]} {
          lappend track_violations "[$net getName] $kind [expr {[$sbox isVia] ? {via} : {wire}}] [$layer getName] [box_text $box]"
        }
      }
    }
  }
}

puts "RULE reserved tracks on [join $reserved_layers {, }]: $track_shapes shapes checked"
set track_kinds {}
foreach violation $track_violations {
  dict incr track_kinds [join [lrange $violation 1 3]]
}
dict for {kind count} $track_kinds {
  puts "RULE reserved tracks: $count $kind shapes on reserved tracks"
}
if {!$routed} {
  puts "RULE reserved tracks: not routed ($unrouted of $signal_nets signal nets have no wire), [llength $track_violations] supply shapes on reserved tracks so far"
  lappend failures reserved_tracks
} else {
  puts "RULE reserved tracks: [llength $track_violations] violations"
  if {[llength $track_violations] > 0} {
    lappend failures reserved_tracks
  }
}
foreach violation [lrange $track_violations 0 [expr {$listed - 1}]] {
  puts "  $violation"
}

# CLOCK TRUNKS
# The clock network runs from the clock ports through buffers, inverters and clock gates. A trunk
# net is one of its nets with a buffer or clock gate among its loads, or at the top a partition's
# clock pin, so the leaf nets that reach only flops and macros are left out. Vias are left out, and so is wire below the trunk layers
# within the pin access distance of one of the net's pins, which the way down to a pin needs.
set pin_access [expr {round(1.0 * [$block getDbUnitsPerMicron])}]
set clock_ports {clk mem_clk}
if {[info exists ::env(RULE_CLOCKS)]} {
  set clock_ports $::env(RULE_CLOCKS)
}

set pending {}
foreach port_name $clock_ports {
  set port [$block findBTerm $port_name]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    puts "RULE FAIL cannot run: no clock port $port_name"
    exit 1
  }
  lappend pending [$port getNet]
}
set trunk_nets {}
set leaf_nets 0
set visited {}
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {[dict exists $visited [$net getName]]} continue
  dict set visited [$net getName] 1
  set trunk 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    set output NULL
    if {[string match ICG* $master_name] && [[$iterm getMTerm] getName] eq "CLK"} {
      set output [$inst findITerm GCLK]
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master_name]} {
      set output [$inst findITerm Y]
    }
    # A partition's clock pin at the top is the end of the top's trunk, not a leaf.
    if {[[$inst getMaster] getName] eq "snapbuf_part"} {
      set trunk 1
    }
    # The tree builder's dummy loads drive nothing and leave the net a leaf.
    if {$output ne "NULL" && [$output getNet] ne "NULL" &&
        [llength [[$output getNet] getITerms]] + [llength [[$output getNet] getBTerms]] > 1} {
      set trunk 1
      lappend pending [$output getNet]
    }
  }
  if {$trunk} {
    lappend trunk_nets $net
  } else {
    incr leaf_nets
  }
}

set trunk_unrouted 0
set layer_length {}
set access_length 0
set trunk_violations {}
foreach net $trunk_nets {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    incr trunk_unrouted
    continue
  }
  set pin_boxes {}
  foreach iterm [$net getITerms] {
    lappend pin_boxes [coordinates [$iterm getBBox]]
  }
  foreach bterm [$net getBTerms] {
    lappend pin_boxes [coordinates [$bterm getBBox]]
  }
  foreach entry [wire_shapes $wire] {
    lassign $entry layer box is_via
    if {$is_via} continue
    set layer_name [$layer getName]
    lassign $box x_min y_min x_max y_max
    set length [expr {max($x_max - $x_min, $y_max - $y_min)}]
    dict incr layer_length $layer_name $length
    if {$layer_name in $trunk_layers} continue
    set near_pin 0
    foreach pin $pin_boxes {
      lassign $pin pin_x_min pin_y_min pin_x_max pin_y_max
      if {$x_min >= $pin_x_min - $pin_access && $x_max <= $pin_x_max + $pin_access &&
          $y_min >= $pin_y_min - $pin_access && $y_max <= $pin_y_max + $pin_access} {
        set near_pin 1
        break
      }
    }
    if {$near_pin && [$layer getRoutingLevel] < [[$tech findLayer [lindex $trunk_layers 0]] getRoutingLevel]} {
      incr access_length $length
    } else {
      lappend trunk_violations "[$net getName] $layer_name [microns $length] um at [box_text $box]"
    }
  }
}

puts "RULE clock trunks on [join $trunk_layers {, }]: [llength $trunk_nets] trunk nets, $leaf_nets leaf nets left out"
if {$trunk_unrouted > 0 || !$routed} {
  puts "RULE clock trunks: not routed ($trunk_unrouted of [llength $trunk_nets] trunk nets have no wire)"
  lappend failures clock_trunks
} else {
  set lengths {}
  dict for {layer_name length} $layer_length {
    lappend lengths "$layer_name [microns $length] um"
  }
  puts "RULE clock trunks: wire by layer [join [lsort $lengths] {, }], pin access [microns $access_length] um"
  puts "RULE clock trunks: [llength $trunk_violations] violations"
  foreach violation [lrange $trunk_violations 0 [expr {$listed - 1}]] {
    puts "  $violation"
  }
  if {[llength $trunk_violations] > 0} {
    lappend failures clock_trunks
  }
}

# VERDICT
if {[llength $failures] > 0} {
  puts "RULE FAIL [join $failures {, }]"
  exit 1
}
puts "RULE PASS"
exit 0
