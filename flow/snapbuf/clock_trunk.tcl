set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
# SLVT trunk buffers. With LVT the trunk reached the partition pins at
# 364 ps at SS on the tree step's estimate and 416 ps routed, against a
# 300 ps share, and SLVT is 3.7% of the cells against its 32% cap.
set ::trunk_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]

# Repeaters stand at most this far apart along a trunk wire. On the placed
# top at SS, BUFx12f every 150 um reached the partition pins 27 ps sooner
# than BUFx16f every 100 um and 9 ps sooner than BUFx12f every 200 um.
set ::repeater_distance [expr {150 * $dbu}]

# Each clock's wires keep to one side of the central channel, so the two
# trunks do not compete for the same sites.
set trunk_offset [dict create clk [expr {-2 * $dbu}] mem_clk [expr {2 * $dbu}]]

proc pin_center {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# One trunk buffer at a point, marked as a clock tree cell.
proc trunk_buffer {name point input} {
  set block [ord::get_db_block]
  set master $::trunk_master
  set core [$block getCoreArea]
  set x [expr {min(max([lindex $point 0] - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max([lindex $point 1] - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  $inst setSourceType TIMING
  [$inst findITerm A] connect $input
  # A net named as its driver left a netlist that Yosys refused to read.
  set output [odb::dbNet_create $block ${name}_output]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  return $output
}

# Buffers along a path of points, repeaters at even steps and one at the
# end, and the nets into and out of the last buffer.
proc trunk_path {name input points} {
  set repeater_distance $::repeater_distance
  set segments {}
  set total 0
  foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
    set length [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
    lappend segments [list $total $length $from $to]
    incr total $length
  }
  set count 0
  set net $input
  for {set distance $repeater_distance} {$total - $distance > $repeater_distance / 4} {incr distance $repeater_distance} {
    foreach segment $segments {
      lassign $segment start length from to
      if {$length == 0 || $distance > $start + $length} continue
      set along [expr {double($distance - $start) / $length}]
      set x [expr {round([lindex $from 0] + $along * ([lindex $to 0] - [lindex $from 0]))}]
      set y [expr {round([lindex $from 1] + $along * ([lindex $to 1] - [lindex $from 1]))}]
      break
    }
    set net [trunk_buffer ${name}_[incr count] [list $x $y] $net]
  }
  list $net [trunk_buffer ${name}_[incr count] [lindex $points end] $net]
}

# The H-tree halves the rows at every level and ends in one buffer a row,
# which drives the clock pins of the two partitions beside it. Every node
# above the rows is kept with the net into it, for the register branches.
proc trunk_tree {name input output x y rows pins_by_row} {
  if {[llength $rows] == 1} {
    foreach iterm [dict get $pins_by_row [lindex $rows 0]] {
      $iterm connect $output
    }
    return
  }
  lappend ::nodes [list $y $input]
  set half [expr {[llength $rows] / 2}]
  set number 0
  foreach part [list [lrange $rows 0 $half-1] [lrange $rows $half end]] {
    set child_y [expr {([lindex $part 0] + [lindex $part end]) / 2}]
    lassign [trunk_path ${name}_[incr number] $output [list [list $x $y] [list $x $child_y]]] child_input child_output
    trunk_tree ${name}_$number $child_input $child_output $x $child_y $part $pins_by_row
  }
}

# FLOORPLAN BY QUERY
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend partitions $inst
  }
}
set core [$block getCoreArea]
set pin_xs [lmap inst $partitions {lindex [pin_center [$inst findITerm clk]] 0}]
set channel_x [expr {([tcl::mathfunc::min {*}$pin_xs] + [tcl::mathfunc::max {*}$pin_xs]) / 2}]
set ::south_edge [tcl::mathfunc::min {*}[lmap inst $partitions {[$inst getBBox] yMin}]]
set ::north_edge [tcl::mathfunc::max {*}[lmap inst $partitions {[$inst getBBox] yMax}]]
set south_y [expr {([$core yMin] + $::south_edge) / 2}]
set north_y [expr {($::north_edge + [$core yMax]) / 2}]

# Register taps stand at the quarter points of each column.
set quarters {}
foreach side {west east} {
  set boxes [lmap inst $partitions {
    set box [$inst getBBox]
    if {($side eq "west") != ([$box xMax] <= $channel_x)} continue
    set box
  }]
  set left [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
  set right [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
  lappend quarters [expr {(3 * $left + $right) / 4}] [expr {($left + 3 * $right) / 4}]
}

# Horizontal channels lie between the partition rows.
set row_edges [lsort -integer -unique [lmap inst $partitions {[$inst getBBox] yMin}]]
set channel_ys {}
foreach bottom [lrange $row_edges 1 end] {
  set below [tcl::mathfunc::max {*}[lmap inst $partitions {
    set box [$inst getBBox]
    if {[$box yMax] > $bottom} continue
    $box yMax
  }]]
  lappend channel_ys [expr {($below + $bottom) / 2}]
}

# Branch name, branch root height and tap positions. Every sink of the top
# goes to the nearest tap, the strips' only to taps of their own strip.
set branches [list [list south $south_y $quarters] [list north $north_y $quarters]]
set number 0
foreach y $channel_ys {
  lappend branches [list channel[incr number] $y $quarters]
}

# A sink between the rows may take a strip's tap. Crossing repeaters stand
# at a row's ends, just inside the central channel, and one at the south end
# of row 0 went to a channel tap 136 um away, whose far sink TritonCTS then
# drove from a clone of the tap hung on the trunk net.
proc nearest_tap {sink branches} {
  lassign [pin_center $sink] x y
  set strip [expr {$y < $::south_edge ? "south" : ($y > $::north_edge ? "north" : "")}]
  set best {}
  foreach branch $branches {
    lassign $branch name branch_y taps
    if {$strip ne "" && $name ne $strip} continue
    set index 0
    foreach tap_x $taps {
      set distance [expr {abs($tap_x - $x) + abs($branch_y - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $name $index]
      }
      incr index
    }
  }
  lrange $best 1 2
}

set tree_roots {}
foreach clock {clk mem_clk} {
  set port [$block findBTerm $clock]
  set root_net [$port getNet]
  set x [expr {$channel_x + [dict get $trunk_offset $clock]}]

  # SINKS OFF THE PORT
  set loads {}
  foreach iterm [$root_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set pins_by_row [dict create]
  set sinks {}
  foreach iterm $loads {
    $iterm disconnect
    if {[[[$iterm getInst] getMaster] isBlock]} {
      dict lappend pins_by_row [lindex [pin_center $iterm] 1] $iterm
    } else {
      lappend sinks $iterm
    }
  }
  set rows [lsort -integer [dict keys $pins_by_row]]
  set middle [expr {([lindex $rows 0] + [lindex $rows end]) / 2}]

  # ENTRY
  # East along the south strip, then north in the central channel.
  set entry [pin_center [lindex [$port getBPins] 0]]
  set net [trunk_buffer trunk_${clock}_port $entry $root_net]
  set path [list $entry [list [lindex $entry 0] $south_y] [list $x $south_y] [list $x $middle]]
  lassign [trunk_path trunk_${clock}_entry $net $path] root_input root_output

  # H-TREE
  set ::nodes {}
  trunk_tree trunk_${clock}_tree $root_input $root_output $x $middle $rows $pins_by_row
  utl::info FLW 970 "$clock trunk: [llength $rows] rows, [llength [concat {*}[dict values $pins_by_row]]] partition pins."
  if {![llength $sinks]} continue

  # REGISTER BRANCHES
  set groups [dict create]
  foreach sink $sinks {
    dict lappend groups [nearest_tap $sink $branches] $sink
  }
  foreach branch $branches {
    lassign $branch name branch_y taps
    set used [lmap index {0 1 2 3} {dict exists $groups [list $name $index]}]
    if {![tcl::mathop::+ {*}$used]} continue

    # Each branch starts at the inner node of the H-tree nearest its root,
    # with a buffer beside the node's own, so that the trunk wire stays as
    # it is and only one input more hangs on it.
    lassign [lindex [lsort -integer -index 0 [lmap node $::nodes {
      list [expr {abs([lindex $node 0] - $branch_y)}] {*}$node
    }]] 0] - node_y node_input
    set branch_net [trunk_buffer branch_${clock}_${name}_start [list $x $node_y] $node_input]
    if {$node_y != $branch_y} {
      lassign [trunk_path branch_${clock}_$name $branch_net [list [list $x $node_y] [list $x $branch_y]]] - branch_net
    }

    # Two levels of halves along the channel, as in the H-tree above.
    foreach side {west east} first {0 2} {
      if {![lindex $used $first] && ![lindex $used $first+1]} continue
      set side_x [expr {([lindex $taps $first] + [lindex $taps $first+1]) / 2}]
      lassign [trunk_path branch_${clock}_${name}_$side $branch_net [list [list $x $branch_y] [list $side_x $branch_y]]] - side_net
      foreach index [list $first [expr {$first + 1}]] {
        if {![lindex $used $index]} continue
        set tap_x [lindex $taps $index]
        lassign [trunk_path branch_${clock}_${name}_$index $side_net [list [list $side_x $branch_y] [list $tap_x $branch_y]]] - tap_input

        # The tap is an ordinary instance, so TritonCTS builds the tree below it.
        # The clock gates take a tap of their own beside it. Under one tap
        # with the registers, the gates of a north tap sat three buffers deep
        # and their flops came up to 48 ps after its latest plain register.
        set gates {}
        set registers {}
        foreach sink [dict get $groups [list $name $index]] {
          if {[string match ICG* [[[$sink getInst] getMaster] getName]]} {
            lappend gates $sink
            lappend tree_roots [[[$sink getInst] findITerm GCLK] getNet]
          } else {
            lappend registers $sink
          }
        }
        foreach suffix {"" _gates} sinks [list $registers $gates] {
          if {![llength $sinks]} continue
          set tap_name clock_tap_${clock}_${name}_$index$suffix
          set tap_net [trunk_buffer $tap_name [list $tap_x $branch_y] $tap_input]
          [$block findInst $tap_name] setSourceType NETLIST
          foreach sink $sinks {
            $sink connect $tap_net
          }
          lappend tree_roots $tap_net
          utl::info FLW 971 "[$tap_net getName]: [llength $sinks] sinks."
        }
      }
    }
  }
}

# KEEP THE TRUNK
# Repair after the tree would otherwise buffer or resize the trunk against
# its wire length, and the balance between the branches would be lost.
# Global connection skips a kept cell, so its supply pins are tied here.
# TritonCTS connects a tap's input pin again while it splits the tap's sinks,
# which a kept net refuses (ODB-0373), so the nets are only listed here, the
# clock ports' nets with them, and clock_balance.tcl keeps them once the tree
# is built.
set trunk_buffers 0
set ::trunk_nets [dict create]
foreach inst [$block getInsts] {
  if {[string match trunk_* [$inst getName]] || [string match branch_* [$inst getName]]} {
    [$inst findITerm VDD] connect [$block findNet VDD]
    [$inst findITerm VSS] connect [$block findNet VSS]
    $inst setDoNotTouch 1
    set net [[$inst findITerm Y] getNet]
    dict set ::trunk_nets [$net getName] [lsort [lmap iterm [$net getITerms] {
      string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }]]
    incr trunk_buffers
  }
}
foreach clock {clk mem_clk} {
  set net [[$block findBTerm $clock] getNet]
  dict set ::trunk_nets [$net getName] [lsort [lmap iterm [$net getITerms] {
    string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }]]
}
utl::info FLW 972 "$trunk_buffers trunk and branch buffers, [dict size $::trunk_nets] trunk nets listed."


# TREES BELOW THE TAPS
# From the clock port TritonCTS would balance the taps' trees against each
# other with delay buffers in the trunk. Given the taps and the clock gates
# below them as roots, it builds each tree alone and leaves the trunk be. The
# flow reads the tree's arguments after this hook.
set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets {[lmap net $tree_roots {$net getName}]}"
