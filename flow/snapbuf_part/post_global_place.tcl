# The chains follow the placed flops, and the supply hook then connects what placement added.
source $::env(PROJECT_ROOT)/flow/common/scan_stitch.tcl
source $::env(PROJECT_ROOT)/flow/common/supply_connect.tcl
