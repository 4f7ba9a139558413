# TOP LEVEL
FLOW_HOME  ?= /opt/orfs/flow
TOP_BUILD  ?= $(CURDIR)/build/snapbuf
PART_VIEWS ?= $(CURDIR)/build/snapbuf_part/views
TOP_CORES  ?= 4

# The partition's GDS joins the top's once the partition is routed. Until then
# the top's GDS holds an empty partition cell.
PART_GDS ?= $(CURDIR)/build/snapbuf_part/snapbuf_part.final.gds

# The top reads the partition as a port list without parameters, so the
# partition's RTL need not elaborate for the top to synthesize, and the block
# instance carries no parameter into the netlist.
TOP_VERILOG ?= $(CURDIR)/rtl/snapbuf_pkg.sv $(CURDIR)/rtl/snapbuf.sv $(wildcard $(CURDIR)/rtl/top_*.sv) $(CURDIR)/rtl/reset_sync.sv $(CURDIR)/rtl/sync_bit.sv $(TOP_BUILD)/snapbuf_part_ports.sv

# ROUTING ABSTRACT
# The global router takes the layer above a hardened block's topmost full-area
# obstruction as blocked too, so the abstract's M6 obstruction left no M7 over
# any partition for the buses that cross it. The top reads a copy of the
# abstract without its M6 obstruction, and reserved_tracks.tcl puts an M6
# routing blockage over each partition in its place.
PART_LEF = $(TOP_BUILD)/snapbuf_part.lef

TOP_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/snapbuf/config.mk \
  PROJECT_DIR=$(CURDIR) \
  PART_VIEWS=$(PART_VIEWS) \
  PART_LEF=$(PART_LEF) \
  TOP_VERILOG="$(TOP_VERILOG)" \
  WORK_HOME=$(TOP_BUILD) \
  RESULTS_DIR=$(TOP_BUILD) \
  LOG_DIR=$(TOP_BUILD)/logs \
  REPORTS_DIR=$(TOP_BUILD)/reports \
  OBJECTS_DIR=$(TOP_BUILD)/objects \
  NUM_CORES=$(TOP_CORES) \
  SKIP_REPORT_METRICS=1 \
  DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*"

$(TOP_BUILD)/snapbuf_part_ports.sv: rtl/snapbuf_part.sv
	mkdir -p $(TOP_BUILD)
	awk '/^module/ && /#\(/ { print "module snapbuf_part ("; skip = 1; next } \
	  skip && /^\) *\(/ { skip = 0; next } \
	  skip { next } \
	  { print } /^\);/ { print "endmodule"; exit }' $< > $@

# STAGE INPUTS
# A stage runs again only when the content of its inputs or of the stage before
# it has changed. The partition views count from the floorplan on.
TOP_SETTINGS = flow/snapbuf/config.mk constraints/snapbuf.sdc flow/common/parasitics.tcl
TOP_SYNTH_INPUTS = $(TOP_VERILOG) $(TOP_SETTINGS) flow/common/synth.tcl
TOP_FLOORPLAN_INPUTS = $(TOP_BUILD)/stages/synth.hash $(PART_LEF) \
  $(PART_VIEWS)/snapbuf_part_slow.lib $(PART_VIEWS)/snapbuf_part_fast.lib \
  $(PART_VIEWS)/snapbuf_part_slow_mean_arrival.txt $(PART_VIEWS)/snapbuf_part_fast_mean_arrival.txt \
  flow/snapbuf/outline.tcl flow/snapbuf/partitions.tcl flow/snapbuf/pins.tcl flow/snapbuf/pdn.tcl \
  flow/snapbuf/bumps.tcl flow/snapbuf/supply_stacks.tcl flow/snapbuf/reserved_tracks.tcl flow/common/scan_swap.tcl
TOP_PLACE_INPUTS = $(TOP_BUILD)/stages/floorplan.hash flow/common/padding.tcl \
  flow/snapbuf/post_global_place.tcl flow/snapbuf/scan_chains.tcl flow/common/supply_connect.tcl \
  flow/snapbuf/post_place.tcl flow/snapbuf/crossing_repeaters.tcl
TOP_CTS_INPUTS = $(TOP_BUILD)/stages/place.hash flow/snapbuf/clock_tree.mk flow/snapbuf/pre_cts.tcl flow/snapbuf/post_cts.tcl \
  flow/snapbuf/clock_wire_rc.tcl flow/snapbuf/clock_trunk.tcl flow/snapbuf/clock_balance.tcl flow/snapbuf/clock_leaves.tcl \
  flow/snapbuf/clock_report.tcl flow/snapbuf/crossing_repeaters.tcl
TOP_ROUTE_INPUTS = $(TOP_BUILD)/stages/cts.hash flow/snapbuf/routing.mk flow/snapbuf/pre_global_route.tcl \
  flow/snapbuf/post_global_route.tcl flow/snapbuf/gcell_usage.tcl
TOP_ECO_INPUTS = $(TOP_BUILD)/stages/route.hash flow/snapbuf/eco.tcl flow/common/eco.tcl \
  flow/snapbuf/clock_wire_rc.tcl flow/common/parasitics.tcl flow/common/padding.tcl flow/common/supply_connect.tcl
TOP_MEND_INPUTS = $(TOP_BUILD)/stages/eco.hash flow/snapbuf/mend.tcl flow/common/padding.tcl
# The final stage finishes the mended database. TOP_FINAL_FROM=eco or route finishes that stage's.
TOP_FINAL_FROM ?= mend
TOP_FINAL_SOURCE = $(TOP_BUILD)/snapbuf.$(if $(filter route,$(TOP_FINAL_FROM)),routed,$(TOP_FINAL_FROM)).odb
TOP_FINAL_INPUTS = $(TOP_BUILD)/stages/$(TOP_FINAL_FROM).hash flow/snapbuf/supply_rc.tcl $(wildcard $(PART_GDS))

# $(1) stage, $(2) inputs, $(3) result that must exist, $(4) commands that run the stage. The
# folder of the views, the thread count, the build folder and the checkout's path are left out of
# the hash, so that new views in another folder rerun only the stages that read them, a stage
# finished on fewer threads is kept, and a copied build folder reuses its stages in any worktree.
define top_stage
	@mkdir -p $(TOP_BUILD)/stages
	@hash=$$( (echo "$(subst ",,$(subst $(CURDIR),,$(subst $(TOP_BUILD),,$(subst NUM_CORES=$(TOP_CORES),,$(subst $(PART_VIEWS),,$(TOP_ORFS))))))"; cat $(2)) | sha256sum | cut -c1-16); \
	if [ -f $(TOP_BUILD)/stages/$(1).hash ] && [ "$$(cat $(TOP_BUILD)/stages/$(1).hash)" = "$$hash" ] && [ -f $(3) ]; then \
	  echo "top-$(1): inputs unchanged, $(notdir $(3)) reused"; \
	else \
	  rm -f $(TOP_BUILD)/stages/$(1).hash && \
	  $(4) && \
	  echo $$hash > $(TOP_BUILD)/stages/$(1).hash; \
	fi
endef

.PHONY: top-views top-synth top-floorplan top-place top-cts top-grt top-route top-eco top-mend top-final

top-views:
	@test -f $(PART_VIEWS)/snapbuf_part.lef || { echo "no partition abstract in $(PART_VIEWS)"; exit 1; }
	@test -f $(PART_VIEWS)/snapbuf_part_slow.lib || { echo "no partition Liberty in $(PART_VIEWS)"; exit 1; }
	@test -f $(PART_VIEWS)/snapbuf_part_fast.lib || { echo "no partition Liberty in $(PART_VIEWS)"; exit 1; }
	@mkdir -p $(TOP_BUILD)
	@awk '/^  OBS/ { obs = 1 } obs && /^    LAYER/ { skip = ($$2 == "M6") } \
	  obs && /^  END/ { obs = 0; skip = 0 } !skip { print }' $(PART_VIEWS)/snapbuf_part.lef > $(PART_LEF).new
	@awk '/^  OBS/ { obs = 1 } obs && /^    LAYER M[1-5] ;/ { layers++ } obs && /^    LAYER M[6-9] ;/ { above++ } \
	  END { exit !(layers == 5 && above == 0) }' $(PART_LEF).new || \
	  { echo "routing abstract: expected obstructions on M1 to M5 alone"; exit 1; }
	@cmp -s $(PART_LEF).new $(PART_LEF) && rm $(PART_LEF).new || mv $(PART_LEF).new $(PART_LEF)

# Synthesis reads no partition view.
top-synth: $(TOP_BUILD)/snapbuf_part_ports.sv
	$(call top_stage,synth,$(TOP_SYNTH_INPUTS),$(TOP_BUILD)/1_synth.v,\
	  $(TOP_ORFS) clean_synth && \
	  $(TOP_ORFS) ADDITIONAL_LEFS= ADDITIONAL_LIBS= do-yosys-canonicalize do-yosys && \
	  cp $(TOP_BUILD)/1_2_yosys.v $(TOP_BUILD)/1_synth.v)

top-floorplan: top-synth top-views
	$(call top_stage,floorplan,$(TOP_FLOORPLAN_INPUTS),$(TOP_BUILD)/2_floorplan.odb,\
	  $(TOP_ORFS) do-1_synth do-floorplan)

top-place: top-floorplan
	$(call top_stage,place,$(TOP_PLACE_INPUTS),$(TOP_BUILD)/3_place.odb,\
	  $(TOP_ORFS) do-place)

# The tree step writes 4_cts.sdc, with the port delays referred to the built tree.
top-cts: top-place
	$(call top_stage,cts,$(TOP_CTS_INPUTS),$(TOP_BUILD)/4_cts.odb,\
	  $(TOP_ORFS) do-cts && \
	  cp $(TOP_BUILD)/4_cts.odb $(TOP_BUILD)/snapbuf.cts.odb)

# Global routing alone, for congestion trials without the detailed route
top-grt: top-cts
	$(call top_stage,grt,$(TOP_ROUTE_INPUTS),$(TOP_BUILD)/5_1_grt.odb,\
	  $(TOP_ORFS) do-5_1_grt)

# Global routing and detailed routing run as separate steps.
top-route: top-cts
	$(call top_stage,route,$(TOP_ROUTE_INPUTS),$(TOP_BUILD)/5_route.odb,\
	  $(TOP_ORFS) do-5_1_grt && \
	  $(TOP_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc && \
	  cp $(TOP_BUILD)/5_route.odb $(TOP_BUILD)/snapbuf.routed.odb)

# The ECO round repairs on the routed layout's extracted parasitics and routes again only the nets
# that it changed. It starts from the route stage's copy and writes 5_route.odb. A round stopped
# before its detailed route (ECO_STOP_AFTER_GLOBAL_ROUTE) leaves the route's database there, so the
# stage fails then instead of keeping it as the round's.
# A round that moves a clock leaf driver or buffers a far clock sink times hold on that leaf's old
# parasitics. On the fifth route the moved leaf's flops then launched 31.3 ps earlier at FF than the
# round had seen, and hold fell to -27.9 ps. A second round on the first one's database mends that.
# A round whose detailed route failed in its process (FLW-0999, eco.tcl) runs again from its global
# route's database in a new process (ECO_RESUME_ROUTE), at most ECO_RESUMES times.
ECO_RESUMES ?= 2
top-eco: top-route
	$(call top_stage,eco,$(TOP_ECO_INPUTS),$(TOP_BUILD)/snapbuf.eco.odb,\
	  ( $(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/snapbuf/eco.tcl RUN_LOG_NAME_STEM=5_4_eco \
	      ECO_INPUT=$(TOP_BUILD)/snapbuf.routed.odb || \
	    { log=5_4_eco; for resume in $$(seq $(ECO_RESUMES)); do \
	        grep -q "FLW-0999" $(TOP_BUILD)/logs/$$log.log || exit 1; \
	        log=5_4_eco_resume$$resume; \
	        $(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/snapbuf/eco.tcl RUN_LOG_NAME_STEM=$$log \
	          ECO_RESUME_ROUTE=1 ECO_INPUT=$(TOP_BUILD)/snapbuf.routed.odb && exit 0; \
	      done; exit 1; } ) && \
	  test -z "$(ECO_STOP_AFTER_GLOBAL_ROUTE)" && \
	  cp $(TOP_BUILD)/5_route.odb $(TOP_BUILD)/snapbuf.eco.odb && \
	  if grep -qE "FLW-098[12].* [1-9][0-9]* (clock leaf drivers moved|far clock sinks)" $(TOP_BUILD)/logs/5_4_eco.log; then \
	    cp $(TOP_BUILD)/snapbuf.eco.odb $(TOP_BUILD)/snapbuf.eco_first.odb && \
	    $(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/snapbuf/eco.tcl RUN_LOG_NAME_STEM=5_5_eco_second \
	      ECO_INPUT=$(TOP_BUILD)/snapbuf.eco_first.odb && \
	    cp $(TOP_BUILD)/5_route.odb $(TOP_BUILD)/snapbuf.eco.odb; \
	  fi)

# The mend changes named cells of the ECO round's database and routes again only the nets of those
# that changed outline. The finish keeps the ECO round's 5_route.sdc.
top-mend: top-eco
	$(call top_stage,mend,$(TOP_MEND_INPUTS),$(TOP_BUILD)/snapbuf.mend.odb,\
	  $(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/snapbuf/mend.tcl RUN_LOG_NAME_STEM=5_5_mend \
	    MEND_INPUT=$(TOP_BUILD)/snapbuf.eco.odb && \
	  cp $(TOP_BUILD)/5_route.odb $(TOP_BUILD)/snapbuf.mend.odb)

# The finish reads 5_route.odb, which an ECO round overwrites, so the chosen database is put there.
top-final: top-$(TOP_FINAL_FROM)
	$(call top_stage,final,$(TOP_FINAL_INPUTS),$(TOP_BUILD)/6_final.gds,\
	  cp $(TOP_FINAL_SOURCE) $(TOP_BUILD)/5_route.odb && \
	  $(TOP_ORFS) do-finish && $(TOP_ORFS) PART_GDS=$(wildcard $(PART_GDS)) do-gds && \
	  cp $(TOP_BUILD)/6_final.odb $(TOP_BUILD)/snapbuf.final.odb && \
	  cp $(TOP_BUILD)/6_final.gds $(TOP_BUILD)/snapbuf.final.gds)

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

.PHONY: top-check top-congestion top-image

# Routed layout and congestion pictures for the run records
top-pictures: top-final
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/snapbuf/layout_image.tcl RUN_LOG_NAME_STEM=layout_image
	$(PYTHON_EXE) flow/snapbuf/congestion_map.py $(TOP_BUILD)/reports/top_gcell_usage.txt \
	  $(TOP_BUILD)/3_place.boxes $(TOP_BUILD)/snapbuf_routed_congestion.png
	$(PYTHON_EXE) flow/snapbuf/routed_image.py $(TOP_BUILD)/snapbuf.final.gds \
	  $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp $(TOP_BUILD)/snapbuf_routed.png

# Bump feed points for power.sources of the sign-off configuration
top-sources: top-final
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/snapbuf/bump_sources.tcl RUN_LOG_NAME_STEM=bump_sources \
	  SOURCES_DESIGN=$(TOP_BUILD)/snapbuf.final.odb SOURCES_FILE=$(TOP_BUILD)/bump_sources.toml

# Small overview of the routed top for the README: partitions, their macros,
# the top's units and the clock trunk's wire
OVERVIEW_PART_DB ?= $(CURDIR)/build/snapbuf_part/snapbuf_part.final.odb
top-overview: top-final
	OVERVIEW_PART_DB=$(OVERVIEW_PART_DB) OVERVIEW_TOP_DB=$(TOP_BUILD)/snapbuf.final.odb \
	  OVERVIEW_BOXES=$(TOP_BUILD)/overview.boxes openroad -exit -no_init flow/snapbuf/overview_image.tcl
	$(PYTHON_EXE) flow/snapbuf/overview_image.py $(TOP_BUILD)/overview.boxes $(TOP_BUILD)/snapbuf_overview.png

.PHONY: top-pictures top-sources top-overview
