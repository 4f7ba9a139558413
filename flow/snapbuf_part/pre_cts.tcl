source $::env(PROJECT_ROOT)/flow/common/padding.tcl

set block [ord::get_db_block]

# AXI INPUT REGISTERS
# An AXI input is due 530 ps after the registers' mean clock arrival and may change as early as the
# clock enters the partition, so its path needs the tree's delay of hold buffering at the fast
# corner and must stay short at the slow one. The tree step builds that chain at the pin. Placed by
# their other pins, the capturing flops stood up to 60 um from it, and the chain's last cell drove
# that wire (-285 ps of setup at SS on axi_rdata[37] after the global route). Each input that feeds
# one flop through its input buffer, and at most one gate of the flop's synchronous reset, therefore
# has them all moved in from its pin here, as far as the delay chain of the tree step will reach.
# A point the distance in from a pin, across the core edge nearest to it
proc inward_point {box core distance width height} {
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set gaps [list [expr {$x - [$core xMin]}] [expr {[$core xMax] - $x}] \
    [expr {$y - [$core yMin]}] [expr {[$core yMax] - $y}]]
  set edge [lsearch $gaps [tcl::mathfunc::min {*}$gaps]]
  set x [expr {$x + [lindex {1 -1 0 0} $edge] * $distance}]
  set y [expr {$y + [lindex {0 0 1 -1} $edge] * $distance}]
  list [expr {int(min(max($x, [$core xMin]), [$core xMax] - $width))}] \
    [expr {int(min(max($y, [$core yMin]), [$core yMax] - $height))}]
}
proc single_sink {inst} {
  set output [lindex [lmap iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set iterm
  }] 0]
  set sinks [lmap iterm [[$output getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    set iterm
  }]
  if {[llength $sinks] != 1} {
    return NULL
  }
  return [lindex $sinks 0]
}
set core [$block getCoreArea]
# The tree step spreads the chain between pin and flop. Packed at the pin, 2,424 chain cells were
# scattered over 25 um by the legalizer, and their wires cost up to 180 ps at SS.
set register_depth 20000
set moved 0
foreach bterm [$block getBTerms] {
  if {![string match axi_* [$bterm getName]] || [$bterm getIoType] ne "INPUT"} continue
  set loads [[$bterm getNet] getITerms]
  if {[llength $loads] != 1} continue
  set buffer [[lindex $loads 0] getInst]
  if {![string match BUF* [[$buffer getMaster] getName]]} continue
  set cells [list $buffer]
  set sink [single_sink $buffer]
  if {$sink ne "NULL" && [[$sink getMTerm] getName] ne "D" && [[$sink getInst] findITerm CLK] eq "NULL"} {
    lappend cells [$sink getInst]
    set sink [single_sink [$sink getInst]]
  }
  if {$sink eq "NULL" || [[$sink getMTerm] getName] ne "D"} continue
  lappend cells [$sink getInst]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  foreach inst $cells {
    set master [$inst getMaster]
    $inst setLocation {*}[inward_point $box $core $register_depth [$master getWidth] [$master getHeight]]
    $inst setPlacementStatus PLACED
  }
  incr moved
}
if {$moved < 132} {
  error "pre_cts.tcl: $moved AXI input flops found at a single load, 132 expected (rdata, rresp, rlast, bvalid)"
}
detailed_placement
check_placement
utl::info FLW 909 "$moved AXI input flops and their input buffers moved to their pins."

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

# CLOCK GATES
# Synthesis gives each enable one gate, and two of them drive 522 flops. A gate's subtree took three
# buffers from about 130 flops on, and the builder pads every other branch to the deepest one, so
# each gate with more than 64 flops is cloned, and every clone takes the flops of one region. Every
# gate then stands in the middle of its flops, where the builder puts the root of its subtree, and
# takes the SLVT master of twice the drive, which saves about 12 ps at SS on each gated branch.
set gate_limit 64
set gate_master [[ord::get_db] findMaster ICGx2_ASAP7_75t_SL]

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

proc place_at_middle {inst group} {
  set x_sum 0
  set y_sum 0
  foreach item $group {
    incr x_sum [lindex $item 1]
    incr y_sum [lindex $item 2]
  }
  $inst setLocation [expr {$x_sum / [llength $group]}] [expr {$y_sum / [llength $group]}]
  $inst setPlacementStatus PLACED
}

set clones 0
set gates 0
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
  $gate swapMaster $gate_master
  incr gates

  set groups [split_by_location $sinks $gate_limit]
  set number 0
  foreach group [lrange $groups 1 end] {
    incr number
    set clone [odb::dbInst_create $block $gate_master "[$gate getName]_clone_$number"]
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
    place_at_middle $clone $group
    incr clones
  }
  place_at_middle $gate [lindex $groups 0]
  if {[llength $groups] > 1} {
    utl::info FLW 965 "[$gate getName]: [llength $sinks] flops on [llength $groups] gates."
  }
}
utl::info FLW 966 "$gates clock gates on [$gate_master getName] at their flops, $clones clones added."

# The clones come without supply connections, and the tree step legalizes them.
source $::env(PROJECT_ROOT)/flow/common/supply_connect.tcl
