# GLOBAL ROUTING
# The flow has no setting for the clock's layers, so the hook before global routing sets them.
export PRE_GLOBAL_ROUTE_TCL = $(PART_FLOW)/pre_global_route.tcl

# The hook after global routing routes the clock trunk again on its own layers and connects the
# supplies of the cells that repair added.
export POST_GLOBAL_ROUTE_TCL = $(PART_FLOW)/post_global_route.tcl
