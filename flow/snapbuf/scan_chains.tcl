# TOP SCAN CHAINS
# Every horizontal layer is blocked over the partitions, so a chain step between
# flops on opposite sides of a partition has to detour through the channels. The
# top's flops are therefore walked in two halves, west and east of the centre
# channel's middle. Each half is one walk through free space: the south strip
# from the side edge to the centre channel, then up the centre channel, out and
# back through each horizontal channel, and across the north strip to the side
# edge. Each walk is cut into half of the chains, at a strip or channel so that the
# chain's pins can sit on the side edge level with its ends.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set first_chain $::env(SCAN_FIRST_CHAIN)
set chain_count [llength $::env(SCAN_CHAIN_CLOCKS)]
if {[lsort -unique $::env(SCAN_CHAIN_CLOCKS)] ne "clk"} {
  error "scan_chains.tcl: the top's chains all shift on clk"
}

# PARTITION ROWS AND COLUMNS
set rows {}
foreach index {0 2 4 6} {
  set box [[$block findInst u_part$index] getBBox]
  lappend rows [list [$box yMin] [$box yMax]]
}
set west_inner [[[$block findInst u_part0] getBBox] xMax]
set east_inner [[[$block findInst u_part1] getBBox] xMin]
set middle [expr {($west_inner + $east_inner) / 2}]

# Level 0 is the south strip, levels 1 to 3 the channels, level 4 the north strip.
set level_bounds [list [list [$core yMin] [lindex $rows 0 0]]]
for {set row 1} {$row < 4} {incr row} {
  lappend level_bounds [list [lindex $rows [expr {$row - 1}] 1] [lindex $rows $row 0]]
}
lappend level_bounds [list [lindex $rows 3 1] [$core yMax]]

# Clock port behind a clock pin, through clock gates and buffers
proc scan_clock_root {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      error "scan_chains.tcl: clock net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match BUF* $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      error "scan_chains.tcl: clock net [$net getName] is driven by [$inst getName] ($master)"
    }
  }
}

# FLOPS BY REGION
# A flop in a side strip joins the nearer channel or strip of its half, and a
# flop in the centre channel the centre segment of its row.
set regions {}
set flop_count 0
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set clock [scan_clock_root [[$inst findITerm CLK] getNet]]
  if {$clock ne "clk"} {
    error "scan_chains.tcl: [$inst getName] is clocked by $clock"
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set half [expr {$x < $middle ? "west" : "east"}]
  set region ""
  for {set level 0} {$level < 5} {incr level} {
    lassign [lindex $level_bounds $level] low high
    if {$y >= $low && $y <= $high} {
      set region "level $level"
    }
  }
  if {$region eq ""} {
    for {set row 0} {$row < 4} {incr row} {
      lassign [lindex $rows $row] low high
      if {$y > $low && $y < $high} break
    }
    if {$x > $west_inner && $x < $east_inner} {
      set region "centre $row"
    } elseif {$y - $low < $high - $y} {
      set region "level $row"
    } else {
      set region "level [expr {$row + 1}]"
    }
  }
  dict lappend regions "$half $region" [list $inst $x $y]
  incr flop_count
}

# Walk of one region in bands along its long side. Bands alternate in
# direction, starting from the given side, so an odd count ends on the far side
# and an even count back at the start.
proc band_walk {members axis low high count from_low} {
  set height [expr {double($high - $low) / $count}]
  set keyed {}
  foreach member $members {
    lassign $member inst x y
    set across [expr {$axis eq "x" ? $y : $x}]
    set along [expr {$axis eq "x" ? $x : $y}]
    set band [expr {min($count - 1, max(0, int(($across - $low) / $height)))}]
    set forward [expr {($band % 2 == 0) == $from_low}]
    lappend keyed [list $band [expr {$forward ? $along : -$along}] $member]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {lindex $entry 2}]
}

# Band count nearest sqrt(3 A / n) in height, with the parity that the walk needs.
proc band_count {span length members parity} {
  set count [llength $members]
  if {$count == 0} {
    return [expr {$parity == 0 ? 2 : 1}]
  }
  set best [expr {sqrt(3.0 * $span * $length / $count)}]
  set bands [expr {max(1, int(round($span / $best)))}]
  if {$bands % 2 != $parity} {
    incr bands
  }
  return $bands
}

# WALKS
set walks {}
foreach half {west east} {
  set outward_low [expr {$half eq "west"}]
  set outer_x [expr {$half eq "west" ? [$core xMin] : [$core xMax]}]
  set length [expr {abs($middle - $outer_x)}]
  set walk {}
  for {set level 0} {$level < 5} {incr level} {
    set members [expr {[dict exists $regions "$half level $level"] ? [dict get $regions "$half level $level"] : {}}]
    lassign [lindex $level_bounds $level] low high
    set span [expr {$high - $low}]
    # The south strip runs from the side edge inward, the channels out and back
    # from the centre, the north strip from the centre outward.
    if {$level == 0} {
      set bands [band_count $span $length $members 1]
      set walk [concat $walk [band_walk $members x $low $high $bands $outward_low]]
    } elseif {$level < 4} {
      set bands [band_count $span $length $members 0]
      set walk [concat $walk [band_walk $members x $low $high $bands [expr {!$outward_low}]]]
    } else {
      set bands [band_count $span $length $members 1]
      set walk [concat $walk [band_walk $members x $low $high $bands [expr {!$outward_low}]]]
    }
    if {$level < 4 && [dict exists $regions "$half centre $level"]} {
      set members [dict get $regions "$half centre $level"]
      set inner [expr {$half eq "west" ? $west_inner : $east_inner}]
      set width [expr {abs($middle - $inner)}]
      lassign [lindex $rows $level] low high
      set bands [band_count $width [expr {$high - $low}] $members 1]
      set x_low [expr {min($inner, $middle)}]
      set x_high [expr {max($inner, $middle)}]
      set walk [concat $walk [band_walk $members y $x_low $x_high $bands 1]]
    }
  }
  dict set walks $half $walk
}

# CUTS
# Each half gives half of the chains. A cut that falls in the centre channel
# moves to the nearest flop outside it, so that every chain ends where a side pin
# can reach it along a strip or channel.
proc in_centre {member} {
  upvar west_inner west_inner east_inner east_inner
  set x [lindex $member 1]
  return [expr {$x > $west_inner && $x < $east_inner}]
}
set chains {}
set index 0
foreach half {west east} {
  set walk [dict get $walks $half]
  set pieces [expr {$chain_count / 2}]
  set start 0
  for {set piece 1} {$piece <= $pieces} {incr piece} {
    set end [expr {$piece == $pieces ? [llength $walk] : $piece * [llength $walk] / $pieces}]
    for {set step 0} {$end < [llength $walk] && $step < [llength $walk]} {incr step} {
      set candidate [expr {$end + ($step % 2 == 0 ? $step / 2 : -($step + 1) / 2)}]
      if {$candidate > $start && $candidate < [llength $walk]
          && ![in_centre [lindex $walk [expr {$candidate - 1}]]] && ![in_centre [lindex $walk $candidate]]} {
        set end $candidate
        break
      }
    }
    dict set chains $index [lrange $walk $start [expr {$end - 1}]]
    set start $end
    incr index
  }
}

# SYNCHRONIZER STAGES
# A chain must not end on the first stage of a synchronizer, because scan_out
# would then be a second load on that stage. The nearest other flop moves to
# the end.
foreach index [dict keys $chains] {
  set members [dict get $chains $index]
  for {set position [expr {[llength $members] - 1}]} {$position >= 0} {incr position -1} {
    if {![regexp {(^|\.)stage1(\$|$)} [[lindex $members $position 0] getName]]} break
  }
  set last [lindex $members $position]
  dict set chains $index [linsert [lreplace $members $position $position] end $last]
}

# CHAIN PINS
# Each chain's pins move to its half's side edge, level with the chain's first
# and last flop, on a free M4 track.
set m4 [[ord::get_db_tech] findLayer M4]
lassign [[$block findTrackGrid $m4] getGridPatternY 0] track_origin track_count track_pitch
set taken {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box xMin] <= [$die xMin] + $dbu || [$box xMax] >= [$die xMax] - $dbu} {
        lappend taken [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
  }
}

proc free_track {y} {
  upvar track_origin origin track_pitch pitch taken taken
  set base [expr {$origin + round(double($y - $origin) / $pitch) * $pitch}]
  for {set step 0} {$step < 4000} {incr step} {
    foreach candidate [list [expr {$base + $step * $pitch}] [expr {$base - $step * $pitch}]] {
      set clear 1
      foreach other $taken {
        if {abs($other - $candidate) < 3 * $pitch} {
          set clear 0
          break
        }
      }
      if {$clear} {
        lappend taken $candidate
        return $candidate
      }
    }
  }
  error "scan_chains.tcl: no free side track near $y"
}

set die_width [expr {[$die dx] / double($dbu)}]
proc chain_pin {port_name member} {
  upvar middle middle dbu dbu die_width die_width
  upvar track_origin track_origin track_pitch track_pitch taken taken
  lassign $member inst x y
  set track [free_track $y]
  set west [expr {$x < $middle}]
  set edge [expr {$west ? 0.12 : $die_width - 0.12}]
  place_pin -pin_name $port_name -layer M4 -location [list $edge [expr {double($track) / $dbu}]] \
    -pin_size {0.24 0.024} -force_to_die_boundary
  utl::info FLW 955 "$port_name at [expr {$west ? "west" : "east"}] edge,\
    [format %.3f [expr {double($track) / $dbu}]] um, beside [$inst getName]"
}

# PORT BUFFERS
# Every scan port has a buffer of its own. The buffer is kept from repair,
# which otherwise removes it on the shift paths that the flow times with
# scan_en free. An input's buffer sits beside its pin. An output's buffer sits
# beside the chain's last flop, because repair cannot buffer a net in front
# of a kept load (RSZ-3006) and the flop's output also has functional loads.
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
proc port_buffer {from to name box} {
  upvar block block buffer_master master core core
  set inst [odb::dbInst_create $block $master $name]
  [$inst findITerm A] connect $from
  [$inst findITerm Y] connect $to
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  $inst setDoNotTouch 1
}

# CONNECTIONS
set longest 0
set stitched 0
foreach index [lsort -integer [dict keys $chains]] {
  set chain [expr {$first_chain + $index}]
  set members [dict get $chains $index]
  set input_port [$block findBTerm "scan_in\[$chain\]"]
  set output_port [$block findBTerm "scan_out\[$chain\]"]
  if {[llength [[$input_port getNet] getITerms]] > 0} {
    error "scan_chains.tcl: scan_in\[$chain\] already has loads, so the chains are stitched"
  }
  chain_pin "scan_in\[$chain\]" [lindex $members 0]
  chain_pin "scan_out\[$chain\]" [lindex $members end]

  set previous [odb::dbNet_create $block "scan_in_buffered_$chain"]
  port_buffer [$input_port getNet] $previous "scan_in_buffer_$chain" [[lindex [$input_port getBPins] 0] getBBox]
  foreach member $members {
    set inst [lindex $member 0]
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_chain${chain}_[$inst getName]"]
      [$inst findITerm QN] connect $previous
    }
  }
  set port_net [odb::dbNet_create $block "scan_out_buffered_$chain"]
  $output_port connect $port_net
  port_buffer $previous $port_net "scan_out_buffer_$chain" [[lindex $members end 0] getBBox]

  set longest [expr {max($longest, [llength $members])}]
  incr stitched [llength $members]
  utl::info FLW 951 "Scan chain $chain on clk: [llength $members] flops."
}
if {$stitched != $flop_count} {
  error "scan_chains.tcl: $stitched of $flop_count flops stitched"
}

# CHAIN ORDER
set stream [open [file join $::env(RESULTS_DIR) scan_chains.txt] w]
puts $stream "# chain position clock instance"
foreach index [lsort -integer [dict keys $chains]] {
  set position 0
  foreach member [dict get $chains $index] {
    puts $stream "[expr {$first_chain + $index}] $position clk [[lindex $member 0] getName]"
    incr position
  }
}
close $stream
utl::info FLW 953 "Longest top chain $longest flops, order in scan_chains.txt."
