# TIMING AGAINST THE BUILT TREE
# The port delays refer to the mean arrival at the port registers once the
# tree is built, so the constraints are read again before the repair.
set ::clock_tree_built 1
source $::env(TOP_SDC_FILE)
set_propagated_clock [all_clocks]

# scan_en's paths keep the SDC's bound of one shift period, so that the
# repair below buffers its 8,700 loads to meet it.

# Inputs that go straight to a partition pin meet no register of the top.
# Their hold counts from the partition's clock pin, while the partition's
# port registers see the clock later by its own tree, so the repair below
# delays those inputs in the strips.

# SCAN ORDER BY CLOCK LEAF
# Placement stitched the chains by location, so a step often joined flops on
# two leaves of the tree, and hold repair then padded thousands of shift
# paths. Each chain keeps its flops, its first and its last, and is stitched
# again leaf by leaf, the leaves in a walk by their middles and the flops of a
# leaf in a walk from the one nearest the leaf before.
set block [ord::get_db_block]
set first_chain $::env(SCAN_FIRST_CHAIN)
set chain_count [llength $::env(SCAN_CHAIN_CLOCKS)]

proc scan_source {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[string match SDF* [[$inst getMaster] getName]] || [string match scan_in_buffer_* [$inst getName]]} {
      return $inst
    }
    return [scan_source [[$inst findITerm A] getNet]]
  }
  error "post_cts.tcl: scan net [$net getName] has no driver"
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Nearest-neighbour walk over items {name point}, from a start item, with an
# end item held back to the last place when one is given.
proc walk_from {items start end} {
  set order [list $start]
  set left [lsearch -all -inline -not -exact $items $start]
  if {$end ne ""} {
    set left [lsearch -all -inline -not -exact $left $end]
  }
  set here [lindex $start 1]
  while {[llength $left]} {
    set best 0
    set best_distance [distance $here [lindex $left 0 1]]
    for {set index 1} {$index < [llength $left]} {incr index} {
      set next_distance [distance $here [lindex $left $index 1]]
      if {$next_distance < $best_distance} {
        set best $index
        set best_distance $next_distance
      }
    }
    lappend order [lindex $left $best]
    set here [lindex $left $best 1]
    set left [lreplace $left $best $best]
  }
  if {$end ne "" && $end ne $start} {
    lappend order $end
  }
  return $order
}

# Chains as placement left them, followed from each flop's scan input back
# through any repair buffer.
set next_flop [dict create]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  dict set next_flop [scan_source [[$inst findITerm SI] getNet]] $inst
}
set chains {}
for {set chain $first_chain} {$chain < $first_chain + $chain_count} {incr chain} {
  set members {}
  set inst [$block findInst scan_in_buffer_$chain]
  while {[dict exists $next_flop $inst]} {
    set inst [dict get $next_flop $inst]
    lappend members $inst
  }
  lappend chains $chain $members
}
set flop_count [llength [lsearch -all [lmap inst [$block getInsts] {[$inst getMaster] getName}] SDF*]]
if {[llength [concat {*}[dict values $chains]]] != $flop_count} {
  error "post_cts.tcl: [llength [concat {*}[dict values $chains]]] of $flop_count flops found on the chains"
}

set rewired 0
set stream [open [file join $::env(RESULTS_DIR) scan_chains.txt] w]
puts $stream "# chain position clock instance"
foreach {chain members} $chains {
  set first [lindex $members 0]
  set last [lindex $members end]
  set leaves [dict create]
  foreach inst [lrange $members 0 end-1] {
    dict lappend leaves [[[$inst findITerm CLK] getNet] getName] [list $inst [center $inst]]
  }
  set leaf_items {}
  dict for {leaf flops} $leaves {
    set xs [lmap item $flops {lindex $item 1 0}]
    set ys [lmap item $flops {lindex $item 1 1}]
    lappend leaf_items [list $leaf [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]]
  }
  set first_leaf [[[$first findITerm CLK] getNet] getName]
  set last_leaf [[[$last findITerm CLK] getNet] getName]
  set start [lsearch -inline -index 0 $leaf_items $first_leaf]
  set end [lsearch -inline -index 0 $leaf_items $last_leaf]
  if {$last_leaf eq $first_leaf} {
    set end ""
  }

  # The last flop is held back to the end, after the rest of its leaf.
  set order {}
  set here [center $first]
  foreach leaf_item [walk_from $leaf_items $start $end] {
    set flops [dict get $leaves [lindex $leaf_item 0]]
    set entry [lindex [lsort -integer -index 0 [lmap item $flops {list [distance $here [lindex $item 1]] $item}]] 0 1]
    if {[lindex $leaf_item 0] eq $first_leaf} {
      set entry [list $first [center $first]]
    }
    set walked [walk_from $flops $entry ""]
    set order [concat $order [lmap item $walked {lindex $item 0}]]
    set here [lindex $walked end 1]
  }
  lappend order $last

  # Stitch again. The first flop keeps the port buffer and the last keeps
  # the output buffer, so the chain pins stay where they are.
  set previous [[[$block findInst scan_in_buffer_$chain] findITerm Y] getNet]
  set position 0
  foreach inst $order {
    set scan_input [$inst findITerm SI]
    set old [$scan_input getNet]
    if {$old ne $previous} {
      $scan_input disconnect
      $scan_input connect $previous
      incr rewired
    }
    set previous [[$inst findITerm QN] getNet]
    puts $stream "$chain $position clk [$inst getName]"
    incr position
  }
  utl::info FLW 957 "Scan chain $chain: [llength $order] flops on [dict size $leaves] clock leaves."
}
close $stream

# Repair buffers left without a load on the old scan paths go, a chain of
# them from its far end.
set removed 0
while {1} {
  set unloaded {}
  foreach inst [$block getInsts] {
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK" || [llength [$net getBTerms]]} continue
    if {[llength [$net getITerms]] == 1} {
      lappend unloaded $inst
    }
  }
  if {![llength $unloaded]} break
  foreach inst $unloaded {
    set net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
  }
}
utl::info FLW 958 "$rewired scan inputs stitched again, $removed buffers without a load removed."

estimate_parasitics -placement

set report $::env(REPORTS_DIR)/4_cts_latency.rpt
foreach corner {slow fast} {
  report_clock_latency -scenes $corner -digits 1 > $report.$corner
}
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1

# SLEW AND LOAD
# The tree step runs no design repair of its own. The setup repair at
# placement upsized the port buffers of the partitions' chain ports and left
# up to 500 um of bare wire behind them, with slews up to 2.4 ns at the
# partition pins, which carry no slew limit. On global routing parasitics
# this repair updated the routes after every buffer and did not finish 1,000
# nets in five minutes, so it runs here, with a wire length limit that
# repeats those lines. It aims 20% under the slew limit, as the partition's
# does, since the fourth routed top reached 462 ps at SS on nets that this
# repair had left under 320 ps.
repair_design -max_wire_length 200 -slew_margin 20 -verbose
detailed_placement

# The platform's pattern *xp* bars the HB delay cells, so hold repair would
# string plain buffers. They are freed for this repair alone. The scan chains
# cross branches of the tree at every step, and the first repair stopped at
# the stock limit of 20% new buffers (RSZ-0060) with hold still failing.
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]

# The scan port buffers are kept from repair until here. Hold repair puts its
# delay cells at them, which it cannot do around a kept instance (RSZ-3009),
# so they are released and the repair removes no buffer instead.
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match scan_*_buffer_* [$inst getName]]} {
    $inst setDoNotTouch 0
  }
}
repair_timing_helper -max_buffer_percent 40 -skip_buffer_removal
detailed_placement
check_placement -verbose

# Hold buffers come without supply connections.
source $::env(PROJECT_DIR)/flow/common/supply_connect.tcl

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
