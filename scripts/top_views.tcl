# Each corner is written in a session of its own. With several corners loaded, write_timing_model
# gives every view the slow corner's clock-to-output, which hides hold in the chip.
set corner $::env(VIEW_CORNER)
set extraction [dict get {slow SS typical TT fast FF} $corner]
foreach file [concat $::env(VIEW_LIBS) $::env(VIEW_DESIGN) $::env(VIEW_SPEF) $::env(VIEW_SDC)] {
  if {![file readable $file]} {
    puts "TOP VIEWS FAIL $corner cannot run: missing $file"
    exit 1
  }
}
foreach library $::env(VIEW_LIBS) {
  read_liberty $library
}
read_db $::env(VIEW_DESIGN)
if {[[ord::get_db_block] getName] ne "snapbuf"} {
  puts "TOP VIEWS FAIL $corner cannot run: the database is not the top"
  exit 1
}

# PARASITICS
# The views take signoff's own extraction of this corner.
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(VIEW_SPEF)] 1]
read_spef $::env(VIEW_SPEF)
sta::set_path_divider /

# TIMING VIEW
# VIEW_SDC is the top's SDC without set_driving_cell, because write_timing_model would count the
# driver's delay into every arc. The tree is built, so the clock pins' arcs carry the top's insertion.
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
report_checks -path_delay max -group_path_count 1 -format end
report_checks -path_delay min -group_path_count 1 -format end
write_timing_model -library_name snapbuf_$corner -cell_name snapbuf $::env(VIEW_DIR)/snapbuf_$corner.lib
puts "TOP VIEWS $corner: $::env(VIEW_DIR)/snapbuf_$corner.lib from $extraction parasitics"

# ABSTRACT
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/snapbuf.lef
  puts "TOP VIEWS $corner: $::env(VIEW_DIR)/snapbuf.lef"
}
