source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route_pre_eco.odb 5_route.sdc
set block [ord::get_db_block]

# The flow repairs on estimated and global route parasitics. Sign-off reads the routed layout's
# extracted ones and found slew, setup and hold misses that the flow had not seen. This round
# repairs on extracted parasitics and routes again what it changed.

# CONSTRAINTS
# The committed SDC with the tree built, as after the tree, since the SDC that the flow writes
# drops the derates. scan_en keeps the bound that post_cts.tcl gives it.
set ::clock_tree_built 1
source $::env(PART_SDC_FILE)
set_max_delay 10000 -from [get_ports scan_en]
set_propagated_clock [all_clocks]

proc eco_report {label} {
  puts "ECO $label: setup [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]] ps,\
    hold [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]] ps,\
    slew violations [sta::max_slew_violation_count]"
}

# VIA RESISTANCE
# The technology LEF and the extraction rules give the cuts no resistance. They take the platform's
# values from setRC.tcl, in ohms a cut.
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# EXTRACTION
# Timing read straight after extract_parasitics saw 63 ps of slew on a net where the same parasitics
# written out and read back gave 448 ps, as sign-off does. So they always go through a SPEF.
proc extract_to_spef {name} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/$name.spef
  write_spef $spef
  read_spef $spef
}
extract_to_spef 5_4_eco_before
eco_report "before"

# NET SIGNATURES
# A net whose pins change, move or change master loses its wire, so that detailed routing routes
# it again.
proc net_signatures {block} {
  set signatures {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}
set before [net_signatures $block]

# REPAIR
remove_fillers
global_route -start_incremental
repair_design -slew_margin 10 -verbose
repair_timing -setup -setup_margin 10 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 15 -repair_tns 100 -verbose
detailed_placement
check_placement
global_connect

set after [net_signatures $block]
set changed 0
dict for {name pins} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr changed
}
utl::info FLW 981 "ECO: $changed nets changed and lost their wires."
global_route -end_incremental

# DETAILED ROUTING
set route_args [list -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $::env(REPORTS_DIR)/5_route_eco_drc.rpt -verbose 1]
if {[env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION]} {
  lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
detailed_route {*}$route_args
if {![design_is_routed]} {
  error "eco.tcl: nets left unrouted after the ECO"
}

# FILL AND SUPPLIES
filler_placement $::env(FILL_CELLS)
global_connect

extract_to_spef 5_4_eco_after
eco_report "after"

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
