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
proc read_top_spef {} {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(VIEW_SPEF)] 1]
  read_spef $::env(VIEW_SPEF)
  sta::set_path_divider /
}
read_top_spef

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

# TREE ARCS
# write_timing_model picks the clock's earliest and latest sink with the partitions' own trees counted,
# and then writes only the arrival at that sink's pin, so a partition's tree dropped out of the one
# and not the other, by corner. Each clock pin's arcs are taken here over the top's registers and
# every partition's registers, its pin arrival and the tree arcs of its view, with the derates taken
# out as write_timing_model leaves them out.
source [file join [file dirname [info script]] handoff_model.tcl]
set partition_view [lsearch -inline -glob $::env(VIEW_LIBS) *snapbuf_part_$corner.lib]
set stream [open $partition_view]
set partition_text [read $stream]
close $stream
set partition_trees {}
foreach clock {clk mem_clk} {
  set start [string first "pin(\"$clock\") \{" $partition_text]
  set end [string first "\n    \}" $partition_text $start]
  if {$start < 0 || $end < 0} {
    view_fail "no pin $clock in $partition_view"
  }
  set block [string range $partition_text $start $end]
  foreach type {min_clock_tree_path max_clock_tree_path} {
    set at [string first "timing_type : $type;" $block]
    if {$at < 0 || ![regexp -start $at {cell_rise\(scalar\) \{\s*values\("([^"]+)"\);\s*\}\s*cell_fall\(scalar\) \{\s*values\("([^"]+)"\)} $block -> rise fall]} {
      view_fail "no $type on $clock in $partition_view"
    }
    dict set partition_trees $clock $type [dict create rise $rise fall $fall]
  }
}
# Sinks are the top's registers and the partitions' clock pins.
sta::find_timing_cmd 1
set sinks [dict create]
foreach pin [all_registers -clock_pins] {
  dict set sinks [get_full_name $pin] $pin
}
foreach instance [get_cells -filter "ref_name == snapbuf_part" *] {
  foreach pin [get_pins [list [get_full_name $instance]/clk [get_full_name $instance]/mem_clk]] {
    dict set sinks [get_full_name $pin] $pin
  }
}
set tree_arcs {}
foreach pin [dict values $sinks] {
  set instance [get_cells -of_objects $pin]
  set inside [expr {[get_property $instance ref_name] eq "snapbuf_part"}]
  set vertex [lindex [$pin vertices] 0]
  foreach side {min max} type {min_clock_tree_path max_clock_tree_path} {
    set derate [dict get $view_reader_derate $side]
    foreach rf {rise fall} {
      set paths [$vertex path_iterator $rf $side]
      while {[$paths has_next]} {
        set path [$paths next]
        set tag [$path tag]
        set clock [lindex $tag 3]
        if {[lindex $tag 4] ne [expr {$rf eq "rise" ? "^" : "v"}] || ![regexp {\(clock (prop|ideal)\)} $tag]} continue
        set time [expr {[view_ps [expr {[$path arrival] - [[sta::find_clock $clock] time $rf]}]] / $derate}]
        if {$inside} {
          set time [expr {$time + [dict get $partition_trees [get_property $pin lib_pin_name] $type $rf]}]
        }
        if {![dict exists $tree_arcs $clock $type $rf]} {
          dict set tree_arcs $clock $type $rf $time
        }
        dict set tree_arcs $clock $type $rf [tcl::mathfunc::$side $time [dict get $tree_arcs $clock $type $rf]]
      }
      $paths finish
    }
  }
}
foreach clock {clk mem_clk} {
  foreach type {min_clock_tree_path max_clock_tree_path} {
    puts [format "TOP VIEWS %s: %s %s %.1f ps rise, %.1f ps fall" $corner $clock $type \
      [dict get $tree_arcs $clock $type rise] [dict get $tree_arcs $clock $type fall]]
  }
}

# ARCS
# write_timing_model leaves the derates out, takes the inputs at zero slew and gives each output only
# its latest path. The checks and clock-to-output arcs are taken again with them.
set counts [view_rewrite $::env(VIEW_DIR)/snapbuf_$corner.lib [view_arcs read_top_spef] $tree_arcs]
puts "TOP VIEWS $corner: [dict get $counts checks] check arcs, [dict get $counts outputs] output arcs\
  and [dict get $counts trees] tree arcs taken again"

# ABSTRACT
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/snapbuf.lef
  puts "TOP VIEWS $corner: $::env(VIEW_DIR)/snapbuf.lef"
}
