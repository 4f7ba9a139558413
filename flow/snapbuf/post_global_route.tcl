# HOLD ON GLOBAL ROUTE PARASITICS
# The repair after the tree leaves hold 10 ps past zero on placement
# parasitics. On global routing's, the trigger intake's data inputs read
# 14.2 ps short at FF, so hold alone is repaired again here. A design repair
# on these parasitics took about 50 s for each thousand nets. The trunk nets
# are still special, so the incremental route leaves them and their tracks.
# The port delays count from the mean arrival at the port registers, so the
# constraints are read again on these parasitics, as sign-off reads them. The
# tree step's SDC still held the arrivals on placement parasitics, and a
# repair against it inserted 49 buffers and left the trigger inputs as they
# were.
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -global_routing
set ::clock_tree_built 1
source $::env(TOP_SDC_FILE)
set_propagated_clock [all_clocks]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -skip_buffer_removal -verbose

# The legalizer moved five delay buffers of the clock by up to 1.2 um on
# the fifth route. The clock nets are still special here and keep the
# guides of their own route, so every cell on them stays in place.
set held {}
foreach net [concat $::trunk_nets $::tree_nets] {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus FIRM
      lappend held $inst
    }
  }
}
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion
foreach inst $held {
  $inst setPlacementStatus PLACED
}
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Gcell usage of the routed top, for the congestion map
source $::env(PROJECT_DIR)/flow/snapbuf/gcell_usage.tcl

# OVERFLOW
# Global routing may end with overflow (-allow_congestion), so that the map
# above shows it. The detailed router then has to find its own way around,
# and the run record names what is left.
if {$::gcell_overflow > 0} {
  utl::warn FLW 942 [format "global route overflow of %.0f tracks left" $::gcell_overflow]
} else {
  utl::info FLW 943 "global route without overflow"
}

# TRUNK GUIDES
# The trunk nets kept the guides of their own route from the hook before
# global routing, and the main route, which skipped them, held one track
# for each of their runs. The tracks are freed here. The detailed router
# takes every net's guides from the database.
if {![info exists ::trunk_nets]} {
  utl::error FLW 945 "no trunk route from the hook before global routing"
}
foreach obstruction $::trunk_obstructions {
  odb::dbObstruction_destroy $obstruction
}
foreach net [concat $::trunk_nets $::tree_nets] {
  $net clearSpecial
}
set unguided 0
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial] && [$net getTermCount] > 1 && ![$net isConnectedByAbutment] && ![llength [$net getGuides]]} {
    incr unguided
  }
}
if {$unguided > 0} {
  utl::error FLW 947 "$unguided routed nets without guides"
}

# TRUNK LENGTH
# Guide length of each trunk net, from gcell centre to gcell centre along
# each run, against the half perimeter of its pins.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set totals [dict create]
set stream [open $::env(REPORTS_DIR)/5_1_grt_trunk.rpt w]
foreach net [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $::trunk_nets] {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  foreach bterm [$net getBTerms] {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set placed [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
  set upper 0.0
  set lower 0.0
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set run [expr {abs([$box dx] - [$box dy]) / double($dbu)}]
    if {[[$guide getLayer] getName] in {M6 M7}} {
      set upper [expr {$upper + $run}]
    } else {
      set lower [expr {$lower + $run}]
    }
  }
  set clock [expr {[string match *mem_clk* [$net getName]] ? "mem_clk" : "clk"}]
  foreach {key value} [list placed $placed upper $upper lower $lower] {
    dict set totals $clock $key [expr {[dict exists $totals $clock $key] ? [dict get $totals $clock $key] + $value : $value}]
  }
  puts $stream [format "%-40s placed %7.1f um, routed %7.1f um on M6-M7, %5.1f um below" [$net getName] $placed $upper $lower]
}
dict for {clock figures} $totals {
  set line [format "%s trunk: placed %.1f um, routed %.1f um on M6-M7 (%+.1f%%) and %.1f um below" $clock \
    [dict get $figures placed] [dict get $figures upper] \
    [expr {100.0 * ([dict get $figures upper] / [dict get $figures placed] - 1)}] [dict get $figures lower]]
  puts $stream $line
  utl::info FLW 946 $line
}

# TREE GUIDES
# The nets of the trees below the taps and the gates, from their own route
set upper 0.0
set lower 0.0
foreach net $::tree_nets {
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set run [expr {abs([$box dx] - [$box dy]) / double($dbu)}]
    if {[[$guide getLayer] getName] in {M6 M7}} {
      set upper [expr {$upper + $run}]
    } else {
      set lower [expr {$lower + $run}]
    }
  }
}
set line [format "%d tree nets: guides %.1f um on M6-M7 and %.1f um below" [llength $::tree_nets] $upper $lower]
puts $stream $line
utl::info FLW 990 $line
close $stream
