# MACRO CLOCK PINS
# pre_cts.tcl took the macro clock pins off before the tree. Each goes back on the register tree of
# its clock, near the nearest flop that its clock reaches through buffers alone, so that no clock
# gate stops it. A macro clock pin put straight on a net of the tree loaded its branch and delayed
# the flops behind it by up to 150 ps, so each macro gets a clock buffer of its own, fed from the net
# one level above that flop's leaf net. The macro is then clocked about as early as the flops.
set block [ord::get_db_block]
set levels_early 1
set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_SL]

proc box_center {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc clock_buffer {inst} {
  string match BUF* [[$inst getMaster] getName]
}

proc clock_cell_output {inst} {
  if {![regexp {^(BUF|ICG)} [[$inst getMaster] getName]]} {
    return NULL
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# CLOCK PORT BUFFERS
# The SDC drives each clock port through a BUFx4, which took 31 to 37 ps at SS to drive the port net
# across the block to the roots of both trees, and slowed the first buffers with its slew. A BUFx16f
# beside the pin now drives that net, and the port sees one input.
set port_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
set core [$block getCoreArea]
# The net on the port keeps the port's name, since the netlist writer names a port's net after the
# port. With the tree net left as clk, the written netlist drove clk from both the port and the
# buffer and left the buffer's input undriven (sign-off structure check of the third route).
foreach port_name {clk mem_clk} {
  set port [$block findBTerm $port_name]
  set tree_net [$port getNet]
  $tree_net rename ${port_name}_port_buffer_output
  set pin_net [odb::dbNet_create $block $port_name]
  $pin_net setSigType CLOCK
  $port disconnect
  $port connect $pin_net
  set buffer [odb::dbInst_create $block $port_master ${port_name}_port_buffer]
  [$buffer findITerm A] connect $pin_net
  [$buffer findITerm Y] connect $tree_net
  set box [[lindex [$port getBPins] 0] getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$port_master getWidth])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$port_master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

# FLOPS ON TRUNK NETS
# The builder leaves a few flops on nets that also drive clock cells. One hung 35 um from its driver
# and saw 120 ps of clock slew at TT. Each such flop moves to the nearest leaf net below its net
# through buffers alone, so that no other clock gate comes between.
set moved 0
set pending [list [[$block findBTerm clk] getNet] [[$block findBTerm mem_clk] getNet]]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set flops {}
  set below {}
  set cells 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set output [clock_cell_output $inst]
    if {$output ne "NULL"} {
      incr cells
      lappend pending $output
      if {[clock_buffer $inst]} {
        lappend below $output
      }
    } elseif {[string match SDF* [[$inst getMaster] getName]]} {
      lappend flops $iterm
    }
  }
  if {[llength $flops] == 0 || $cells == 0} continue

  set leaves {}
  while {[llength $below]} {
    set candidate [lindex $below 0]
    set below [lrange $below 1 end]
    set children {}
    set has_flops 0
    foreach iterm [$candidate getITerms] {
      if {![$iterm isInputSignal]} continue
      set output [clock_cell_output [$iterm getInst]]
      if {$output ne "NULL"} {
        lappend children $output
      } elseif {[string match SDF* [[[$iterm getInst] getMaster] getName]]} {
        set has_flops 1
      }
    }
    if {[llength $children] == 0 && $has_flops} {
      lappend leaves $candidate
    }
    foreach child $children {
      if {[clock_buffer [[$child getFirstOutput] getInst]]} {
        lappend below $child
      }
    }
  }
  if {[llength $leaves] == 0} {
    utl::warn FLW 970 "[llength $flops] flops stay on trunk net [$net getName], which has no leaf net below it."
    continue
  }

  foreach flop_pin $flops {
    lassign [box_center [[$flop_pin getInst] getBBox]] x y
    set best NULL
    set best_distance 1e18
    foreach leaf $leaves {
      lassign [box_center [[[$leaf getFirstOutput] getInst] getBBox]] leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
    $flop_pin disconnect
    $flop_pin connect $best
    incr moved
    utl::info FLW 968 "[[$flop_pin getInst] getName] from trunk net [$net getName] to leaf net\
      [$best getName], [format %.1f [expr {$best_distance / 1000.0}]] um from its buffer."
  }
}
utl::info FLW 969 "$moved flops moved off trunk nets."

# Flops on each clock's buffer-only nets
set flop_pins {}
foreach port {clk mem_clk} {
  set pending [list [[$block findBTerm $port] getNet]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[string match SDF* [[$inst getMaster] getName]]} {
        dict lappend flop_pins $port $iterm
      } elseif {[clock_buffer $inst]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      }
    }
  }
}

set record_file [open $::env(RESULTS_DIR)/macro_clock_pins.txt]
set records [split [string trim [read $record_file]] \n]
close $record_file
set buffers 0
foreach record $records {
  lassign $record inst_name pin_name port
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  lassign [box_center [$iterm getBBox]] pin_x pin_y
  set best NULL
  set best_distance 1e18
  foreach flop_pin [dict get $flop_pins $port] {
    lassign [box_center [[$flop_pin getInst] getBBox]] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best [$flop_pin getNet]
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    error "post_cts.tcl: no flop on an ungated branch of $port for $inst_name"
  }
  set net $best
  for {set level 0} {$level < $levels_early} {incr level} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![clock_buffer [$driver getInst]]} break
    set net [[[$driver getInst] findITerm A] getNet]
  }
  incr buffers
  set buffer [odb::dbInst_create $block $buffer_master macro_clock_buffer_$buffers]
  $buffer setLocation [expr {round($pin_x)}] [expr {round($pin_y)}]
  $buffer setPlacementStatus PLACED
  set buffer_net [odb::dbNet_create $block macro_clock_$buffers]
  $buffer_net setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffer_net
  $iterm connect $buffer_net
  utl::info FLW 962 "$inst_name/$pin_name on its own buffer from [$net getName],\
    [format %.1f [expr {$best_distance / 1000.0}]] um from its flop."
}
utl::info FLW 963 "[llength $records] macro clock pins back on the register tree."

# NON-DEFAULT RULES
# The tree builder gave the root nets of its 140 trees rules of their own. Where three of them met,
# global routing counted a usage of 204 tracks against a capacity of about 20, so the rules come off.
set ruled 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ruled
  }
}
utl::info FLW 967 "Non-default rule taken off $ruled clock nets."

# SCAN CHAINS
# The chains follow the built tree's leaves, so that hold repair sees neighbouring flops only.
source $::env(PROJECT_ROOT)/flow/common/scan_stitch.tcl

# TIMING AGAINST THE BUILT TREE
# The SDC measures the tree's mean arrival for the AXI channel budgets, so the wires need parasitics
# first. Read before them, it counted mem_clk at 186 ps at the slow corner where the placement
# estimate gives 286 ps.
set ::clock_tree_built 1
estimate_parasitics -placement
source $::env(PART_SDC_FILE)
# The flow leaves scan_en free, and after the tree its paths to the early clock gates missed setup by
# 116 ps at the functional period. scan_en changes only under the 100 MHz shift clock, and both
# sign-off modes hold it constant, so the flow bounds it by the shift period, the settling time that
# the integration notes give.
set_max_delay 10000 -from [get_ports scan_en]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency -digits 1
report_clock_skew -setup -digits 1

# AXI INPUT DELAY CHAINS
# The AXI inputs may change as the clock enters the partition, so each needs about the tree's delay
# of hold buffering beside its pin. The repair below inserts a delay cell at every driver of a
# failing path in each pass, the port and its input buffer alike, and counts the cell's delay at the
# fast corner against setup slack at the slow one. On the build of 37f845c it left six HB4 cells on
# axi_rdata[18], 141.7 ps of hold slack at FF and -113.2 ps of setup at SS. Each input therefore
# gets its chain here first, sized from its own slacks, and the chain's nets and the input buffer's
# output are kept from the repair. Inputs whose setup slack caps the chain, the ready and valid
# inputs, are left the rest of their hold to the repair inside their logic.
# At the 530 ps budget an input may spend about 3.4 times at SS what it must spend at FF. HB4xp67
# takes 2.9 times its fast delay at SS and BUFx2 only 2.5, so the chain is of BUFx2. Chains of four
# HB4 fell 25 ps short of hold, and the global route's repair then put a buffer after each of their
# cells, which ended at -83 ps of setup on axi_rdata[47].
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
set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
# BUFx2 driving its like in a chain at the pin, at FF and at SS, with the parasitics of this step
# (build of 7096da8).
set delay_fast 11
set delay_slow 29
set hold_target 15
set setup_reserve 50
set chained_ports 0
set chain_cells 0
set kept_nets {}
foreach port [get_ports $channel_inputs] {
  set port_name [get_full_name $port]
  # A path end lives only until the next search, so each slack is read at once.
  set hold_path [find_timing_paths -from $port -path_delay min -corner fast]
  if {![llength $hold_path]} continue
  set hold_slack [get_property $hold_path slack]
  set setup_path [find_timing_paths -from $port -path_delay max]
  if {![llength $setup_path]} continue
  set setup_slack [get_property $setup_path slack]
  set wanted [expr {int(ceil(($hold_target - $hold_slack) / $delay_fast))}]
  set allowed [expr {int(floor(($setup_slack - $setup_reserve) / $delay_slow))}]
  set count [expr {max(0, min($wanted, $allowed))}]
  if {$count == 0} continue
  if {$count < $wanted} {
    utl::info FLW 991 "$port_name takes $count of $wanted delay cells, setup slack [format %.1f $setup_slack] ps."
  }
  set bterm [$block findBTerm $port_name]
  set port_net [$bterm getNet]
  set loads [$port_net getITerms]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  regsub -all {[][]} $port_name _ base
  set net $port_net
  for {set index 1} {$index <= $count} {incr index} {
    set cell [odb::dbInst_create $block $delay_master ${base}delay_${index}_cell]
    # Cells evenly spaced in order from the pin to the flop, which pre_cts.tcl put 20 um in
    set distance [expr {$index * 20000 / ($count + 1)}]
    $cell setLocation {*}[inward_point $box $core $distance [$delay_master getWidth] [$delay_master getHeight]]
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect $net
    set net [odb::dbNet_create $block ${base}delay_$index]
    [$cell findITerm Y] connect $net
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
    set load [$iterm getInst]
    if {[string match BUF* [[$load getMaster] getName]]} {
      lappend kept_nets [[$load findITerm Y] getNet]
    }
  }
  lappend kept_nets $port_net
  for {set index 1} {$index <= $count} {incr index} {
    lappend kept_nets [$block findNet ${base}delay_$index]
  }
  incr chained_ports
  incr chain_cells $count
}
utl::info FLW 992 "$chain_cells delay cells on $chained_ports AXI inputs."
estimate_parasitics -placement

# HOLD REPAIR
# The platform bars the HB delay cells with every other *xp* cell, and plain buffers took 2,543
# cells there in an ECO trial, so the delay cells are freed for repair.
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
foreach net $kept_nets {
  $net setDoNotTouch 1
}
repair_timing_helper
foreach net $kept_nets {
  $net setDoNotTouch 0
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# Hold buffers come without supply connections.
source $::env(PROJECT_ROOT)/flow/common/supply_connect.tcl
