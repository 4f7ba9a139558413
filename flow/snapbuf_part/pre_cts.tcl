source $::env(PROJECT_ROOT)/flow/common/padding.tcl

set block [ord::get_db_block]

# MACRO CLOCK PINS
# The tree builder puts macros on a tree of their own, clocked well before the flops, and balances
# the rest against it. The pins come off here and post_cts.tcl hangs them on the register tree.
set records {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK"} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set ports [$net getBTerms]
    if {[llength $ports] != 1} {
      error "pre_cts.tcl: [$inst getName]/[[$iterm getMTerm] getName] is not on a clock port's net"
    }
    lappend records [list [$inst getName] [[$iterm getMTerm] getName] [[lindex $ports 0] getName]]
    $iterm disconnect
  }
}
set record_file [open $::env(RESULTS_DIR)/macro_clock_pins.txt w]
puts $record_file [join $records \n]
close $record_file
utl::info FLW 964 "[llength $records] macro clock pins taken off the clock nets."

# CLOCK GATE CLONES
# Synthesis gives each enable one gate, and two of them drive 522 flops. Their subtrees set the
# insertion delay that the builder balances everything else to, so each gate with more than 140
# flops is cloned, and every clone takes the flops of one region and stands in their middle.
set gate_limit 140

proc split_by_location {items limit} {
  if {[llength $items] <= $limit} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set x_span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set y_span [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set index [expr {$x_span >= $y_span ? 1 : 2}]
  set sorted [lsort -real -index $index $items]
  set half [expr {[llength $sorted] / 2}]
  concat [split_by_location [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [split_by_location [lrange $sorted $half end] $limit]
}

set clones 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} continue
  set output [[$gate findITerm GCLK] getNet]
  if {$output eq "NULL"} continue
  set sinks {}
  foreach iterm [$output getITerms] {
    if {![$iterm isInputSignal]} continue
    set box [[$iterm getInst] getBBox]
    lappend sinks [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  if {[llength $sinks] <= $gate_limit} continue

  set groups [split_by_location $sinks $gate_limit]
  set number 0
  foreach group [lrange $groups 1 end] {
    incr number
    set clone [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_clone_$number"]
    foreach pin {CLK ENA SE} {
      [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block "[$output getName]_clone_$number"]
    [$clone findITerm GCLK] connect $net
    set x_sum 0
    set y_sum 0
    foreach item $group {
      lassign $item iterm x y
      $iterm disconnect
      $iterm connect $net
      incr x_sum $x
      incr y_sum $y
    }
    $clone setLocation [expr {$x_sum / [llength $group]}] [expr {$y_sum / [llength $group]}]
    $clone setPlacementStatus PLACED
    incr clones
  }
  utl::info FLW 965 "[$gate getName]: [llength $sinks] flops on [llength $groups] gates."
}
utl::info FLW 966 "$clones clock gate clones added."

# The clones come without supply connections, and the tree step legalizes them.
source $::env(PROJECT_ROOT)/flow/common/supply_connect.tcl
