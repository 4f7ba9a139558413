# Gcell usage of the routed top, for the congestion map
source $::env(PROJECT_DIR)/flow/snapbuf/gcell_usage.tcl
