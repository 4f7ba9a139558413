source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route_pre_eco.odb 5_route.sdc
set block [ord::get_db_block]
# The flow's stage scripts set the cells to leave out, and load_design does not. Without this the
# round's hold repair used HB4xp67 delay cells.
set_dont_use $::env(DONT_USE_CELLS)

# The flow repairs on estimated and global route parasitics. Sign-off reads the routed layout's
# extracted ones and found slew, setup and hold misses that the flow had not seen. This round
# repairs on extracted parasitics and routes the block again.

proc eco_report {label} {
  puts "ECO $label: setup [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]] ps,\
    hold [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]] ps,\
    slew violations [sta::max_slew_violation_count]"
}

# VIA RESISTANCE
# The technology LEF and the extraction rules give the cuts no resistance. They take the platform's
# values from setRC.tcl, in ohms a cut.
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# EXTRACTION
# Timing read straight after extract_parasitics saw 63 ps of slew on a net where the same parasitics
# written out and read back gave 448 ps, as sign-off does. So they always go through a SPEF.
# read_spef without -corner left the fast corner's hold 5 ps better than sign-off's, so each
# corner reads it by name.
proc extract_to_spef {name} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/$name.spef
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}
extract_to_spef 5_4_eco_before

# CONSTRAINTS
# The committed SDC with the tree built, as after the tree, since the SDC that the flow writes
# drops the derates. scan_en keeps the bound that post_cts.tcl gives it. The port budgets count
# from the registers' mean clock arrival, so the SDC is read after the extracted parasitics, as
# sign-off reads it. Read before them, the round saw the worst output 16 ps better than sign-off.
proc read_constraints {} {
  set ::clock_tree_built 1
  source $::env(PART_SDC_FILE)
  set_max_delay 10000 -from [get_ports scan_en]
  set_propagated_clock [all_clocks]
}
read_constraints
eco_report "before"

remove_fillers

# FAR LOADS
# A net of many loads spread over the layout slews slowly at its far end, though its driver is
# strong. repair_design reads the slew at the driver and left the output stage's second_half net
# (105 loads behind one BUFx24) whole, and the new route slowed its far end to 224 ps on one NAND2.
# So every signal net whose slowest load is within 70 ps of the 320 ps limit on the extracted
# parasitics is split by location, at most 24 loads a buffer, before the repair.
proc load_slews {net_name} {
  set loads {}
  foreach pin [get_pins -quiet -of_objects [get_nets $net_name]] {
    if {[get_property $pin direction] ne "input"} continue
    lappend loads [list $pin [get_property $pin slew_max]]
  }
  return $loads
}

proc worst_slew {loads} {
  set worst 0.0
  foreach load $loads {
    set worst [expr {max($worst, [lindex $load 1])}]
  }
  return $worst
}

proc pin_location {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  lassign [$iterm getAvgXY] found x y
  return [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}

# Each group is cut at the median along its longer side, with its number of buffers shared out
# in proportion.
proc location_groups {pins count} {
  if {$count <= 1} {
    return [list $pins]
  }
  set points {}
  foreach pin $pins {
    lappend points [concat [list $pin] [pin_location $pin]]
  }
  set xs [lsort -real [lmap point $points {lindex $point 1}]]
  set ys [lsort -real [lmap point $points {lindex $point 2}]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
  set points [lsort -real -index $axis $points]
  set first_count [expr {$count / 2}]
  set split [expr {round(double([llength $points]) * $first_count / $count)}]
  set first [lmap point [lrange $points 0 [expr {$split - 1}]] {lindex $point 0}]
  set second [lmap point [lrange $points $split end] {lindex $point 0}]
  return [concat [location_groups $first $first_count] [location_groups $second [expr {$count - $first_count}]]]
}

proc centre {pins} {
  set sum_x 0.0
  set sum_y 0.0
  foreach pin $pins {
    lassign [pin_location $pin] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]]
}

proc report_far_loads {label} {
  foreach net_name $::far_load_nets {
    set loads [load_slews $net_name]
    puts [format "ECO far loads %s: %s, %d loads, slowest %.1f ps" $label $net_name [llength $loads] [worst_slew $loads]]
  }
}

set far_slew_limit 250.0
set far_load_bound 24
set far_load_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
  if {[llength [$net getITerms]] <= $far_load_bound} continue
  set loads [load_slews [$net getName]]
  if {[worst_slew $loads] >= $far_slew_limit} {
    lappend far_load_nets [$net getName]
  }
}
report_far_loads "before"

# insert_buffer appends a number to the names it is given.
set far_buffers 0
set far_group_nets {}
foreach net_name $far_load_nets {
  set pins [lmap load [load_slews $net_name] {lindex $load 0}]
  set count [expr {([llength $pins] + $far_load_bound - 1) / $far_load_bound}]
  foreach group [location_groups $pins $count] {
    insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -net [get_nets $net_name] -load_pins $group \
      -location [centre $group] -buffer_name far_load_buffer_ -net_name far_load_net_
    lappend far_group_nets [get_full_name [get_nets -of_objects [lindex $group 0]]]
    incr far_buffers
  }
}
utl::info FLW 983 "ECO: $far_buffers buffers split the far loads of [llength $far_load_nets] nets."
lappend far_load_nets {*}$far_group_nets

# FLOPS ON CLOCK TRUNKS
# A flop that the tree hangs on a net above the leaf level sees the trunk's slew, 120 ps at TT on one
# such flop 35 um from the net's driver. Each gets a clock buffer of its own beside it.
set trunk_flops {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set buffers 0
  set flops {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock]} continue
    if {[string match BUF* [$master getName]] || [string match INV* [$master getName]] || [string match ICG* [$master getName]]} {
      # The tree's dummy loads drive nothing and leave a net a leaf.
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [llength [[$output getNet] getITerms]] > 1} {
          incr buffers
        }
      }
    } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
      lappend flops $iterm
    }
  }
  if {$buffers == 0} continue
  foreach iterm $flops {
    lappend trunk_flops [list [$net getName] $iterm]
  }
}
set index 0
foreach item $trunk_flops {
  lassign $item net_name iterm
  set inst [$iterm getInst]
  set pin [get_pins -of_objects [get_cells [$inst getName]] -filter "name==CLK"]
  set location [$inst getLocation]
  # The buffer stands 3 um to the side of its flop.
  insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -net [get_nets $net_name] -load_pins $pin \
    -location [list [expr {[lindex $location 0] / 1000.0 + 3.0}] [expr {[lindex $location 1] / 1000.0}]] \
    -buffer_name trunk_flop_buffer_$index -net_name trunk_flop_clock_$index
  incr index
}
utl::info FLW 982 "ECO: $index flops on clock trunks given a clock buffer of their own."

# REPAIR
# Flat timing reads hold inside a block a few ps worse than the block alone, so the round keeps
# 10 ps of hold margin. The repair sees a new net without parasitics (EST-0027), so slew keeps a
# wider margin.
repair_design -slew_margin 25 -verbose
repair_timing -setup -setup_margin 10 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 10 -repair_tns 100 -verbose
source $::env(PROJECT_ROOT)/flow/common/padding.tcl
detailed_placement
check_placement
global_connect

# GLOBAL ROUTING
# Detailed routing of the routed block from new guides routed every net again over its own old
# wires (652,669 violations half way through the first pass), and so did a route that kept the old
# wires of unchanged nets and cleared their guides (632,126 at 30%). So every signal wire goes and
# the block is routed again in full. An incremental global route of the block without wires was
# still in maze routing after 20 minutes, where the whole global route takes 35 seconds.
set destroyed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
utl::info FLW 981 "ECO: wires of $destroyed nets destroyed for detailed routing."
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M5-M6
pin_access
global_route -congestion_iterations 30 -verbose -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# HOLD ON GLOBAL ROUTE
# The repair above saw the split and trunk buffers' nets without parasitics, and a trunk flop's
# hold depends on its new clock net. Hold is repaired again on global route parasitics. Setup is
# left alone here, because on this kit global route parasitics read it worse than the routed layout.
estimate_parasitics -global_routing
read_constraints
eco_report "global route"
report_checks -path_delay min -group_path_count 5 -format end
global_route -start_incremental
repair_timing -hold -hold_margin 10 -repair_tns 100 -verbose
detailed_placement
check_placement
global_connect
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_hold.rpt

# GLOBAL ROUTE CHECK
# Round four's two trunk buffer nets had no guide in its routed database, where every other clock
# net had them. A net without a guide gets no wire from the detailed router, and the check after it
# comes two hours later, so the round stops here instead.
set unguided {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[llength [$net getGuides]] == 0} {
    lappend unguided [$net getName]
  }
}
if {[llength $unguided] > 0} {
  error "eco.tcl: [llength $unguided] nets have no global route guide: [lrange $unguided 0 19]"
}

# The round's figures on global route parasitics, to judge it before detailed routing.
# ECO_STOP_AFTER_GLOBAL_ROUTE ends the run here.
estimate_parasitics -global_routing
read_constraints
eco_report "global route after hold repair"
report_far_loads "global route"
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
if {[env_var_exists_and_non_empty ECO_STOP_AFTER_GLOBAL_ROUTE]} {
  orfs_write_db $::env(RESULTS_DIR)/5_4_eco_grt.odb
  exit
}

# DETAILED ROUTING
set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_eco_drc.rpt -verbose 1]
if {[env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION]} {
  lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
detailed_route {*}$route_args
orfs_write_db $::env(RESULTS_DIR)/5_4_eco_routed.odb

# ROUTED CHECK
# The first full round routed with no violation and then failed this check, before anything was
# written. The round now goes on to a written result, names each unrouted net with its pins, and
# fails at the end.
set unrouted {}
if {![design_is_routed -verbose]} {
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    lappend unrouted [$net getName]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      puts "ECO unrouted [$net getName] [$inst getName] [[$inst getMaster] getName]\
        [[$iterm getMTerm] getName] at [$inst getLocation] [$inst getPlacementStatus]"
    }
    foreach bterm [$net getBTerms] {
      puts "ECO unrouted [$net getName] port [$bterm getName]"
    }
  }
}

# FILL AND SUPPLIES
filler_placement $::env(FILL_CELLS)
global_connect

extract_to_spef 5_4_eco_after
read_constraints
eco_report "after"
report_far_loads "after"

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
if {[llength $unrouted] > 0} {
  error "eco.tcl: [llength $unrouted] nets left unrouted after the ECO: [lrange $unrouted 0 19]"
}
