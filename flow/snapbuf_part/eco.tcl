# CONSTRAINTS
# The committed SDC with the tree built, as after the tree. The port budgets count from the
# registers' mean clock arrival, so the SDC is read after the extracted parasitics, as sign-off reads
# it. scan_en keeps the bound that post_cts.tcl gives it.
proc eco_constraints {} {
  set ::clock_tree_built 1
  source $::env(PART_SDC_FILE)
  set_max_delay 10000 -from [get_ports scan_en]
  set_propagated_clock [all_clocks]
}

# Flat timing reads hold inside a block a few ps worse than the block alone, so the round keeps
# 10 ps of hold margin.
set eco_hold_margin 10

# The clock leaf step is on at the limit that sign-off sets at TT, read at SS.
set eco_clock_slew 60

source $::env(PROJECT_ROOT)/flow/common/eco.tcl

# LEFT VIOLATIONS
# The common script goes on after its last route attempt whatever the router left, so the round
# fails on any violation in the router's report.
set report [open $::env(REPORTS_DIR)/5_route_eco_drc.rpt]
set violations [regexp -all {violation type:} [read $report]]
close $report
if {$violations > 0} {
  error "eco.tcl: the detailed route left $violations violations, listed in 5_route_eco_drc.rpt"
}
