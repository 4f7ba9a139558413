PROJECT_ROOT ?= $(CURDIR)
FLOW_HOME ?= /opt/orfs/flow
SIGNOFF_JOBS ?= 4
NUM_CORES ?= 8

PART_WORK ?= $(PROJECT_ROOT)/build/snapbuf_part
TOP_BUILD ?= $(PROJECT_ROOT)/build/snapbuf
PART_SIGNOFF = $(PROJECT_ROOT)/build/signoff/snapbuf_part
TOP_SIGNOFF  = $(PROJECT_ROOT)/build/signoff/snapbuf
OWN_CHECKS   = $(PROJECT_ROOT)/build/own_checks
HANDOFF      = $(PROJECT_ROOT)/build/handoff

PART_FINAL_ODB = $(PART_WORK)/snapbuf_part.final.odb
PART_FINAL_GDS = $(PART_WORK)/snapbuf_part.final.gds
PART_VIEWS_OUT = $(PART_WORK)/views
PART_CHAINS    = $(PART_WORK)/results/asap7/snapbuf_part/base/scan_chains.txt
TOP_FINAL_ODB  = $(TOP_BUILD)/snapbuf.final.odb
TOP_FINAL_GDS  = $(TOP_BUILD)/snapbuf.final.gds
TOP_CHAINS     = $(TOP_BUILD)/scan_chains.txt

# Liberty lists of the kit for every Vt, with the macros' views, as the partition's flow sets them
orfs_print = $$(make --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(PROJECT_ROOT)/flow/snapbuf_part/config.mk \
  PROJECT_ROOT=$(PROJECT_ROOT) WORK_HOME=$(OWN_CHECKS)/orfs print-$(1) | sed -n 's/^$(1): //p')

# One step: its output goes to OWN_CHECKS/NAME.log and its verdict to NAME.result, and a failure
# stops nothing, so that every step runs.
define step
	@start=$$(date +%s); \
	if ( $(2) ) > $(OWN_CHECKS)/$(1).log 2>&1; then result=pass; else result=fail; fi; \
	echo "$$result $$(( $$(date +%s) - start )) s" > $(OWN_CHECKS)/$(1).result; \
	echo "$(1): $$(cat $(OWN_CHECKS)/$(1).result)"
endef

.PHONY: signoff signoff-builds signoff-runs signoff-scripts signoff-verdict handoff handoff-views handoff-check \
  handoff-check-faults

# FULL SIGN-OFF
# Every level to GDS, the signoff command at each level, then the project's own checks. The verdict
# comes last, from every step's result.
signoff:
	rm -rf $(OWN_CHECKS)
	mkdir -p $(OWN_CHECKS)
	$(MAKE) --no-print-directory signoff-builds
	$(MAKE) --no-print-directory signoff-runs
	$(MAKE) --no-print-directory signoff-scripts
	$(MAKE) --no-print-directory signoff-verdict

# LEVELS TO GDS
signoff-builds:
	$(call step,part-final,$(MAKE) --no-print-directory part-final NUM_CORES=$(NUM_CORES))
	$(call step,part-abstract,$(MAKE) --no-print-directory part-abstract NUM_CORES=$(NUM_CORES))
	$(call step,top-final,$(MAKE) --no-print-directory top-final TOP_CORES=$(NUM_CORES))

# SIGNOFF COMMAND
# Only SIGNOFF PASS signs a level off. OPEN exits 0, so the verdict line is read.
signoff-runs:
	$(call step,signoff-part,signoff run signoff/snapbuf_part.toml -j $(SIGNOFF_JOBS); \
	  tail -1 $(OWN_CHECKS)/signoff-part.log | grep -q '^SIGNOFF PASS')
	$(call step,signoff-top,signoff run signoff/snapbuf.toml -j $(SIGNOFF_JOBS); \
	  tail -1 $(OWN_CHECKS)/signoff-top.log | grep -q '^SIGNOFF PASS')

# OWN CHECKS
signoff-scripts:
	$(call step,flat-timing,bash scripts/flat_timing.sh $(TOP_SIGNOFF) $(PART_SIGNOFF) $(OWN_CHECKS)/flat_timing)
	$(call step,clock-targets,grep '^CLOCK' $(OWN_CHECKS)/flat_timing/func.SS.log && \
	  grep -q '^CLOCK TARGETS PASS' $(OWN_CHECKS)/flat_timing/func.SS.log)
	$(call step,design-targets-part-floorplan,TARGET_LEVEL=part TARGET_STAGE=floorplan \
	  TARGET_DESIGN=$(PART_WORK)/snapbuf_part.floorplan.odb openroad -exit -no_init -threads 1 scripts/design_targets.tcl)
	$(call step,design-targets-part,TARGET_LEVEL=part TARGET_STAGE=final \
	  TARGET_DESIGN=$(PART_FINAL_ODB) openroad -exit -no_init -threads 1 scripts/design_targets.tcl)
	$(call step,design-targets-top,TARGET_LEVEL=top TARGET_STAGE=final \
	  TARGET_DESIGN=$(TOP_FINAL_ODB) openroad -exit -no_init -threads 1 scripts/design_targets.tcl)
	$(call step,latency-bench,bash tests/latency/run.sh)
	$(call step,latency-targets,bash scripts/latency_targets.sh build/latency/run.log $(TOP_SIGNOFF)/bench)
	$(call step,ir-split,python3 scripts/ir_split.py $(PART_SIGNOFF)/report.json $(TOP_SIGNOFF)/report.json)
	$(call step,rule-report-part,RULE_LEVEL=part RULE_DESIGN=$(PART_FINAL_ODB) \
	  openroad -exit -no_init -threads 1 scripts/rule_report.tcl)
	$(call step,rule-report-top,RULE_LEVEL=top RULE_DESIGN=$(TOP_FINAL_ODB) \
	  openroad -exit -no_init -threads 1 scripts/rule_report.tcl)
	$(call step,scan-enable-part,SCAN_ENABLE_LEVEL=part SCAN_ENABLE_DESIGN=$(PART_FINAL_ODB) \
	  SCAN_ENABLE_LIBS="$(call orfs_print,SLOW_LIB_FILES)" SCAN_ENABLE_SPEF=$(PART_SIGNOFF)/parasitics/SS.spef \
	  openroad -exit -no_init -threads 1 scripts/scan_enable_arrival.tcl)
	$(call step,scan-enable-top,SCAN_ENABLE_LEVEL=top SCAN_ENABLE_DESIGN=$(TOP_FINAL_ODB) \
	  SCAN_ENABLE_LIBS="$(call orfs_print,SLOW_LIB_FILES) $(PART_VIEWS_OUT)/snapbuf_part_slow.lib" \
	  SCAN_ENABLE_SPEF=$(TOP_SIGNOFF)/parasitics/SS.spef PART_VIEWS=$(PART_VIEWS_OUT) \
	  openroad -exit -no_init -threads 1 scripts/scan_enable_arrival.tcl)
	$(call step,scan-shift-part,bash scripts/scan_shift_sim.sh $(PART_SIGNOFF)/layout/final.v $(PART_CHAINS) \
	  snapbuf_part $(OWN_CHECKS)/scan_shift_part)
	$(call step,scan-shift-top,$(MAKE) --no-print-directory -s $(OWN_CHECKS)/scan_top/chains.txt && \
	  bash scripts/scan_shift_sim.sh $(OWN_CHECKS)/scan_top/netlist.v $(OWN_CHECKS)/scan_top/chains.txt \
	  snapbuf $(OWN_CHECKS)/scan_shift_top)
	$(call step,four-state-netlist,$(MAKE) --no-print-directory -s $(OWN_CHECKS)/four_state_netlist/snapbuf.sv && \
	  bash scripts/four_state_sim.sh $(OWN_CHECKS)/four_state_netlist $(OWN_CHECKS)/four_state)

# Both levels' final netlists as one, and the chain order of the whole chip. Chain k of u_part<p>
# is chain 8p+k at the top, and the top's own chains follow from 64.
$(OWN_CHECKS)/scan_top/chains.txt: $(PART_CHAINS) $(TOP_CHAINS)
	mkdir -p $(dir $@)
	cat $(PART_SIGNOFF)/layout/final.v $(TOP_SIGNOFF)/layout/final.v > $(dir $@)netlist.v
	for partition in 0 1 2 3 4 5 6 7; do \
	  awk -v p=$$partition '!/^#/ && NF >= 4 {$$1 = $$1 + 8 * p; $$4 = "u_part" p "/" $$4; print}' $(PART_CHAINS); \
	done > $@
	awk '!/^#/ && NF >= 4' $(TOP_CHAINS) >> $@

# The four-state bench on the final netlists: the package, both netlists and the cell models, each
# Vt read as its RVT twin as in the scan shift simulation.
$(OWN_CHECKS)/four_state_netlist/snapbuf.sv: $(PART_SIGNOFF)/layout/final.v $(TOP_SIGNOFF)/layout/final.v
	mkdir -p $(dir $@)
	cp rtl/snapbuf_pkg.sv $(dir $@)
	cat $^ | sed -E 's/_ASAP7_75t_(SL|L|R)\b/_ASAP7_75t_R/g' > $@
	for model in $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v $(FLOW_HOME)/platforms/asap7/verilog/stdcell/empty.v; do \
	  sed -E 's/^(\s*)buf \((QN?), /\1buf #0.01 (\2, /' $$model > $(dir $@)cells_$$(basename $$model .v).sv; \
	done

# VERDICT
# Every step below must have run and passed.
SIGNOFF_STEPS = part-final part-abstract top-final signoff-part signoff-top flat-timing clock-targets \
  design-targets-part-floorplan design-targets-part design-targets-top latency-bench latency-targets \
  ir-split rule-report-part rule-report-top scan-enable-part scan-enable-top scan-shift-part scan-shift-top \
  four-state-netlist

signoff-verdict:
	@failed=0; \
	for name in $(SIGNOFF_STEPS); do \
	  result=$(OWN_CHECKS)/$$name.result; \
	  if [ ! -f $$result ]; then printf '%-32s did not run\n' $$name; failed=1; continue; fi; \
	  verdict=$$(grep -E '^(SIGNOFF|FLAT TIMING|CLOCK TARGETS|DESIGN TARGETS|LATENCY TARGETS|IR SPLIT|RULE|SCAN ENABLE|SCAN|FOUR STATE|LATENCY) (PASS|FAIL|OPEN|PARTIAL|ERROR)' $(OWN_CHECKS)/$$name.log | tail -1); \
	  [ -n "$$verdict" ] || verdict=$$(tail -1 $(OWN_CHECKS)/$$name.log | cut -c1-80); \
	  printf '%-32s %-14s %s\n' "$$name" "$$(cat $$result)" "$$verdict"; \
	  grep -q '^pass' $$result || failed=1; \
	done; \
	if [ $$failed -eq 1 ]; then echo "MAKE SIGNOFF FAIL, logs in $(OWN_CHECKS)"; exit 1; fi; \
	echo "MAKE SIGNOFF PASS"

# HAND-OFF VIEWS
# GDS, LEF, Liberty at three corners, netlist, SPEF and an SDC for each mode of each level. The
# netlists and SPEF are signoff's own, so a level is handed off only after its signoff run.
# write_abstract_lef obstructs every layer over the whole top, so the reserved M6 and M7 tracks are
# cut out of the top's abstract for chip routing. The SDC files are written from the level's
# constraints on its final database, with every port budget as a number, since the constraints
# source the sign-off tool's own script.
handoff_sdc = HANDOFF_LEVEL=$(1) HANDOFF_MODE=$(2) HANDOFF_SLOW_LIBS="$(3)" HANDOFF_FAST_LIBS="$(4)" HANDOFF_DESIGN=$(5) \
  HANDOFF_SLOW_SPEF=$(6)/parasitics/SS.spef HANDOFF_FAST_SPEF=$(6)/parasitics/FF.spef \
  HANDOFF_SDC=constraints/$(1).sdc HANDOFF_OUT=$(HANDOFF)/$(1)/$(1)_$(2).sdc \
  openroad -exit -no_init -threads 1 scripts/handoff_sdc.tcl > $(HANDOFF)/$(1)/sdc_$(2).log 2>&1; \
  grep '^HANDOFF SDC' $(HANDOFF)/$(1)/sdc_$(2).log; grep -q '^HANDOFF SDC .* PASS' $(HANDOFF)/$(1)/sdc_$(2).log

handoff:
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/snapbuf_part $(HANDOFF)/snapbuf
	cp $(PART_FINAL_GDS) $(HANDOFF)/snapbuf_part/snapbuf_part.gds
	cp $(PART_VIEWS_OUT)/snapbuf_part.lef $(PART_VIEWS_OUT)/snapbuf_part_slow.lib \
	  $(PART_VIEWS_OUT)/snapbuf_part_typical.lib $(PART_VIEWS_OUT)/snapbuf_part_fast.lib $(HANDOFF)/snapbuf_part/
	cp $(PART_SIGNOFF)/layout/final.v $(HANDOFF)/snapbuf_part/snapbuf_part.v
	for corner in SS TT FF; do cp $(PART_SIGNOFF)/parasitics/$$corner.spef $(HANDOFF)/snapbuf_part/snapbuf_part_$$corner.spef || exit 1; done
	for mode in func shift; do \
	  $(call handoff_sdc,snapbuf_part,$$mode,$(call orfs_print,SLOW_LIB_FILES),$(call orfs_print,FAST_LIB_FILES),$(PART_FINAL_ODB),$(PART_SIGNOFF)) || exit 1; \
	done
	cp $(TOP_FINAL_GDS) $(HANDOFF)/snapbuf/snapbuf.gds
	cp $(TOP_SIGNOFF)/layout/final.v $(HANDOFF)/snapbuf/snapbuf.v
	for corner in SS TT FF; do cp $(TOP_SIGNOFF)/parasitics/$$corner.spef $(HANDOFF)/snapbuf/snapbuf_$$corner.spef || exit 1; done
	sed '/^set_driving_cell/d' constraints/snapbuf.sdc > $(HANDOFF)/snapbuf/views.sdc
	grep -q set_driving_cell constraints/snapbuf.sdc && ! grep -q set_driving_cell $(HANDOFF)/snapbuf/views.sdc
	slow="$(call orfs_print,SLOW_LIB_FILES)"; \
	typical="$(call orfs_print,TC_NLDM_LIB_FILES) $(call orfs_print,ADDITIONAL_LIBS)"; \
	fast="$(call orfs_print,FAST_LIB_FILES)"; \
	for corner in slow typical fast; do \
	  spef=$$(echo $$corner | sed 's/slow/SS/; s/typical/TT/; s/fast/FF/'); \
	  VIEW_CORNER=$$corner VIEW_LIBS="$${!corner} $(PART_VIEWS_OUT)/snapbuf_part_$$corner.lib" VIEW_DESIGN=$(TOP_FINAL_ODB) \
	    VIEW_SPEF=$(TOP_SIGNOFF)/parasitics/$$spef.spef VIEW_SDC=$(HANDOFF)/snapbuf/views.sdc VIEW_DIR=$(HANDOFF)/snapbuf \
	    openroad -exit -no_init -threads 1 scripts/top_views.tcl > $(HANDOFF)/snapbuf/views_$$corner.log 2>&1; \
	  grep '^TOP VIEWS' $(HANDOFF)/snapbuf/views_$$corner.log; \
	  test -s $(HANDOFF)/snapbuf/snapbuf_$$corner.lib || exit 1; \
	done
	test -s $(HANDOFF)/snapbuf/snapbuf.lef
	rm $(HANDOFF)/snapbuf/views.sdc
	for mode in func shift; do \
	  $(call handoff_sdc,snapbuf,$$mode,$(call orfs_print,SLOW_LIB_FILES) $(PART_VIEWS_OUT)/snapbuf_part_slow.lib,$(call orfs_print,FAST_LIB_FILES) $(PART_VIEWS_OUT)/snapbuf_part_fast.lib,$(TOP_FINAL_ODB),$(TOP_SIGNOFF)) || exit 1; \
	done
	$(PYTHON_EXE) scripts/handoff_reserved_lef.py $(HANDOFF)/snapbuf/snapbuf.lef "$(call orfs_print,TECH_LEF)" \
	  "$(call orfs_print,MAKE_TRACKS)" M6:Y,M7:X $(HANDOFF)/snapbuf/snapbuf.reserved.lef
	mv $(HANDOFF)/snapbuf/snapbuf.reserved.lef $(HANDOFF)/snapbuf/snapbuf.lef
	for level in part:snapbuf_part:$(PART_FINAL_ODB) top:snapbuf:$(TOP_FINAL_ODB); do \
	  IFS=: read short name database <<< "$$level"; \
	  RULE_LEVEL=$$short RULE_DESIGN=$$database openroad -exit -no_init -threads 1 scripts/rule_report.tcl \
	    > $(HANDOFF)/$$name/rule_report.log 2>&1; \
	  grep '^RULE' $(HANDOFF)/$$name/rule_report.log > $(HANDOFF)/$$name/rule_report.txt; \
	  grep -E '^RULE (PASS|FAIL)' $(HANDOFF)/$$name/rule_report.txt | grep -v 'cannot run' || exit 1; \
	done
	ls -l $(HANDOFF)/*

# SMALL VIEWS
# LEF, Liberty, SDC and rule report of each level, from HANDOFF, with a list that names each file's
# generator and the commits of both layouts (PART_COMMIT, TOP_COMMIT). The repository's handoff folder
# takes them only from layouts that pass both signoff runs.
HANDOFF_VIEWS ?= $(PROJECT_ROOT)/handoff
handoff-views:
	bash scripts/handoff_views.sh $(HANDOFF) $(HANDOFF_VIEWS) "$(PART_COMMIT)" "$(TOP_COMMIT)" \
	  $(PART_SIGNOFF) $(TOP_SIGNOFF)

# HAND-OFF CHECKS
# The views in HANDOFF against the GDS, the netlists and the RTL, and the top timed on the partition's
# Liberty against flat timing. Each check prints its verdict, and one that cannot read a view fails.
# The faults target shows each check failing on a spoiled copy of one view.
HANDOFF_CHECK ?= $(PROJECT_ROOT)/build/handoff_check
handoff-check:
	bash scripts/handoff_check.sh $(HANDOFF) $(HANDOFF_CHECK)

handoff-check-faults:
	bash scripts/handoff_faults.sh $(HANDOFF) $(HANDOFF_CHECK)/faults
