PROJECT_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 10

PART_WORK   ?= $(PROJECT_ROOT)/build/snapbuf_part
PART_RESULTS = $(PART_WORK)/results/asap7/snapbuf_part/base
PART_REPORTS = $(PART_WORK)/reports/asap7/snapbuf_part/base
PART_LOGS    = $(PART_WORK)/logs/asap7/snapbuf_part/base

# DFFHQx4 has no scan twin, and the platform overwrites DONT_USE_CELLS unless it is given here.
PART_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

PART_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(PROJECT_ROOT)/flow/snapbuf_part/config.mk \
  PROJECT_ROOT=$(PROJECT_ROOT) WORK_HOME=$(PART_WORK) \
  NUM_CORES=$(NUM_CORES) SKIP_REPORT_METRICS=1 \
  DONT_USE_CELLS='$(PART_DONT_USE)' \
  $(if $(PART_VERILOG_FILES),VERILOG_FILES='$(PART_VERILOG_FILES)')

# Stage checks run in the flow's own environment. A warning while the SDC is read fails them too.
part_check = $(PART_ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/common/stage_check.tcl \
  CHECK_STAGE=$(1) RUN_LOG_NAME_STEM=stage_check_$(1) && \
  ! sed -n '/CHECK sdc begin/,/CHECK sdc end/p' $(PART_LOGS)/stage_check_$(1).log | grep -E 'WARNING|ERROR'

# STAGE INPUTS
# A stage runs again only when the content of its inputs or of the stage before it has changed.
PART_RTL = $(or $(PART_VERILOG_FILES),$(PROJECT_ROOT)/rtl/snapbuf_pkg.sv $(wildcard $(PROJECT_ROOT)/rtl/part_*.sv) \
  $(PROJECT_ROOT)/rtl/snapbuf_part.sv $(PROJECT_ROOT)/rtl/sram_256x64.sv $(PROJECT_ROOT)/rtl/sram_64x28.sv \
  $(PROJECT_ROOT)/rtl/regfile_64x128.sv $(PROJECT_ROOT)/rtl/regfile_128x128.sv \
  $(PROJECT_ROOT)/rtl/reset_sync.sv $(PROJECT_ROOT)/rtl/sync_bit.sv)
# The flow's command line enters each stage's hash, so this file itself is left out, as the top's
# top.mk is, and an edit to another stage's recipe keeps the stages built before it.
PART_SETTINGS = $(PROJECT_ROOT)/flow/snapbuf_part/config.mk \
  $(PROJECT_ROOT)/constraints/snapbuf_part.sdc $(PROJECT_ROOT)/flow/common/parasitics.tcl
PART_SYNTH_INPUTS = $(PART_RTL) $(PART_SETTINGS) $(PROJECT_ROOT)/flow/common/synth.tcl
PART_FLOORPLAN_INPUTS = $(PART_WORK)/synth.hash $(PROJECT_ROOT)/flow/snapbuf_part/pins.tcl \
  $(PROJECT_ROOT)/flow/snapbuf_part/floorplan.tcl $(PROJECT_ROOT)/flow/snapbuf_part/macros.tcl \
  $(PROJECT_ROOT)/flow/snapbuf_part/outline.tcl \
  $(PROJECT_ROOT)/flow/snapbuf_part/pdn.tcl $(PROJECT_ROOT)/flow/snapbuf_part/post_pdn.tcl \
  $(PROJECT_ROOT)/flow/common/scan_swap.tcl \
  $(PROJECT_ROOT)/flow/common/reserved_tracks.tcl
PART_GPLACE_INPUTS = $(PART_WORK)/floorplan.hash $(PROJECT_ROOT)/flow/common/padding.tcl \
  $(PROJECT_ROOT)/flow/snapbuf_part/post_global_place.tcl $(PROJECT_ROOT)/flow/common/supply_connect.tcl
PART_PLACE_INPUTS = $(PART_WORK)/gplace.hash $(PROJECT_ROOT)/flow/snapbuf_part/place_repair.tcl
PART_CTS_INPUTS = $(PART_WORK)/place.hash $(PROJECT_ROOT)/flow/snapbuf_part/clock_tree.mk \
  $(PROJECT_ROOT)/flow/snapbuf_part/pre_cts.tcl $(PROJECT_ROOT)/flow/snapbuf_part/post_cts.tcl \
  $(PROJECT_ROOT)/flow/common/scan_stitch.tcl $(PROJECT_ROOT)/flow/common/padding.tcl \
  $(PROJECT_ROOT)/flow/common/supply_connect.tcl
PART_ROUTE_INPUTS = $(PART_WORK)/cts.hash $(PROJECT_ROOT)/flow/snapbuf_part/routing.mk \
  $(PROJECT_ROOT)/flow/snapbuf_part/pre_global_route.tcl \
  $(PROJECT_ROOT)/flow/snapbuf_part/post_global_route.tcl \
  $(PROJECT_ROOT)/flow/common/supply_connect.tcl \
  $(PROJECT_ROOT)/flow/common/padding.tcl
PART_ECO_INPUTS = $(PART_WORK)/route.hash $(PROJECT_ROOT)/flow/snapbuf_part/eco.tcl \
  $(PROJECT_ROOT)/flow/common/eco.tcl
PART_SWAP_INPUTS = $(PART_WORK)/eco.hash $(PROJECT_ROOT)/flow/snapbuf_part/vt_swap.tcl
# The final stage finishes the VT swap's database. PART_FINAL_FROM=eco finishes the ECO round's and
# PART_FINAL_FROM=route the route's.
PART_FINAL_FROM ?= swap
PART_FINAL_SOURCE = $(PART_WORK)/snapbuf_part.$(if $(filter route,$(PART_FINAL_FROM)),routed,$(PART_FINAL_FROM)).odb
PART_FINAL_INPUTS = $(PART_WORK)/$(PART_FINAL_FROM).hash

# $(1) stage, $(2) inputs, $(3) result that must exist, $(4) commands that run the stage. The checks
# after each stage run every time. The checkout, the work folder and the thread count are left out of
# the hash, so that a stage built in another folder or on fewer threads is kept.
define part_stage
	@mkdir -p $(PART_WORK)
	@hash=$$( (echo "$(subst ',,$(subst $(PROJECT_ROOT),,$(subst WORK_HOME=$(PART_WORK),,$(subst NUM_CORES=$(NUM_CORES),,$(PART_ORFS)))))"; cat $(2)) | sha256sum | cut -c1-16); \
	if [ -f $(PART_WORK)/$(1).hash ] && [ "$$(cat $(PART_WORK)/$(1).hash)" = "$$hash" ] && [ -f $(3) ]; then \
	  echo "part-$(1): inputs unchanged, $(notdir $(3)) reused"; \
	else \
	  rm -f $(PART_WORK)/$(1).hash && \
	  $(4) && \
	  echo $$hash > $(PART_WORK)/$(1).hash; \
	fi
endef

.PHONY: part-synth part-floorplan part-gplace part-place part-cts part-route part-eco part-swap part-final

part-synth:
	$(call part_stage,synth,$(PART_SYNTH_INPUTS),$(PART_RESULTS)/1_synth.odb,\
	  $(PART_ORFS) clean_synth && $(PART_ORFS) synth && \
	  cp $(PART_RESULTS)/1_2_yosys.v $(PART_WORK)/snapbuf_part.synth.v)
	$(call part_check,synth)

part-floorplan: part-synth
	$(call part_stage,floorplan,$(PART_FLOORPLAN_INPUTS),$(PART_RESULTS)/2_floorplan.odb,\
	  $(PART_ORFS) do-floorplan && \
	  cp $(PART_RESULTS)/2_floorplan.odb $(PART_WORK)/snapbuf_part.floorplan.odb)
	$(call part_check,floorplan)

# Global placement is where CI stops.
part-gplace: part-floorplan
	$(call part_stage,gplace,$(PART_GPLACE_INPUTS),$(PART_RESULTS)/3_3_place_gp.odb,\
	  $(PART_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp && \
	  cp $(PART_RESULTS)/3_3_place_gp.odb $(PART_WORK)/snapbuf_part.gplace.odb)
	$(call part_check,gplace)
	$(MAKE) --no-print-directory -f $(PROJECT_ROOT)/flow/flow.mk part-check-floorplan \
	  CHECK_DESIGN=$(PART_WORK)/snapbuf_part.gplace.odb CHECK_STAGE=gplace

# Detailed placement sources the platform's RC file again. The log must show that the M5 clock
# estimate came back after it.
part-place: part-gplace
	$(call part_stage,place,$(PART_PLACE_INPUTS),$(PART_RESULTS)/3_place.odb,\
	  $(PART_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc && \
	  cp $(PART_RESULTS)/3_place.odb $(PART_WORK)/snapbuf_part.placed.odb)
	grep -q FLW-0905 $(PART_LOGS)/3_5_place_dp.log
	$(call part_check,place)
	$(MAKE) --no-print-directory -f $(PROJECT_ROOT)/flow/flow.mk part-check-floorplan

# The tree step writes 4_cts.sdc, with the port delays referred to the built tree.
part-cts: part-place
	$(call part_stage,cts,$(PART_CTS_INPUTS),$(PART_RESULTS)/4_cts.odb,\
	  $(PART_ORFS) do-cts && \
	  cp $(PART_RESULTS)/4_cts.odb $(PART_WORK)/snapbuf_part.cts.odb)
	$(call part_check,cts)

# Global routing stops the stage on overflow, ahead of detailed routing.
part-route: part-cts
	$(call part_stage,route,$(PART_ROUTE_INPUTS),$(PART_RESULTS)/5_route.odb,\
	  $(PART_ORFS) do-5_1_grt && \
	  $(PART_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc && \
	  cp $(PART_RESULTS)/5_route.odb $(PART_WORK)/snapbuf_part.routed.odb)
	$(call part_check,route)

# The ECO round repairs on the routed layout's extracted parasitics and routes again only the nets
# that it changed. It starts from the route stage's own copy, so that a rerun does not repair its
# own result, and writes 5_route.odb, which the final stage replaces with the database it finishes.
# A round whose detailed route failed in its process (FLW-0999, flow/common/eco.tcl) runs again from
# its global route's database in a new process, at most PART_ECO_RESUMES times.
PART_ECO_RESUMES ?= 3
part-eco: part-route
	$(call part_stage,eco,$(PART_ECO_INPUTS),$(PART_WORK)/snapbuf_part.eco.odb,\
	  ( $(PART_ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/snapbuf_part/eco.tcl RUN_LOG_NAME_STEM=5_4_eco \
	      ECO_INPUT=$(PART_WORK)/snapbuf_part.routed.odb || \
	    { log=5_4_eco; for resume in $$(seq $(PART_ECO_RESUMES)); do \
	        grep -q "FLW-0999" $(PART_LOGS)/$$log.log || exit 1; \
	        log=5_4_eco_resume$$resume; \
	        $(PART_ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/snapbuf_part/eco.tcl RUN_LOG_NAME_STEM=$$log \
	          ECO_RESUME_ROUTE=1 ECO_INPUT=$(PART_WORK)/snapbuf_part.routed.odb && exit 0; \
	      done; exit 1; } ) && \
	  cp $(PART_RESULTS)/5_route.odb $(PART_WORK)/snapbuf_part.eco.odb)
	$(call part_check,eco)

# The VT swap mends the last setup misses on the ECO round's wires and extraction.
part-swap: part-eco
	$(call part_stage,swap,$(PART_SWAP_INPUTS),$(PART_WORK)/snapbuf_part.swap.odb,\
	  $(PART_ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/snapbuf_part/vt_swap.tcl RUN_LOG_NAME_STEM=5_6_vt_swap \
	    SWAP_INPUT=$(PART_WORK)/snapbuf_part.eco.odb SWAP_SPEF=$(PART_RESULTS)/5_4_eco_after.spef \
	    SWAP_OUTPUT=$(PART_WORK)/snapbuf_part.swap.odb)

part-final: part-$(PART_FINAL_FROM)
	$(call part_stage,final,$(PART_FINAL_INPUTS),$(PART_RESULTS)/6_final.gds,\
	  cp $(PART_FINAL_SOURCE) $(PART_RESULTS)/5_route.odb && \
	  $(PART_ORFS) do-finish && $(PART_ORFS) do-gds && \
	  cp $(PART_RESULTS)/6_final.odb $(PART_WORK)/snapbuf_part.final.odb && \
	  cp $(PART_RESULTS)/6_final.gds $(PART_WORK)/snapbuf_part.final.gds)

# The placed partition against the floorplan and scan targets. CHECK_DESIGN names another database,
# CHECK_STAGE=gplace one that is globally placed, and CHECK_LOG the log's name.
CHECK_DESIGN ?= $(PART_RESULTS)/3_place.odb
CHECK_STAGE ?= place
CHECK_LOG ?= check_floorplan_$(CHECK_STAGE)
.PHONY: part-check-floorplan
part-check-floorplan:
	$(PART_ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=$(CHECK_LOG) \
	  CHECK_DESIGN=$(CHECK_DESIGN) CHECK_STAGE=$(CHECK_STAGE)

# Picture of the placed partition for the run records
PART_IMAGE ?= $(PROJECT_ROOT)/runs/snapbuf_part_placed.png
.PHONY: part-image
part-image:
	printf 'read_db %s\nwrite_def %s\n' $(PART_RESULTS)/3_place.odb $(PART_WORK)/snapbuf_part.placed.def \
	  > $(PART_WORK)/image.tcl
	openroad -exit -no_init $(PART_WORK)/image.tcl > $(PART_WORK)/image.log
	IMAGE_DEF=$(PART_WORK)/snapbuf_part.placed.def IMAGE_FILE=$(PART_IMAGE) FLOW_HOME=$(FLOW_HOME) \
	  IMAGE_MACROS="fakeram_256x64 fakeregfile_64x64 fakeregfile_128x64 fakeram7_64x28" \
	  $(or $(PYTHON_EXE),python3) $(PROJECT_ROOT)/flow/common/layout_image.py

# PARTITION VIEWS
# LEF abstract and a Liberty model for each corner, from the routed partition
PART_VIEWS_DIR = $(PART_WORK)/views
.PHONY: part-abstract
part-abstract: part-final
	mkdir -p $(PART_VIEWS_DIR)
	for corner in slow typical fast; do \
	  $(PART_ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/snapbuf_part/abstract.tcl RUN_LOG_NAME_STEM=abstract_$$corner \
	    VIEW_CORNER=$$corner VIEW_DESIGN=$(PART_WORK)/snapbuf_part.final.odb VIEW_DIR=$(PART_VIEWS_DIR) \
	    > /dev/null && \
	  test -s $(PART_VIEWS_DIR)/snapbuf_part_$$corner.lib || exit 1; \
	  test -s $(PART_VIEWS_DIR)/snapbuf_part_$${corner}_mean_arrival.txt || exit 1; \
	done
	test -s $(PART_VIEWS_DIR)/snapbuf_part.lef
