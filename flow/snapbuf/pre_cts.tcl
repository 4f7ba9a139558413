source $::env(PROJECT_DIR)/flow/common/padding.tcl

set block [ord::get_db_block]

# CLOCK GATE CLONES
# Synthesis gives each enable one gate, and the top's gates drive 64 to 525
# flops spread over a strip and the channels next to it. The tree behind such
# a gate came out up to 250 ps later than the ungated flops. Each gate with
# more than 140 flops, or with flops more than 80 um apart, is cloned, every
# clone takes the flops of one region, and it stands on the flop nearest
# their middle, which is free space. Regions of 140 flops alone still ran
# around a partition's corner, 140 um each way, and their trees came out
# up to 300 ps late. With 140 flops an ICGx1 gate's tree still came out
# 50 to 130 ps after the ungated flops at SS, so the limit is 64 flops, as
# in the partition, and every gate takes the SLVT master of twice the drive.
set gate_limit 64
set gate_span [expr {80 * [$block getDbUnitsPerMicron]}]
set gate_master [[ord::get_db] findMaster ICGx2_ASAP7_75t_SL]

proc split_by_location {items limit span} {
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set x_span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set y_span [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $items] <= $limit && max($x_span, $y_span) <= $span} {
    return [list $items]
  }
  set index [expr {$x_span >= $y_span ? 1 : 2}]
  set sorted [lsort -real -index $index $items]
  set half [expr {[llength $sorted] / 2}]
  concat [split_by_location [lrange $sorted 0 [expr {$half - 1}]] $limit $span] \
    [split_by_location [lrange $sorted $half end] $limit $span]
}

set clones 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} continue
  set output [[$gate findITerm GCLK] getNet]
  if {$output eq "NULL"} continue
  $gate swapMaster $gate_master
  set sinks {}
  foreach iterm [$output getITerms] {
    if {![$iterm isInputSignal]} continue
    set box [[$iterm getInst] getBBox]
    lappend sinks [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set groups [split_by_location $sinks $gate_limit $gate_span]
  if {[llength $groups] == 1} continue

  set number 0
  foreach group $groups {
    if {$number == 0} {
      set clone $gate
      set net $output
    } else {
      set clone [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_clone_$number"]
      foreach pin {CLK ENA SE} {
        [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block "[$output getName]_clone_$number"]
      [$clone findITerm GCLK] connect $net
      foreach item $group {
        set iterm [lindex $item 0]
        $iterm disconnect
        $iterm connect $net
      }
      incr clones
    }
    set x_mean [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / [llength $group]}]
    set y_mean [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 2}]] / [llength $group]}]
    set nearest [lindex [lsort -real -index 0 [lmap item $group {
      list [expr {abs([lindex $item 1] - $x_mean) + abs([lindex $item 2] - $y_mean)}] [lindex $item 1] [lindex $item 2]
    }]] 0]
    $clone setLocation [lindex $nearest 1] [lindex $nearest 2]
    $clone setPlacementStatus PLACED
    incr number
  }
  utl::info FLW 965 "[$gate getName]: [llength $sinks] flops on [llength $groups] gates."
}
utl::info FLW 966 "$clones clock gate clones added."

# TRUNK
source $::env(PROJECT_DIR)/flow/snapbuf/clock_trunk.tcl

# The clones and the trunk come without supply connections, and the tree step
# legalizes them.
source $::env(PROJECT_DIR)/flow/common/supply_connect.tcl
