# GLOBAL ROUTE OF THE PLACED TOP
# The stock flow routes only after the clock tree. For the record of the north
# strip crossing we route the placed top as it stands, clock nets included.
read_db $::env(RESULTS_DIR)/3_place.odb

set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -congestion_iterations 30 -allow_congestion -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/top_congestion.rpt

write_db $::env(RESULTS_DIR)/3_place_grt.odb

source $::env(PROJECT_DIR)/flow/snapbuf/gcell_usage.tcl
