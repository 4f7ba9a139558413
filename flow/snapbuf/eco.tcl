# CONSTRAINTS
# The top's SDC with the tree built, as the tree step reads it. The port budgets count from the mean
# arrival at the port registers, so the SDC is read after the extracted parasitics. scan_en keeps
# the SDC's bound of one shift period.
proc eco_constraints {} {
  set ::clock_tree_built 1
  source $::env(TOP_SDC_FILE)
  set_propagated_clock [all_clocks]
}

# MARGINS
# Hold and slew as the tree step repairs them. The fourth route read slews up to 462 ps at SS on nets
# that the tree step had left under the 320 ps limit.
set eco_hold_margin 10
set eco_slew_margin 20

# CLOCK LEAVES
# The limit on clock pins is 60 ps at TT, which the round does not load. The slow corner reads
# more, so the step looks at every leaf over 60 ps there and moves only drivers far from their sinks.
set eco_clock_slew 60

# CHANGED NETS
# A delay buffer in front of one pin would otherwise count every net of its cell as changed. A
# partition's then lost the trunk nets to its clock pins, and a flop's its clock leaf net.
set eco_pin_nets 1

proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] {
    string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }]
}

# KEPT TRUNK
# The trunk and branch nets are found as the route stage's hook finds them. On the fourth route the
# balance step had left the clock ports' nets and 13 branch outputs without their keep, so every one
# is kept again here. The scan port buffers stay free, as the tree step left them for its hold
# delay cells. They were kept only so that no repair removes them, and the round removes no buffer.
proc eco_keep {} {
  set ::kept_trunk [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set trunk [expr {[llength [$net getBTerms]] && [[lindex [$net getBTerms] 0] getName] in {clk mem_clk}}]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [regexp {^(trunk|branch)_} [[$iterm getInst] getName]]} {
        set trunk 1
      }
    }
    if {!$trunk} continue
    $net setDoNotTouch 1
    dict set ::kept_trunk [$net getName] [net_pins $net]
  }
  utl::info FLW 988 "ECO: [dict size $::kept_trunk] trunk and branch nets kept."
}

# ROUTING LAYERS
# The route stage's hook also routes the trunk alone and blocks its tracks, so the round sets only
# its layers and adjustments.
proc eco_route_layers {} {
  source $::env(PROJECT_DIR)/flow/common/padding.tcl
  set_routing_layers -signal M2-M7 -clock M6-M7
  set_global_routing_layer_adjustment M2-M5 0.15
  set_global_routing_layer_adjustment M6-M7 0.1
}

# CHECKS BEFORE THE ROUTE
# Each trunk net keeps its pins and its wire, each partition its place, and every cell its supplies.
proc eco_kept_check {} {
  set block [ord::get_db_block]
  set changed {}
  dict for {name pins} $::kept_trunk {
    set net [$block findNet $name]
    if {$net eq "NULL" || [net_pins $net] ne $pins || [$net getWire] eq "NULL" || [dict exists $::changed_nets $name]} {
      lappend changed $name
    }
  }
  if {[llength $changed]} {
    error "eco.tcl: [llength $changed] trunk nets changed in the round: [lrange $changed 0 19]"
  }
  set moved {}
  set partitions 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    incr partitions
    if {[$inst getLocation] ne [lindex [dict get $::original [$inst getName]] 1]} {
      lappend moved [$inst getName]
    }
  }
  if {[llength $moved]} {
    error "eco.tcl: partitions moved in the round: $moved"
  }
  source $::env(PROJECT_DIR)/flow/common/supply_connect.tcl
  set unconnected {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend unconnected [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
  }
  if {[llength $unconnected]} {
    error "eco.tcl: [llength $unconnected] supply pins unconnected: [lrange $unconnected 0 19]"
  }
  utl::info FLW 989 "ECO: [dict size $::kept_trunk] trunk nets unchanged, $partitions partitions in place,\
    every supply pin connected."
}

source $::env(PROJECT_DIR)/flow/common/eco.tcl

# LEFT VIOLATIONS
# The common script goes on after its last route attempt whatever the router left. The sixth
# route's round ended its third attempt with 993 violations and wrote them as its result, so the
# top's round fails on any violation in the router's report.
set report [open $::env(REPORTS_DIR)/5_route_eco_drc.rpt]
set violations [regexp -all {violation type:} [read $report]]
close $report
if {$violations > 0} {
  error "eco.tcl: the detailed route left $violations violations, listed in 5_route_eco_drc.rpt"
}
