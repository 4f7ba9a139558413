# GLOBAL ROUTING
# The floorplan fixed the stock layer settings. The hook before global
# routing sets the top's own, with clock nets above the leaf level on M6 and
# M7, the top's trunk layers.
export PRE_GLOBAL_ROUTE_TCL  = $(TOP_FLOW)/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/post_global_route.tcl

# Global routing of the top does not converge: after five extra iterations
# about 20,000 gcells inside the partitions, where every horizontal layer is
# blocked, still carried a wire. The stage goes on to detailed routing with
# that overflow, which the congestion report records.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 5 -congestion_report_iter_step 5 -allow_congestion -verbose

# The repair on global routing parasitics updates the congested routes after
# every buffer, and took about 50 s for each thousand of the 49,674 nets. The
# repair after the tree stands instead.
export SKIP_INCREMENTAL_REPAIR = 1

# ASAP7 has no antenna rules, and after the antenna step the estimate on the
# congested route found no global route (EST-0005).
export SKIP_ANTENNA_REPAIR = 1

# DETAILED ROUTING
# On that overflow the detailed route is bounded to five iterations, and the
# violations left stand in its report.
export DETAILED_ROUTE_END_ITERATION = 5
