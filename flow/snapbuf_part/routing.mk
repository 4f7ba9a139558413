# GLOBAL ROUTING
# The flow has no setting for the clock's layers, so the hook before global routing sets them.
export PRE_GLOBAL_ROUTE_TCL = $(PART_FLOW)/pre_global_route.tcl

# Repair at global routing adds cells without supply connections.
export POST_GLOBAL_ROUTE_TCL = $(COMMON_FLOW)/supply_connect.tcl
