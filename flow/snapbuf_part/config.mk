export DESIGN_NAME     = snapbuf_part
export DESIGN_NICKNAME = snapbuf_part
export PLATFORM        = asap7

PART_FLOW = $(PROJECT_ROOT)/flow/snapbuf_part
COMMON_FLOW = $(PROJECT_ROOT)/flow/common
MACRO_NAMES = fakeram_256x64 fakeregfile_64x64 fakeregfile_128x64 fakeram7_64x28

# SYNTHESIS
export VERILOG_FILES ?= $(PROJECT_ROOT)/rtl/snapbuf_pkg.sv \
  $(sort $(wildcard $(PROJECT_ROOT)/rtl/part_*.sv)) \
  $(PROJECT_ROOT)/rtl/snapbuf_part.sv \
  $(PROJECT_ROOT)/rtl/sram_256x64.sv \
  $(PROJECT_ROOT)/rtl/sram_64x28.sv \
  $(PROJECT_ROOT)/rtl/regfile_64x128.sv \
  $(PROJECT_ROOT)/rtl/regfile_128x128.sv \
  $(PROJECT_ROOT)/rtl/reset_sync.sv \
  $(PROJECT_ROOT)/rtl/sync_bit.sv
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE        = $(PROJECT_ROOT)/constraints/snapbuf_part.sdc
export SYNTH_SCRIPT    = $(COMMON_FLOW)/synth.tcl
export ABC_CLOCK_PERIOD_IN_PS = 909

# Slow corner for mapping, LVT first so that flops and clock buffers are LVT
export CORNER          = WC
export ASAP7_USE_VT    = LVT RVT SLVT

# The stock adder map gave slow arithmetic at this size.
export ADDER_MAP_FILE  =

# MACROS
export ADDITIONAL_LEFS = $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)
export GDS_ALLOW_EMPTY = fake.*

# CORNERS FOR REPAIR
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# FLOORPLAN
# The outline follows the synthesized area (outline.tcl sets DIE_AREA and CORE_AREA).
export PRE_FLOORPLAN_TCL = $(PART_FLOW)/outline.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export FOOTPRINT_TCL   = $(PART_FLOW)/pins.tcl
export POST_FLOORPLAN_TCL = $(PART_FLOW)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(PART_FLOW)/macros.tcl
export PDN_TCL         = $(PART_FLOW)/pdn.tcl
export POST_PDN_TCL    = $(PART_FLOW)/post_pdn.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08

# PLACEMENT
# Density follows the cells' own lower bound, so that placement runs whatever the synthesized area.
# The floorplan check holds the utilization to its target.
export PLACE_DENSITY_LB_ADDON = 0.20
# The routability loop took 893 of 1,227 global placement iterations and only lowered the weighted
# congestion estimate from 1.165 to 1.119, at 54% utilization. Global routing judges congestion.
export GPL_ROUTABILITY_DRIVEN = 0
export PRE_GLOBAL_PLACE_TCL = $(COMMON_FLOW)/padding.tcl
export POST_GLOBAL_PLACE_TCL = $(PART_FLOW)/post_global_place.tcl
export POST_RESIZE_TCL = $(PART_FLOW)/place_repair.tcl
export PRE_DETAIL_PLACE_TCL = $(COMMON_FLOW)/padding.tcl
export POST_DETAIL_PLACE_TCL = $(COMMON_FLOW)/supply_connect.tcl
# Repair aims 5 ps past zero setup slack. With no margin the routed partition missed dump_data at
# sign-off by 0.5 ps, where the flow had read a pass.
export SETUP_SLACK_MARGIN = 5
export HOLD_SLACK_MARGIN = 10
export TNS_END_PERCENT = 100
# Design repair aims 20% under the 320 ps slew limit. The third route's high-fanout nets, repaired to
# the limit on estimated wire, reached 336 ps at SS and 373 ps at FF once routed and extracted.
export SLEW_MARGIN = 20

# PARASITICS
export LAYER_PARASITICS_FILE = $(COMMON_FLOW)/parasitics.tcl

# RESERVED TRACKS
# Partitions end on M6. The top reserves M7 as well.
export RESERVED_TRACK_LAYERS = M6

# CLOCK TREE AND ROUTING
# These settings stand in files of their own, outside the inputs of synthesis, so that a change to
# them reruns the flow from the clock tree on.
include $(PART_FLOW)/clock_tree.mk
include $(PART_FLOW)/routing.mk
