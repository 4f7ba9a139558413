# GLOBAL ROUTING
# Clock nets take M5 and M6, the partition's trunk layers. global_route takes one range for every
# clock net, so the leaf nets follow it too.
export MIN_CLK_ROUTING_LAYER = M5

# Repair at global routing adds cells without supply connections.
export POST_GLOBAL_ROUTE_TCL = $(COMMON_FLOW)/supply_connect.tcl
