# MACRO CLOCK PINS
# The tree builder gives the macros a tree of their own, clocked well before the flops. Each macro
# clock pin moves to the leaf net of the nearest flop that its clock reaches through buffers alone,
# so that no clock gate stops it, and the buffers left without loads go.
set block [ord::get_db_block]
set tree_nets {}
set tree_buffers {}
foreach port {clk mem_clk} {
  set pending [list [[$block findBTerm $port] getNet]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    dict lappend tree_nets $port $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
      # The tree builder's dummy loads drive nothing.
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL"} continue
      lappend pending $output
      lappend tree_buffers [$inst getName]
    }
  }
}

proc box_center {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set moved 0
dict for {port nets} $tree_nets {
  set macro_pins {}
  set flop_pins {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock]} {
        lappend macro_pins $iterm
      } elseif {[string match SDF* [$master getName]]} {
        lappend flop_pins $iterm
      }
    }
  }
  foreach iterm $macro_pins {
    lassign [box_center [$iterm getBBox]] pin_x pin_y
    set best NULL
    set best_distance 1e18
    foreach flop_pin $flop_pins {
      lassign [box_center [[$flop_pin getInst] getBBox]] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$distance < $best_distance} {
        set best [$flop_pin getNet]
        set best_distance $distance
      }
    }
    if {$best eq "NULL"} {
      error "post_cts.tcl: no flop on an ungated branch of $port for [[$iterm getInst] getName]"
    }
    $iterm disconnect
    $iterm connect $best
    incr moved
    utl::info FLW 962 "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [$best getName],\
      [format %.1f [expr {$best_distance / 1000.0}]] um from its flop."
  }
}

set removed 0
set found 1
while {$found} {
  set found 0
  foreach name $tree_buffers {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL"} continue
    if {[llength [$output getBTerms]] || [llength [$output getITerms]] > 1} continue
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr removed
    set found 1
  }
}
utl::info FLW 963 "$moved macro clock pins moved to the register tree, $removed clock buffers left without loads removed."

# TIMING AGAINST THE BUILT TREE
set ::clock_tree_built 1
source $::env(PART_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency -digits 1
report_clock_skew -setup -digits 1
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# Hold buffers come without supply connections.
source $::env(PROJECT_ROOT)/flow/common/supply_connect.tcl
