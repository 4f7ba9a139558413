# TIMING AGAINST THE BUILT TREE
# The port delays refer to the mean arrival at the port registers once the
# tree is built, so the constraints are read again before the repair.
set ::clock_tree_built 1
source $::env(TOP_SDC_FILE)
set_propagated_clock [all_clocks]

# Both sign-off modes hold scan_en by case analysis. In the flow its 8,700
# loads hang on chains of buffers from repair_design that read 6 to 18 ns at
# SS against the shift period, and the repair after the tree only churned on
# them, so the flow leaves scan_en's own paths untimed here. Its slew and load
# stay repaired, and the shift paths between flops stay timed.
set_false_path -from [get_ports scan_en]

# Inputs that go straight to a partition pin meet no register of the top.
# Their hold counts from the partition's clock pin, while the partition's
# port registers see the clock later by its own tree, so the repair below
# delays those inputs in the strips.

estimate_parasitics -placement

set report $::env(REPORTS_DIR)/4_cts_latency.rpt
foreach corner {slow fast} {
  report_clock_latency -scenes $corner -digits 1 > $report.$corner
}
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1

# SLEW AND LOAD
# The tree step runs no design repair of its own. The setup repair at
# placement upsized the port buffers of the partitions' chain ports and left
# up to 500 um of bare wire behind them, with slews up to 2.4 ns at the
# partition pins, which carry no slew limit. On global routing parasitics
# this repair updated the routes after every buffer and did not finish 1,000
# nets in five minutes, so it runs here, with a wire length limit that
# repeats those lines.
repair_design -max_wire_length 200 -verbose
detailed_placement

# The platform's pattern *xp* bars the HB delay cells, so hold repair would
# string plain buffers. They are freed for this repair alone. The scan chains
# cross branches of the tree at every step, and the first repair stopped at
# the stock limit of 20% new buffers (RSZ-0060) with hold still failing.
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]

# The scan port buffers are kept from repair until here. Hold repair puts its
# delay cells at them, which it cannot do around a kept instance (RSZ-3009),
# so they are released and the repair removes no buffer instead.
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match scan_*_buffer_* [$inst getName]]} {
    $inst setDoNotTouch 0
  }
}
repair_timing_helper -max_buffer_percent 40 -skip_buffer_removal
detailed_placement
check_placement -verbose

# Hold buffers come without supply connections.
source $::env(PROJECT_DIR)/flow/common/supply_connect.tcl

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
