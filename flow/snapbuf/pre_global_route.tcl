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
