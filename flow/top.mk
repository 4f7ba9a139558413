# TOP LEVEL THROUGH PLACEMENT
FLOW_HOME  ?= /opt/orfs/flow
TOP_BUILD  := $(CURDIR)/build/snapbuf
PART_VIEWS ?= $(CURDIR)/build/snapbuf_part/views
TOP_CORES  ?= 3

# The top reads the partition as a port list without parameters, so the
# partition's RTL need not elaborate for the top to synthesize, and the block
# instance carries no parameter into the netlist.
TOP_VERILOG ?= $(CURDIR)/rtl/snapbuf_pkg.sv $(CURDIR)/rtl/snapbuf.sv $(wildcard $(CURDIR)/rtl/top_*.sv) $(CURDIR)/rtl/reset_sync.sv $(CURDIR)/rtl/sync_bit.sv $(TOP_BUILD)/snapbuf_part_ports.sv

TOP_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/snapbuf/config.mk \
  PROJECT_DIR=$(CURDIR) \
  PART_VIEWS=$(PART_VIEWS) \
  TOP_VERILOG="$(TOP_VERILOG)" \
  WORK_HOME=$(TOP_BUILD) \
  RESULTS_DIR=$(TOP_BUILD) \
  LOG_DIR=$(TOP_BUILD)/logs \
  REPORTS_DIR=$(TOP_BUILD)/reports \
  OBJECTS_DIR=$(TOP_BUILD)/objects \
  NUM_CORES=$(TOP_CORES) \
  DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*"

$(TOP_BUILD)/snapbuf_part_ports.sv: rtl/snapbuf_part.sv
	mkdir -p $(TOP_BUILD)
	awk '/^module/ && /#\(/ { print "module snapbuf_part ("; skip = 1; next } \
	  skip && /^\) *\(/ { skip = 0; next } \
	  skip { next } \
	  { print } /^\);/ { print "endmodule"; exit }' $< > $@

top-synth: $(TOP_BUILD)/snapbuf_part_ports.sv
	$(TOP_ORFS) ADDITIONAL_LEFS= ADDITIONAL_LIBS= $(TOP_BUILD)/1_2_yosys.v
	cp $(TOP_BUILD)/1_2_yosys.v $(TOP_BUILD)/1_synth.v

top-views:
	@test -f $(PART_VIEWS)/snapbuf_part.lef || { echo "no partition abstract in $(PART_VIEWS)"; exit 1; }
	@test -f $(PART_VIEWS)/snapbuf_part_slow.lib || { echo "no partition Liberty in $(PART_VIEWS)"; exit 1; }

top-floorplan: top-synth top-views
	$(TOP_ORFS) floorplan

top-place: top-floorplan
	$(TOP_ORFS) place

# The partition's stage check also holds the placed top: constraints as
# written, fixed blocks, legal placement and connected supplies.
top-check: top-place
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/stage_check.tcl CHECK_STAGE=place \
	  RUN_LOG_NAME_STEM=check_place

PYTHON_EXE ?= python3

# Global route of the placed top, for the congestion record
top-congestion: top-image
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/snapbuf/congestion.tcl RUN_LOG_NAME_STEM=congestion
	$(PYTHON_EXE) flow/snapbuf/congestion_map.py $(TOP_BUILD)/reports/top_gcell_usage.txt \
	  $(TOP_BUILD)/3_place.boxes $(TOP_BUILD)/snapbuf_congestion.png

# Layout picture of the placed top
top-image: top-place
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/snapbuf/layout_image.tcl RUN_LOG_NAME_STEM=layout_image
	$(PYTHON_EXE) flow/snapbuf/layout_image.py $(TOP_BUILD)/3_place.boxes $(TOP_BUILD)/snapbuf_place.png

.PHONY: top-synth top-views top-floorplan top-place top-check top-congestion top-image
