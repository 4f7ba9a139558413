# CLOCK TREE
# LVT clock buffers, as the top's 300 ps trunk budget assumes, with BUFx16f
# for the long runs. Wire is estimated on M6, the lower trunk layer. Buffers
# at most 100 um apart and balanced levels across the clock gates gave the
# top's flops 558 to 978 ps at SS on the placed top, against 593 to 995 ps
# with BUFx12 alone 50 um apart.
export CTS_BUF_LIST = BUFx16f_ASAP7_75t_L BUFx12_ASAP7_75t_L
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list {$(CTS_BUF_LIST)} \
  -distance_between_buffers 100 -balance_levels
export LAYER_PARASITICS_FILE = $(TOP_FLOW)/clock_wire_rc.tcl
export PRE_CTS_TCL = $(TOP_FLOW)/pre_cts.tcl
export POST_CTS_TCL = $(TOP_FLOW)/post_cts.tcl

# The port delays follow the built tree, so the tree step's own repair is
# skipped and the hook after it repairs against the constraints read again.
# The flow unsets SDC_FILE by then.
export SKIP_CTS_REPAIR_TIMING = 1
export TOP_SDC_FILE = $(PROJECT_DIR)/constraints/snapbuf.sdc
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN = 10
export TNS_END_PERCENT = 100
