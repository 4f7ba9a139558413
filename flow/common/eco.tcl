source $::env(SCRIPTS_DIR)/load.tcl

# Each level's wrapper defines eco_constraints, which reads its SDC against the built tree, and may
# set the margins below before it sources this script. ECO_INPUT names the routed database.
# A wrapper may also define eco_keep, run once the database is read, eco_route_layers, run in place
# of the level's hook before global routing, and eco_kept_check, run before the global route's
# database is written.
# eco_hold_reach is the deepest hold miss that the round mends and eco_hold_step the slow corner's
# delay of one delay buffer, in ps, and eco_hold_chain the most buffers that one endpoint takes.
# With eco_pin_nets set, a cell that keeps its master and its place changes only the nets of the
# pins connected anew, where by default every net of a changed cell changes.
# eco_clock_slew, in ps at the slow corner, turns the clock leaf step on, which stays off at 0.
foreach {name value} {eco_setup_margin 10 eco_hold_margin 10 eco_slew_margin 20 eco_far_slew 250.0
  eco_far_load_bound 24 eco_far_buffer BUFx6f_ASAP7_75t_L eco_hold_reach 40 eco_hold_step 30
  eco_hold_chain 6 eco_route_attempts 3 eco_pin_nets 0 eco_clock_slew 0 eco_clock_leaf_reach 30
  eco_clock_sink_buffer BUFx4f_ASAP7_75t_SL} {
  if {![info exists $name]} {
    set $name $value
  }
}

set eco_clock [clock seconds]
proc eco_step {label} {
  set status [open /proc/self/status]
  set text [read $status]
  close $status
  regexp {VmHWM:\s+(\d+)} $text -> peak
  puts [format "ECO step %s: %d s, peak memory %.1f GB" $label [expr {[clock seconds] - $::eco_clock}] \
    [expr {$peak / 1048576.0}]]
  set ::eco_clock [clock seconds]
}

# FIGURES
# Worst setup and hold slack and the slew and capacitance violations, each scene on its own.
proc eco_violations {check scene} {
  sta::redirect_string_begin
  report_check_types $check -violators -scenes $scene
  return [regexp -all {VIOLATED} [sta::redirect_string_end]]
}

proc eco_figures {label} {
  foreach scene [sta::scenes] {
    set setup [expr {[sta::worst_slack_scene [sta::find_scene $scene] max] * 1e12}]
    set hold [expr {[sta::worst_slack_scene [sta::find_scene $scene] min] * 1e12}]
    set slews [eco_violations -max_slew $scene]
    set caps [eco_violations -max_capacitance $scene]
    dict set ::eco_results $label $scene [list $setup $hold $slews $caps]
    puts [format "ECO %s, %s: setup %.1f ps, hold %.1f ps, slew violations %d, capacitance violations %d" \
      $label $scene $setup $hold $slews $caps]
  }
}

# DESIGN
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
# ECO_RESUME_ROUTE starts again from the database that the round wrote after its global route.
if {[env_var_exists_and_non_empty ECO_RESUME_ROUTE]} {
  read_db $::env(RESULTS_DIR)/5_4_eco_grt.odb
} else {
  read_db $::env(ECO_INPUT)
}
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)
source $::env(LAYER_PARASITICS_FILE)
if {[llength [info procs eco_keep]]} {
  eco_keep
}

# REROUTED NETS
# A resumed route first takes the wires of the nets that a failed router call left to it.
set reroute $::env(RESULTS_DIR)/5_4_eco_reroute.txt
if {![env_var_exists_and_non_empty ECO_RESUME_ROUTE]} {
  file delete $reroute
} elseif {[file exists $reroute]} {
  set stream [open $reroute]
  set names [lsort -unique [split [string trim [read $stream]] \n]]
  close $stream
  set block [ord::get_db_block]
  set destroyed 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
  utl::info FLW 996 "ECO: $destroyed of [llength $names] nets in [file tail $reroute] lose their wires before the resumed route."
}

# VIA RESISTANCE
# The technology LEF and the extraction rules give the cuts no resistance. They take the platform's
# values from setRC.tcl, in ohms a cut, as sign-off's extraction does.
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X

# EXTRACTION
# Timing read straight after extract_parasitics saw 63 ps of slew on a net where the same parasitics
# written out and read back gave 448 ps, as sign-off reads them. So they always go through a SPEF,
# and each corner reads it by name.
# Extraction also writes every routed wire again in its own order, without the detailed router's wire
# ends and patches. On the third route one 4 um square at the west edge then read 6,531 violations
# in the detailed router's check, against 2 before, and the router leaves such kept wires alone. So
# each wire is copied to the net's global wire first and put back after extraction.
proc eco_extract {name} {
  set routed {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] eq "NULL"} continue
    [odb::dbWire_create $net 1] append [$net getWire]
    lappend routed $net
  }
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  foreach net $routed {
    odb::dbWire_destroy [$net getWire]
    [odb::dbWire_create $net] append [$net getGlobalWire]
    odb::dbWire_destroy [$net getGlobalWire]
  }
  set spef $::env(RESULTS_DIR)/$name.spef
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

if {[env_var_exists_and_non_empty ECO_RESUME_ROUTE]} {
  # The figures before the round come from the run that wrote that database.
  set resume [open $::env(RESULTS_DIR)/5_4_eco_before.txt]
  set eco_results [read $resume]
  close $resume
} else {
  eco_extract 5_4_eco_before
  eco_constraints
  eco_figures before
  set figures_file [open $::env(RESULTS_DIR)/5_4_eco_before.txt w]
  puts $figures_file [dict filter $eco_results key before]
  close $figures_file
  report_checks -path_delay max -group_path_count 5 -format end
  report_checks -path_delay min -group_path_count 5 -format end
  eco_step "read and extracted"

  # PLACEMENT AND CONNECTIONS BEFORE
  remove_fillers
  set original {}
  foreach inst [$block getInsts] {
    set nets [lmap iterm [$inst getITerms] {
      set net [$iterm getNet]
      expr {$net eq "NULL" ? "" : [$net getName]}
    }]
    dict set original [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $nets]
  }

  # The level's own hook sets its routing layers before the incremental route starts, which takes
  # the wires already routed as used. A level whose hook also routes nets gives the layers alone.
  if {[llength [info procs eco_route_layers]]} {
    eco_route_layers
  } else {
    source $::env(PRE_GLOBAL_ROUTE_TCL)
  }
  global_route -start_incremental -allow_congestion
  eco_step "incremental route started"

  # REPAIR
  # The repair reads the extracted parasitics. A net that it changes has none until the next
  # extraction (EST-0027), so the margins are kept wide.
  repair_design -slew_margin $eco_slew_margin -verbose
  eco_figures "design repair"
  eco_step "design repair"

  # FAR LOADS
  # A net of many loads spread over the layout slews slowly at its far end, though its driver is
  # strong, and repair_design judged the second route's 117-load BUFx24 net by its driver. Each net
  # that still has a load within 70 ps of the 320 ps limit is split by location, at most
  # eco_far_load_bound loads a buffer, each buffer at the centre of its group.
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
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    return [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
  }

  # Each group is cut at the median of its longer side, and its buffers are shared out in proportion.
  proc location_groups {pins count} {
    if {$count <= 1} {
      return [list $pins]
    }
    set points [lmap pin $pins {concat [list $pin] [pin_location $pin]}]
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

  set far_load_nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
    if {[llength [$net getITerms]] <= $eco_far_load_bound} continue
    set loads [load_slews [$net getName]]
    if {[worst_slew $loads] >= $eco_far_slew} {
      lappend far_load_nets [$net getName]
      puts [format "ECO far loads: %s, %d loads, slowest %.1f ps" [$net getName] [llength $loads] [worst_slew $loads]]
    }
  }
  # insert_buffer appends a number to the names it is given.
  set far_buffers 0
  foreach net_name $far_load_nets {
    set pins [lmap load [load_slews $net_name] {lindex $load 0}]
    set count [expr {([llength $pins] + $eco_far_load_bound - 1) / $eco_far_load_bound}]
    foreach group [location_groups $pins $count] {
      insert_buffer -buffer_cell $eco_far_buffer -net [get_nets $net_name] -load_pins $group \
        -location [centre $group] -buffer_name far_load_buffer_ -net_name far_load_net_
      incr far_buffers
    }
  }
  utl::info FLW 983 "ECO: $far_buffers buffers split the far loads of [llength $far_load_nets] nets."

  # CLOCK LEAVES
  # The tree builder can leave a leaf buffer far from its sinks. On the fifth routed top one BUFx16f
  # stood 103.5 um from the centre of its six flops, whose clock pins then slewed 106 ps at TT
  # against 60 ps. A clock net with a sink slower than eco_clock_slew at the slow corner, whose
  # driver stands more than eco_clock_leaf_reach um from the centre of its sinks, gets its driver
  # moved to that centre. The legalizer then places it, and its input net takes the length that the
  # leaf wire loses.
  # SPREAD LEAVES
  # A driver amid its sinks can still be too weak for the leaf's wire. On the partition's seventh
  # route one BUFx12 stood 6 um from the centre of 16 flops spread over 15 by 31 um, and its far
  # clock pins slewed 73 ps at TT. A buffer that drives slow sinks near it gets a twin of the same
  # master on the same input net, which takes the half of the sinks along the leaf's longer side.
  proc split_leaf {net driver} {
    set block [ord::get_db_block]
    set sinks {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set box [[$iterm getInst] getBBox]
      lappend sinks [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
      >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$wide ? 1 : 2}] $sinks]
    set half [lrange $sorted [expr {[llength $sorted] / 2}] end]
    set master [$driver getMaster]
    set twin [odb::dbInst_create $block $master [$driver getName]_twin]
    set twin_net [odb::dbNet_create $block [$net getName]_twin]
    $twin_net setSigType CLOCK
    [$twin findITerm A] connect [[$driver findITerm A] getNet]
    [$twin findITerm Y] connect $twin_net
    set sum_x 0
    set sum_y 0
    foreach sink $half {
      lassign $sink iterm x y
      $iterm disconnect
      $iterm connect $twin_net
      incr sum_x $x
      incr sum_y $y
    }
    set x [expr {$sum_x / [llength $half] - [$master getWidth] / 2}]
    set y [expr {$sum_y / [llength $half] - [$master getHeight] / 2}]
    $twin setLocation $x $y
    $twin setPlacementStatus PLACED
    utl::info FLW 994 "ECO: [$net getName] split, [llength $half] of [llength $sinks] sinks on [$twin getName]."
  }

  set moved_leaves 0
  set sink_buffers 0
  set split_leaves 0
  if {$eco_clock_slew > 0} {
    set slow_nets {}
    foreach pin [get_pins -quiet [all_registers -clock_pins]] {
      if {[get_property $pin slew_max] <= $eco_clock_slew} continue
      dict set slow_nets [get_full_name [get_nets -of_objects $pin]] 1
    }
    foreach net_name [dict keys $slow_nets] {
      set net [$block findNet $net_name]
      set driver ""
      set sinks {}
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        } else {
          lappend sinks [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        }
      }
      if {$driver eq "" || [$net isDoNotTouch] || [$driver isFixed]} {
        puts "ECO clock leaf left: $net_name, driven by a port, a fixed cell or kept"
        continue
      }
      lassign [centre $sinks] x y
      lassign [$driver getLocation] driver_x driver_y
      set distance [expr {abs($x - $driver_x / 1000.0) + abs($y - $driver_y / 1000.0)}]
      puts [format "ECO clock leaf: %s, %d sinks, slowest %.1f ps, driver %s %.1f um from their centre" \
        $net_name [llength $sinks] [worst_slew [load_slews $net_name]] [$driver getName] $distance]
      if {$distance <= $eco_clock_leaf_reach} {
        # FAR SINKS
        # A driver amid a cluster can still have one sink far off. On the routed rounds of the fifth
        # top one flop stood 90 um from a BUFx16f that served three flops beside it and slewed
        # 104.5 ps at TT. Such a sink gets a buffer of its own beside it, which gives its clock pin a
        # sharp edge for a few picoseconds of latency.
        set near_slow 0
        foreach load [load_slews $net_name] {
          lassign $load pin slew
          if {$slew <= $eco_clock_slew} continue
          lassign [pin_location $pin] sink_x sink_y
          if {abs($sink_x - $driver_x / 1000.0) + abs($sink_y - $driver_y / 1000.0) <= $eco_clock_leaf_reach} {
            incr near_slow
            continue
          }
          puts [format "ECO far clock sink: %s, %.1f ps" [get_full_name $pin] $slew]
          insert_buffer -buffer_cell $eco_clock_sink_buffer -net [get_nets $net_name] -load_pins $pin \
            -location [list $sink_x $sink_y] -buffer_name clock_sink_buffer_ -net_name clock_sink_net_
          incr sink_buffers
        }
        if {$near_slow > 0 && [string match BUF* [[$driver getMaster] getName]]} {
          split_leaf $net $driver
          incr split_leaves
        }
        continue
      }
      set master [$driver getMaster]
      $driver setLocation [expr {round($x * 1000 - [$master getWidth] / 2)}] [expr {round($y * 1000 - [$master getHeight] / 2)}]
      incr moved_leaves
    }
  }
  utl::info FLW 982 "ECO: $moved_leaves clock leaf drivers moved to the centre of their sinks."
  utl::info FLW 981 "ECO: $sink_buffers far clock sinks given a buffer of their own."
  utl::info FLW 995 "ECO: $split_leaves clock leaves split between two drivers."

  # Removing a buffer would join two routed nets, which the incremental route refuses when their wires
  # do not meet (GRT-0267), so the setup repair keeps every buffer.
  repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -skip_buffer_removal -verbose
  # HOLD
  # repair_timing -hold put 2,543 buffers on the memory channel's inputs, 742 of them in one 10 um
  # square at the west edge, and the detailed router then met 541,812 violations between them and
  # the kept wires. So the round mends only endpoints that a few buffers mend, each with delay
  # buffers of its own in front of its pin, one at a time, while its setup slack keeps room for one
  # more. A deeper miss is listed and left to the repair before routing. The names are read before
  # any slack, since reading a slack updates the timing under the path ends.
  set hold_ends [lmap path_end [find_timing_paths -path_delay min -slack_max $eco_hold_margin \
    -group_path_count 100000 -endpoint_path_count 1] {get_full_name [get_property $path_end endpoint]}]
  set hold_buffers 0
  set hold_deep {}
  foreach pin_name $hold_ends {
    set pin [get_pins -quiet $pin_name]
    if {$pin eq "" || [get_property $pin slack_min] < -$eco_hold_reach} {
      lappend hold_deep $pin_name
      continue
    }
    for {set count 0} {$count < $eco_hold_chain} {incr count} {
      if {[get_property $pin slack_min] >= $eco_hold_margin} break
      if {[get_property $pin slack_max] < $eco_setup_margin + $eco_hold_step} break
      insert_buffer -buffer_cell $::env(HOLD_BUF_CELL) -net [get_nets -of_objects $pin] -load_pins $pin \
        -location [pin_location $pin] -buffer_name hold_delay_ -net_name hold_delay_net_
      incr hold_buffers
    }
  }
  utl::info FLW 987 "ECO: $hold_buffers delay buffers in front of\
    [expr {[llength $hold_ends] - [llength $hold_deep]}] hold endpoints,\
    [llength $hold_deep] endpoints left that miss by more than $eco_hold_reach ps or are ports."
  foreach pin_name [lrange $hold_deep 0 9] {
    puts "ECO hold left: $pin_name"
  }
  eco_figures "timing repair"
  report_checks -path_delay max -group_path_count 5 -format end
  report_checks -path_delay min -group_path_count 5 -format end
  eco_step "timing repair"

  # LEGALIZATION
  # Cells that kept their master and place stay there, so only new, resized and moved cells move.
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $original [$inst getName]]} continue
    if {[lrange [dict get $original [$inst getName]] 0 1] ne [list [[$inst getMaster] getName] [$inst getLocation]]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  source_env_var_if_exists PRE_DETAIL_PLACE_TCL
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  global_connect

  # CHANGED NETS
  # A net changes with a new, resized or moved cell on it, or with a pin connected anew.
  set changed_cells 0
  set changed_nets {}
  foreach inst [$block getInsts] {
    set nets [lmap iterm [$inst getITerms] {
      set net [$iterm getNet]
      expr {$net eq "NULL" ? "" : [$net getName]}
    }]
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $nets]
    if {[dict exists $original [$inst getName]] && [dict get $original [$inst getName]] eq $now} continue
    incr changed_cells
    # A cell that keeps its master and place changes only the nets of its pins connected anew.
    if {$eco_pin_nets && [dict exists $original [$inst getName]]
        && [lrange [dict get $original [$inst getName]] 0 2] eq [lrange $now 0 2]} {
      foreach before [lindex [dict get $original [$inst getName]] 3] after $nets {
        if {$before eq $after} continue
        foreach net_name [list $before $after] {
          set net [expr {$net_name eq "" ? "NULL" : [$block findNet $net_name]}]
          if {$net ne "NULL" && ![$net isSpecial]} {
            dict set changed_nets $net_name 1
          }
        }
      }
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set changed_nets [$net getName] 1
      }
    }
  }
  utl::info FLW 984 "ECO: $changed_cells cells new, resized or moved, on [dict size $changed_nets] nets."
  eco_step "legalization"

  # GLOBAL ROUTING
  # The incremental route destroys the wires of the nets whose pins changed or moved and routes them
  # again. A changed net that still has a wire after it loses it here too.
  global_route -end_incremental -allow_congestion -verbose \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
  set destroyed 0
  dict for {net_name unused} $changed_nets {
    set net [$block findNet $net_name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  set unrouted 0
  set unguided {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    incr unrouted
    if {[llength [$net getGuides]] == 0} {
      lappend unguided [$net getName]
    }
  }
  utl::info FLW 985 "ECO: $destroyed changed nets kept a wire after the global route and lost it,\
    $unrouted nets left to the detailed router."
  # A net without a guide gets no wire from the detailed router, and the check after it comes much
  # later, so the round stops here instead.
  if {[llength $unguided] > 0} {
    error "eco.tcl: [llength $unguided] nets have no global route guide: [lrange $unguided 0 19]"
  }
  if {[llength [info procs eco_kept_check]]} {
    eco_kept_check
  }
  orfs_write_db $::env(RESULTS_DIR)/5_4_eco_grt.odb
  eco_step "global route"
  if {[env_var_exists_and_non_empty ECO_STOP_AFTER_GLOBAL_ROUTE]} {
    exit
  }
}

# ONE ROUTER CALL A PROCESS
# detailed_route called again in the process where it failed does not read the design again (no
# DRT-0149 or DRT-0150 in the log) and goes on from the state that the failed call left. On the
# sixth route the first two calls stopped on DRT-1231. The second and third began their first pass
# with 1,059 and 1,122 violations at 10 %, against 140 for the first call, and the third kept 993
# from its third pass to its eighth: 650 of its 719 shorts between two nets lay on shapes of a
# changed net that the router never wrote to the database, 579 of them on the 3.99 um lines between
# the tiles of a first pass. So a second call in one process is refused. The nets that lost their
# wires since the first call go to 5_4_eco_reroute.txt and the round stops with FLW-0999; the stage
# runs it again from the global route's database (ECO_RESUME_ROUTE), where those nets lose their
# wires before the router starts.
rename detailed_route eco_detailed_route_once
proc detailed_route {args} {
  set routed [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
      dict set routed [$net getName] 1
    }
  }
  if {![info exists ::eco_routed_at_first_call]} {
    set ::eco_routed_at_first_call $routed
    return [eco_detailed_route_once {*}$args]
  }
  set lost {}
  dict for {name unused} $::eco_routed_at_first_call {
    if {![dict exists $routed $name]} {
      lappend lost $name
    }
  }
  set stream [open $::env(RESULTS_DIR)/5_4_eco_reroute.txt a]
  foreach name $lost {
    puts $stream $name
  }
  close $stream
  utl::error FLW 999 "ECO: detailed route called again in one process, [llength $lost] nets listed to lose\
    their wires ([lrange $lost 0 9]); run the round again with ECO_RESUME_ROUTE=1."
}

# DETAILED ROUTING
# Nets that kept their wires are left alone in the router's first passes. A pin of such a net can
# lose its access point (DRT-1231), on the eighth partition route at two flops whose place, master
# and row neighbours had not changed. That net's wire then goes too, and the next call is refused
# above, so the round goes on in a new process.
set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_eco_drc.rpt -verbose 1]
if {[env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION]} {
  lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
for {set attempt 1} {1} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {detailed_route {*}$route_args} message]
  set text [utl::teeStringEnd]
  # LEFT VIOLATIONS
  # The second round on the fifth top ended with one M6 short between a changed net and the routing
  # blockage over a partition. The nets that the router's report names lose their wires and are
  # routed again while attempts remain.
  if {!$failed} {
    set report [open $::env(REPORTS_DIR)/5_route_eco_drc.rpt]
    set violation_nets [lsort -unique [lmap {match name} [regexp -all -inline {net:(\S+)} [read $report]] {set name}]]
    close $report
    # Kept trunk nets and supplies stay as they are, and their violations stay in the report.
    set reroute {}
    foreach net_name $violation_nets {
      set net [$block findNet $net_name]
      if {$net eq "NULL" || [$net isSpecial] || [$net isDoNotTouch]} continue
      lappend reroute $net
    }
    if {[llength $reroute] == 0 || $attempt >= $eco_route_attempts} break
    foreach net $reroute {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    utl::info FLW 980 "ECO: [llength $reroute] nets with router violations lose their wires, attempt $attempt."
    continue
  }
  set pins [lsort -unique [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} $text]]
  set pins [lsearch -all -inline -not -glob $pins {*DRT-1231*}]
  if {[llength $pins] == 0 || $attempt >= $eco_route_attempts} {
    error "eco.tcl: detailed routing failed in attempt $attempt: $message"
  }
  foreach pin $pins {
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $pin [expr {$slash + 1}] end]]}]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "eco.tcl: detailed routing stopped on $pin, which names no connected pin"
    }
    set net [$iterm getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    utl::info FLW 986 "ECO: wire of [$net getName] destroyed for $pin, attempt $attempt."
  }
}
orfs_write_db $::env(RESULTS_DIR)/5_4_eco_routed.odb
eco_step "detailed route"

# ROUTED CHECK
# The check names each net without a wire and fails only at the end, after the database is written.
set unrouted {}
if {![design_is_routed -verbose]} {
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    lappend unrouted [$net getName]
  }
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

# FILL AND SUPPLIES
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

eco_extract 5_4_eco_after
eco_constraints
eco_figures after
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
eco_step "extracted again"

puts "ECO table"
puts [format "%-8s %-22s %10s %10s" Scene Item Before After]
foreach scene [sta::scenes] {
  foreach item {"Worst setup (ps)" "Worst hold (ps)" "Slew violations" "Capacitance violations"} index {0 1 2 3} {
    set before [lindex [dict get $eco_results before $scene] $index]
    set after [lindex [dict get $eco_results after $scene] $index]
    set style [expr {$index < 2 ? "%10.1f" : "%10d"}]
    puts [format "%-8s %-22s $style $style" $scene $item $before $after]
  }
}

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
if {[llength $unrouted] > 0} {
  error "eco.tcl: [llength $unrouted] nets left unrouted after the ECO: [lrange $unrouted 0 19]"
}
