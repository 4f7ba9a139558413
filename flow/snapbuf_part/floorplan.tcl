source $::env(PROJECT_ROOT)/flow/common/scan_swap.tcl

