source $::env(PROJECT_ROOT)/flow/common/padding.tcl

# CLOCK LAYERS
# Clock nets take M5 and M6, the partition's trunk layers. The router gives one range to every clock
# net, so the leaf nets rise to M5 as well, which the M5 wire estimate of the clock already assumes.
set_routing_layers -signal M2-M6 -clock M5-M6
