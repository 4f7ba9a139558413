source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(SWAP_INPUT)
set_dont_use $::env(DONT_USE_CELLS)
source $::env(LAYER_PARASITICS_FILE)
set block [ord::get_db_block]

# PARASITICS
# A swap keeps every wire, so the ECO round's last extraction stays valid.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(SWAP_SPEF)
}
set ::clock_tree_built 1
source $::env(PART_SDC_FILE)
set_max_delay 10000 -from [get_ports scan_en]
set_propagated_clock [all_clocks]

proc swap_figures {label} {
  foreach scene [sta::scenes] {
    set setup [expr {[sta::worst_slack_scene [sta::find_scene $scene] max] * 1e12}]
    set hold [expr {[sta::worst_slack_scene [sta::find_scene $scene] min] * 1e12}]
    puts [format "SWAP %s, %s: setup %.1f ps, hold %.1f ps" $label $scene $setup $hold]
  }
}
swap_figures before

# SETUP BY VT SWAP
# The ECO round's detailed route can leave a few ps of setup that its estimate did not see. A cell
# of the same name in SLVT has the same footprint and pins, so its swap changes no wire. Cells on
# the worst path of each failing endpoint are swapped one at a time, and a swap is undone when any
# path through the cell then falls under the hold margin.
set hold_margin 10
set setup_margin 5
# replace_cell reaches the global router's callbacks, so the router is started first.
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental -allow_congestion
set swapped {}
set undone 0
foreach path_end [find_timing_paths -path_delay max -slack_max $setup_margin -group_path_count 1000 -endpoint_path_count 1] {
  set endpoint [get_property $path_end endpoint]
  foreach point [get_property $path_end points] {
    if {[get_property $endpoint slack_max] >= $setup_margin} break
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} continue
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> base]} continue
    set faster [lindex [get_lib_cells -quiet */${base}SL] 0]
    if {$faster eq ""} continue
    replace_cell $cell $faster
    set hold [tcl::mathfunc::min {*}[lmap output [get_pins -of_objects $cell -filter "direction==output"] {
      get_property $output slack_min
    }]]
    if {$hold < $hold_margin} {
      replace_cell $cell [lindex [get_lib_cells */$master] 0]
      incr undone
      continue
    }
    lappend swapped "[get_full_name $cell] $master -> ${base}SL"
  }
}
utl::info FLW 910 "VT swap: [llength $swapped] cells swapped to SLVT, $undone swaps undone for hold."
foreach line $swapped {
  puts "SWAP $line"
}
swap_figures after
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
write_db $::env(SWAP_OUTPUT)
