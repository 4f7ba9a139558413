# SETUP REPAIR
# Global placement ran without its timing passes, so the placed netlist is
# repaired here and legalized again. scan_en's paths keep the SDC's bound of
# one shift period, so that the repair buffers its tree to settle in time.
estimate_parasitics -placement
# Buffer removal took the repeaters off the long port nets and left bare
# wire behind an upsized port buffer.
repair_timing_helper -setup -skip_buffer_removal

# CROSSING REPEATERS
source $::env(PROJECT_DIR)/flow/snapbuf/crossing_repeaters.tcl

detailed_placement
check_placement

# SUPPLIES
source $::env(PROJECT_DIR)/flow/common/supply_connect.tcl

# PLACED TIMING
# Slow corner with placement parasitics and ideal clocks. The partitions are
# timed by their Liberty views, so these are the top's own paths.
estimate_parasitics -placement
set report $::env(REPORTS_DIR)/3_place_timing.rpt
report_checks -path_delay max -scenes slow -format end -group_path_count 1 > $report
foreach clock {clk mem_clk} {
  report_checks -path_delay max -path_group $clock -scenes slow -group_path_count 10 \
    -fields {slew capacitance fanout} -digits 1 >> $report
}
report_checks -path_delay min -scenes fast -group_path_count 5 -digits 1 >> $report
report_worst_slack -max
report_worst_slack -min
report_tns
