# TRUNK NETS
# Clock nets from the ports through buffers, inverters and clock gates that drive a buffer or a gate,
# as the rule report counts them
set block [ord::get_db_block]
set trunk_nets {}
set trunk_names {}
set visited {}
set pending [list [[$block findBTerm clk] getNet] [[$block findBTerm mem_clk] getNet]]
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {[dict exists $visited [$net getName]]} continue
  dict set visited [$net getName] 1
  set trunk 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    set output NULL
    if {[string match ICG* $master_name] && [[$iterm getMTerm] getName] eq "CLK"} {
      set output [$inst findITerm GCLK]
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master_name]} {
      set output [$inst findITerm Y]
    }
    if {$output ne "NULL" && [$output getNet] ne "NULL" &&
        [llength [[$output getNet] getITerms]] + [llength [[$output getNet] getBTerms]] > 1} {
      set trunk 1
      lappend pending [$output getNet]
    }
  }
  if {$trunk} {
    lappend trunk_nets $net
    dict set trunk_names [$net getName] 1
  }
}

# TRUNK ROUTE
# The layer assignment of the main route lowers a clock net's bottom layer for the rest of the net
# wherever a gcell edge has no M5 or M6 track left when the net's turn comes, and the long trunk
# nets come late. The detailed router follows the M3 and M4 guides that result. Once repair is
# done, the trunk nets are routed again alone, on M5 and M6 only, and their new guides replace the
# old. Every other net is marked special meanwhile, so the router skips it and keeps its guides.
# The repair timed the trunk on the main route's guides.
set other_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [dict exists $trunk_names [$net getName]]} continue
  lappend other_nets $net
  $net setSpecial
}
set_routing_layers -signal M5-M6 -clock M5-M6
global_route -congestion_iterations 30
set_routing_layers -signal M2-M6 -clock M5-M6
foreach net $other_nets {
  $net clearSpecial
}

# TRUNK GUIDES
# Guide length of the trunk nets, each run from gcell centre to gcell centre
set dbu [$block getDbUnitsPerMicron]
set upper 0.0
set lower 0.0
set unguided 0
foreach net $trunk_nets {
  if {[llength [$net getGuides]] == 0} {
    incr unguided
  }
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set run [expr {abs([$box dx] - [$box dy]) / double($dbu)}]
    if {[[$guide getLayer] getName] in {M5 M6}} {
      set upper [expr {$upper + $run}]
    } else {
      set lower [expr {$lower + $run}]
    }
  }
}
if {$unguided > 0} {
  utl::error FLW 997 "$unguided clock trunk nets without guides"
}
utl::info FLW 998 [format "%d clock trunk nets routed again alone, guides %.1f um on M5-M6 and %.1f um below" \
  [llength $trunk_nets] $upper $lower]

# Buffers from repair have no supply connection until this point.
source $::env(PROJECT_ROOT)/flow/common/supply_connect.tcl
