# CLOCK TREE
# pre_cts.tcl builds the trunk of both clocks (clock_trunk.tcl), hangs the
# top's registers on taps and adds the taps and the clock gates below them to
# CTS_ARGS as the roots of TritonCTS's trees.
# The trees below the taps take SLVT buffers, as the trunk does. With LVT
# buffers the dump chain's gated flops under the two middle north taps came
# at up to 609 ps at SS, 82 ps after the balance step's target, and a delay
# chain cannot make a register earlier.
export CTS_BUF_LIST = BUFx16f_ASAP7_75t_SL BUFx12_ASAP7_75t_SL
# Clock gates are the macro sinks of a tap's tree. Up to eight gates within
# 100 um share a leaf buffer. The 31 gates of a north tap had eight leaf
# buffers with the defaults and have four, and the latest gated flops came
# 6 ps sooner at SS.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list {$(CTS_BUF_LIST)} \
  -distance_between_buffers 100 -macro_clustering_size 8 -macro_clustering_max_diameter 100
export LAYER_PARASITICS_FILE = $(TOP_FLOW)/clock_wire_rc.tcl
export PRE_CTS_TCL = $(TOP_FLOW)/pre_cts.tcl

# The taps' trees come out of different depths. clock_balance.tcl delays
# each tap and clock gate to the partitions' flops, writes the tree's report
# and then runs post_cts.tcl.
export POST_CTS_TCL = $(TOP_FLOW)/clock_balance.tcl

# The port delays follow the built tree, so the tree step's own repair is
# skipped and the hook after it repairs against the constraints read again.
# The flow unsets SDC_FILE by then.
export SKIP_CTS_REPAIR_TIMING = 1
export TOP_SDC_FILE = $(PROJECT_DIR)/constraints/snapbuf.sdc
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN = 10
export TNS_END_PERCENT = 100
