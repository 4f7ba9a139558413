# Each corner is written in a session of its own. With several corners loaded, write_timing_model
# gives every view the slow corner's clock-to-output, which hides hold at the top.
set corner $::env(VIEW_CORNER)
set libraries [dict get {slow WC_NLDM_LIB_FILES typical TC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES} $corner]
foreach library [concat $::env($libraries) $::env(ADDITIONAL_LIBS)] {
  read_liberty $library
}
read_db $::env(VIEW_DESIGN)
set block [ord::get_db_block]

# TIMING VIEW
# PART_TIMING_VIEW leaves set_driving_cell out of the SDC. The tree is built, so the clock pins'
# arcs carry the partition's own insertion delay.
set ::env(PART_TIMING_VIEW) 1
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(LAYER_PARASITICS_FILE)
# Extraction gives the cuts the platform's resistance from setRC.tcl, which the technology LEF lacks.
# Its parasitics go through a SPEF, since timing read straight after extraction saw far less slew on
# long nets than the same parasitics read back.
if {[$block designIsRouted 0]} {
  foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(VIEW_DIR)/snapbuf_part_$corner.spef
  set parasitics [list read_spef $::env(VIEW_DIR)/snapbuf_part_$corner.spef]
} else {
  set parasitics {estimate_parasitics -placement}
}
{*}$parasitics

# MEAN CLOCK ARRIVAL
# The top times each memory channel's inputs from the mean mem_clk arrival at the registers here,
# counted from the clock pin, which it reads from this file (constraints/snapbuf.sdc).
set stream [open $::env(VIEW_DIR)/snapbuf_part_${corner}_mean_arrival.txt w]
foreach clock {clk mem_clk} {
  puts $stream [format "%s %.1f" $clock [mean_clock_arrival $clock]]
}
close $stream

# The top times the partition's clock pins from its own tree.
set_clock_latency -source 0 [all_clocks]
report_checks -path_delay max -group_path_count 1 -format end
report_checks -path_delay min -group_path_count 1 -format end
write_timing_model -library_name snapbuf_part_$corner -cell_name snapbuf_part \
  $::env(VIEW_DIR)/snapbuf_part_$corner.lib

# ARCS
# write_timing_model leaves the derates out, takes the inputs at zero slew and gives each output only
# its latest path. The checks and clock-to-output arcs are taken again with them.
source $::env(PROJECT_ROOT)/scripts/handoff_model.tcl
set counts [view_rewrite $::env(VIEW_DIR)/snapbuf_part_$corner.lib [view_arcs $parasitics]]
puts "PART VIEWS $corner: [dict get $counts checks] check arcs and [dict get $counts outputs] output arcs taken again"

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/snapbuf_part.lef
}
