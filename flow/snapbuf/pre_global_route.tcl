source $::env(PROJECT_DIR)/flow/common/padding.tcl

# ROUTING LAYERS
# The reserved tracks already take one M6 and M7 track in four as
# obstructions, so those layers keep a smaller adjustment than the lower ones.
# The channels hold the top's logic and every horizontal wire, and at 0.25 on
# M2 to M5 the centre of the middle channel stayed over capacity after ten
# extra iterations on the placed top, so the adjustment there is 0.15.
set_routing_layers -signal M2-M7 -clock M6-M7
set_global_routing_layer_adjustment M2-M5 0.15
set_global_routing_layer_adjustment M6-M7 0.1

# CLOCK ROOT RULES
# The tree gives its root nets a non-default rule, and global routing then
# starts its overflow iterations again for each such net that it gives up
# (GRT-0273). The nets are routed without the rule.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}

# CONGESTED INCREMENTAL ROUTES
# The flow routes again after power recovery without -allow_congestion, which
# stops the stage on the overflow that the first route let through.
if {[info commands global_route_stock] eq ""} {
  rename global_route global_route_stock
  proc global_route {args} {
    if {"-end_incremental" in $args && "-allow_congestion" ni $args} {
      lappend args -allow_congestion
    }
    global_route_stock {*}$args
  }
}

# CLOCK TRUNK FIRST
# Routed with every other net, the clk trunk's two long vertical runs left
# the crowded centre channel for M7 over the east partitions, 30 um aside.
# The trunk and branch nets are therefore routed alone first, on their
# direct course, and each of their M6 and M7 runs keeps one track blocked
# for the main route, which skips them and leaves their guides as they are.
# The hook after the main route frees the tracks.
#
# The trees below the taps and the clock gates count as trunk too: every
# clock net that drives a buffer, an inverter, a clock gate or a partition's
# clock pin. In the main route the layer assignment lowers such a net's
# bottom layer where an edge on M6 or M7 has no track left at its turn, as
# inside the partition. On the fifth route that gave 28 of them 638.4 um of
# guides on M4 and M5, and the detailed router followed them. They are
# routed first with the trunk.
set block [ord::get_db_block]
set ::trunk_nets {}
set ::tree_nets {}
set pending [list [[$block findBTerm clk] getNet] [[$block findBTerm mem_clk] getNet]]
set visited [dict create]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {[dict exists $visited [$net getName]]} continue
  dict set visited [$net getName] 1
  set kept [llength [$net getBTerms]]
  set upper 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && [regexp {^(trunk|branch)_} [$inst getName]]} {
      set kept 1
    }
    if {[$iterm getIoType] ne "INPUT"} continue
    set master [$inst getMaster]
    set output NULL
    if {[$master isBlock]} {
      set upper 1
    } elseif {[string match ICG* [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
      set output [$inst findITerm GCLK]
    } elseif {[regexp {^(BUF|INV|HB)} [$master getName]]} {
      set output [$inst findITerm Y]
    }
    if {$output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getTermCount] > 1} {
      set upper 1
      lappend pending [$output getNet]
    }
  }
  if {$kept} {
    lappend ::trunk_nets $net
  } elseif {$upper} {
    lappend ::tree_nets $net
  }
}
set first_nets [dict create]
foreach net [concat $::trunk_nets $::tree_nets] {
  dict set first_nets [$net getName] 1
}
set other_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [dict exists $first_nets [$net getName]]} continue
  lappend other_nets $net
  $net setSpecial
}
# The router took a net that ends on the partitions' clock pins for a leaf
# net and put the row buffers' nets on M4. The first route gives every net
# the trunk layers.
set_routing_layers -signal M6-M7 -clock M6-M7
global_route -allow_congestion -verbose
set_routing_layers -signal M2-M7 -clock M6-M7
foreach net $other_nets {
  $net clearSpecial
}

# Each run takes the first track of its gcell that is neither reserved nor
# taken by another trunk run alongside it.
set ::trunk_obstructions {}
set taken [dict create]
proc track_taken {taken key from to} {
  if {![dict exists $taken $key]} {
    return 0
  }
  foreach span [dict get $taken $key] {
    if {$from < [lindex $span 1] && $to > [lindex $span 0]} {
      return 1
    }
  }
  return 0
}
set trunk_runs 0
foreach net [concat $::trunk_nets $::tree_nets] {
  $net setSpecial
  foreach guide [$net getGuides] {
    set layer [$guide getLayer]
    set box [$guide getBox]
    if {[$layer getName] ni {M6 M7} || [$guide getViaLayer] ne $layer} continue
    set axis [expr {[$layer getName] eq "M7" ? "X" : "Y"}]
    set across [expr {$axis eq "X" ? [$box dx] : [$box dy]}]
    set along [expr {$axis eq "X" ? [$box dy] : [$box dx]}]
    if {$along <= $across} continue
    lassign [[$block findTrackGrid $layer] getGridPattern$axis 0] origin count pitch
    set low [expr {$axis eq "X" ? [$box xMin] : [$box yMin]}]
    set from [expr {$axis eq "X" ? [$box yMin] : [$box xMin]}]
    set to [expr {$axis eq "X" ? [$box yMax] : [$box xMax]}]
    set track [expr {($low - $origin + $pitch - 1) / $pitch}]
    while {$track % 4 == 0 || [track_taken $taken "[$layer getName] $track" $from $to]} {
      incr track
    }
    dict lappend taken "[$layer getName] $track" [list $from $to]
    set centre [expr {$origin + $track * $pitch}]
    set half [expr {[$layer getWidth] / 2}]
    if {$axis eq "X"} {
      lappend ::trunk_obstructions [odb::dbObstruction_create $block $layer \
        [expr {$centre - $half}] [$box yMin] [expr {$centre + $half}] [$box yMax]]
    } else {
      lappend ::trunk_obstructions [odb::dbObstruction_create $block $layer \
        [$box xMin] [expr {$centre - $half}] [$box xMax] [expr {$centre + $half}]]
    }
    incr trunk_runs
  }
}
utl::info FLW 944 "[llength $::trunk_nets] trunk nets and [llength $::tree_nets] tree nets routed first, $trunk_runs M6 and M7 runs hold a track"
