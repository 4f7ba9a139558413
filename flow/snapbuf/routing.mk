# GLOBAL ROUTING
# The floorplan fixed the stock layer settings. The hook before global
# routing sets the top's own, with clock nets above the leaf level on M6 and
# M7, the top's trunk layers.
export PRE_GLOBAL_ROUTE_TCL  = $(TOP_FLOW)/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/post_global_route.tcl

# The route is allowed to finish with overflow, so that the congestion report
# and map show where. The hook after it warns on any overflow left (FLW-0942).
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 10 -allow_congestion -verbose

# The repair on global routing parasitics updates the routes after every
# buffer and took about 50 s for each thousand of the 49,674 nets. The repair
# after the tree stands instead.
export SKIP_INCREMENTAL_REPAIR = 1

# DETAILED ROUTING
# The first routed top took 45 and 51 minutes for its first two passes on ten
# threads and 12 minutes for the third, which left 1,184 violations. Later
# passes mend small regions only, and eight bound the stage's time.
export DETAILED_ROUTE_END_ITERATION = 8

# ASAP7 has no antenna rules.
export SKIP_ANTENNA_REPAIR = 1
