source $::env(PROJECT_ROOT)/flow/common/padding.tcl

# CLOCK LAYERS
# Clock nets that reach no register clock pin take M5 and M6, the partition's trunk layers, as does
# the M5 wire estimate of the clock. The leaf nets count as signal nets and stay on M2 to M6.
set_routing_layers -signal M2-M6 -clock M5-M6
