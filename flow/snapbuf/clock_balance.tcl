set block [ord::get_db_block]
set ::delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]

# KEEP THE TRUNK
# The tree step must have left every trunk net as clock_trunk.tcl built it.
dict for {name pins} $::trunk_nets {
  set net [$block findNet $name]
  set now [lsort [lmap iterm [$net getITerms] {
    string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }]]
  if {$now ne $pins} {
    utl::error FLW 979 "trunk net $name changed in the tree step: $now"
  }
  $net setDoNotTouch 1
}

# PARTITION TREE
# The partition's slow Liberty view carries its tree as the earliest and the
# latest arrival at its registers after each clock pin (min_clock_tree_path
# and max_clock_tree_path, rising edge). The earliest is taken with the
# early derate of 0.95 and the latest with the late 1.05.
set view [lsearch -inline -glob $::env(SLOW_LIB_FILES) */snapbuf_part_slow.lib]
if {$view eq ""} {
  utl::error FLW 975 "no slow Liberty view of the partition in SLOW_LIB_FILES"
}
set stream [open $view]
set liberty [read $stream]
close $stream
if {![regexp {time_unit\s*:\s*"1ps"} $liberty]} {
  utl::error FLW 978 "$view: time unit is not 1ps"
}
set ::partition_trees [dict create]
set pattern {timing_type : KIND_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)}
foreach clock {clk mem_clk} {
  set start [string first "pin(\"$clock\")" $liberty]
  set end [string first "pin(" $liberty [expr {$start + 1}]]
  set group [string range $liberty $start [expr {$end < 0 ? "end" : $end - 1}]]
  set arrivals {}
  foreach kind {min max} {
    if {$start < 0 || ![regexp [string map [list KIND $kind] $pattern] $group -> arrival]} {
      utl::error FLW 976 "$view: no ${kind}_clock_tree_path rise on pin $clock"
    }
    lappend arrivals $arrival
  }
  dict set ::partition_trees $clock $arrivals
  utl::info FLW 977 [format "%s tree in the partition view %.1f to %.1f ps" $clock {*}$arrivals]
}

# The top's registers are aimed at the middle of the partition's range on
# clk, where the skew through the hierarchy is smallest.
set partition_tree [expr {[tcl::mathop::+ {*}[dict get $::partition_trees clk]] / 2}]

# Odb names carry escapes that the timer's names do not, so the registers
# are matched by their odb pins.
set ::register_pins [dict create]
foreach pin [all_registers -clock_pins] {
  dict set ::register_pins [sta::sta_to_db_pin $pin] $pin
}

proc clock_loads {net} {
  lmap iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set iterm
  }
}

proc is_gate {iterm} {
  string match ICG* [[[$iterm getInst] getMaster] getName]
}

# Registers below a clock pin, through buffers and clock gates.
proc sinks_below {iterm} {
  if {[dict exists $::register_pins $iterm]} {
    return [list $iterm]
  }
  set output [[$iterm getInst] getFirstOutput]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    return {}
  }
  concat {*}[lmap load [clock_loads [$output getNet]] {sinks_below $load}]
}

proc gates_below {iterm} {
  if {[is_gate $iterm]} {
    return 1
  }
  set output [[$iterm getInst] getFirstOutput]
  if {[dict exists $::register_pins $iterm] || $output eq "NULL" || [$output getNet] eq "NULL"} {
    return 0
  }
  tcl::mathop::+ 0 {*}[lmap load [clock_loads [$output getNet]] {gates_below $load}]
}

# Entries of a tap's tree: each clock gate, and each subtree without one.
# A chain already ahead of an entry is looked through.
proc entries_below {net} {
  concat {*}[lmap load [clock_loads $net] {
    if {[string match clock_delay_* [[$load getInst] getName]]} {
      entries_below [[[$load getInst] getFirstOutput] getNet]
    } elseif {[is_gate $load] || ![gates_below $load]} {
      list $load
    } else {
      entries_below [[[$load getInst] getFirstOutput] getNet]
    }
  }]
}

proc mean_arrival {iterm} {
  set arrivals [lmap sink [sinks_below $iterm] {
    get_property [dict get $::register_pins $sink] arrival_max_rise
  }]
  if {![llength $arrivals]} {
    return {}
  }
  expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}
}

# A chain of small buffers ahead of a clock pin, grown or cut to a length.
# The nets on either side may belong to the kept trunk.
set ::chains [dict create]
set ::delay_count 0
proc set_chain {iterm length} {
  set block [ord::get_db_block]
  set chain [expr {[dict exists $::chains $iterm] ? [dict get $::chains $iterm] : {}}]
  set net [$iterm getNet]
  # The keep belongs to the net ahead of the chain. Read at the pin once a
  # chain stood there, it came from the chain's own net, which is not kept
  # until the end, and five branch outputs of the fifth route lost theirs.
  set head [expr {[llength $chain] ? [[[lindex $chain 0] findITerm A] getNet] : $net}]
  set kept [$head isDoNotTouch]
  $head setDoNotTouch 0
  $net setDoNotTouch 0
  while {[llength $chain] < $length} {
    set buffer [odb::dbInst_create $block $::delay_master clock_delay_[incr ::delay_count]]
    $buffer setLocation {*}[[$iterm getInst] getLocation]
    $buffer setPlacementStatus PLACED
    $buffer setSourceType TIMING
    set output [odb::dbNet_create $block [$buffer getName]_output]
    $output setSigType CLOCK
    $iterm disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $iterm connect $output
    set net $output
    lappend chain $buffer
  }
  while {[llength $chain] > $length} {
    set buffer [lindex $chain end]
    set upstream [[$buffer findITerm A] getNet]
    $upstream setDoNotTouch 0
    $iterm disconnect
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    $iterm connect $upstream
    set net $upstream
    set chain [lrange $chain 0 end-1]
  }
  $head setDoNotTouch $kept
  dict set ::chains $iterm $chain
  llength $chain
}

proc chain_length {iterm} {
  expr {[dict exists $::chains $iterm] ? [llength [dict get $::chains $iterm]] : 0}
}

source $::env(PROJECT_DIR)/flow/snapbuf/clock_leaves.tcl

# TARGET
estimate_parasitics -placement
set pin_arrivals [lmap inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  get_property [get_pins [$inst getName]/clk] arrival_max_rise
}]
set target [expr {[tcl::mathop::+ {*}$pin_arrivals] / [llength $pin_arrivals] + $partition_tree}]
utl::info FLW 973 [format "clk pins at %.1f to %.1f ps, target for the top's registers %.1f ps." \
  [tcl::mathfunc::min {*}$pin_arrivals] [tcl::mathfunc::max {*}$pin_arrivals] $target]

# DELAY AHEAD OF TAPS AND GATES
# The taps' trees differ in depth, and a clock gate's flops see the gate's
# delay on top. Each tap's chain brings its latest entry to the target, and
# each earlier entry gets a chain of its own up to that entry or the target,
# whichever is sooner. An entry that comes out late even without a chain
# stays late.
# A delay buffer adds 19 to 27 ps at SS, by its load and wire, so each pin's
# length follows what its own chain measured in the pass before, and a pin
# without a chain takes the mean of all chains. With one step for all pins
# the lengths swung from pass to pass, and the last pass, which nothing
# measured, took the chain of clock_tap_clk_channel1_2 away.
proc chain_delay {iterm} {
  set chain [expr {[dict exists $::chains $iterm] ? [dict get $::chains $iterm] : {}}]
  if {![llength $chain]} {
    return 0.0
  }
  expr {[get_property [get_pins [[lindex $chain end] getName]/Y] arrival_max_rise] -
    [get_property [get_pins [[lindex $chain 0] getName]/A] arrival_max_rise]}
}

proc buffer_delay {iterm} {
  set length [chain_length $iterm]
  expr {$length ? max(5.0, [chain_delay $iterm] / $length) : $::step}
}

# A pin whose next length was tried before keeps the tried length that came
# nearest, so a chain cannot swing between two lengths.
set ::tried [dict create]
proc next_length {iterm shortfall} {
  set length [chain_length $iterm]
  dict set ::tried $iterm $length $shortfall
  set next [expr {max(0, $length + round($shortfall / [buffer_delay $iterm]))}]
  if {$next == $length || ![dict exists $::tried $iterm $next]} {
    return $next
  }
  lindex [lsort -real -index 1 [lmap {tried miss} [dict get $::tried $iterm] {list $tried [expr {abs($miss)}]}]] 0 0
}

set taps [lmap inst [$block getInsts] {
  if {![string match clock_tap_* [$inst getName]]} continue
  set inst
}]
set ::step 20.0
set pass_limit 8
for {set pass 1} {$pass <= $pass_limit} {incr pass} {
  set lengths {}
  foreach tap $taps {
    set means {}
    foreach entry [entries_below [[$tap findITerm Y] getNet]] {
      set mean [mean_arrival $entry]
      if {$mean ne ""} {
        lappend means [list $entry $mean]
      }
    }
    set latest [tcl::mathfunc::max {*}[lmap item $means {lindex $item 1}]]
    set tap_input [$tap findITerm A]
    lappend lengths [list $tap_input [next_length $tap_input [expr {$target - $latest}]]]
    set level [expr {min($latest, $target)}]
    foreach item $means {
      lassign $item entry mean
      lappend lengths [list $entry [next_length $entry [expr {$level - $mean}]]]
    }
  }

  set changed 0
  foreach item $lengths {
    lassign $item iterm length
    if {$length != [chain_length $iterm]} {
      set_chain $iterm $length
      incr changed
    }
  }
  estimate_parasitics -placement
  set delays {}
  dict for {iterm chain} $::chains {
    if {[llength $chain]} {
      lappend delays [expr {[chain_delay $iterm] / [llength $chain]}]
    }
  }
  if {[llength $delays]} {
    set ::step [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}]
  }
  utl::info FLW 974 [format "Balance pass %d: %d chains changed, %d delay buffers, %.1f ps each on average." \
    $pass $changed [llength [concat {*}[dict values $::chains]]] $::step]
  if {!$changed} break
}
if {$changed} {
  utl::warn FLW 980 "Balance still changing after $pass_limit passes."
}

# KEEP THE CHAINS
# Global connection skips a kept cell, so its supply pins are tied here.
foreach chain [dict values $::chains] {
  foreach buffer $chain {
    [$buffer findITerm VDD] connect [$block findNet VDD]
    [$buffer findITerm VSS] connect [$block findNet VSS]
    $buffer setDoNotTouch 1
    [[$buffer findITerm Y] getNet] setDoNotTouch 1
  }
}

# The chains were stacked on their pins.
detailed_placement

source $::env(PROJECT_DIR)/flow/snapbuf/clock_report.tcl
source $::env(PROJECT_DIR)/flow/snapbuf/post_cts.tcl

# CROSSING REPEATERS
# The design repair after the tree buffers some row crossings again.
source $::env(PROJECT_DIR)/flow/snapbuf/crossing_repeaters.tcl
detailed_placement
check_placement
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
