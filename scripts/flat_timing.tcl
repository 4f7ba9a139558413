set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set dry_run [expr {[info exists ::env(FLAT_DRY_RUN)] && $::env(FLAT_DRY_RUN)}]
set label "$mode $corner"
set started [clock seconds]

proc cannot_run {message} {
  global label
  puts "FLAT FAIL $label cannot run: $message"
  exit 1
}

# LIBRARIES AND NETLISTS
# The kit's Liberty has timing groups on output ports, which OpenSTA reports once a group.
suppress_msg 1212
# The partition's netlist defines the module that the top instantiates eight times, so the partition
# is timed from its own cells and not from its Liberty view.
set inputs [concat $::env(FLAT_LIBS) $::env(FLAT_PART_NETLIST) $::env(FLAT_TOP_NETLIST)]
if {!$dry_run} {
  lappend inputs $::env(FLAT_TOP_SPEF) $::env(FLAT_PART_SPEF)
}
foreach file $inputs {
  if {![file readable $file]} {
    cannot_run "missing $file"
  }
}
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
read_verilog $::env(FLAT_PART_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
if {![link_design snapbuf]} {
  cannot_run "snapbuf did not link"
}
set partitions [lsort [lmap cell [get_cells -filter "ref_name == snapbuf_part" *] {get_full_name $cell}]]
if {$partitions ne {u_part0 u_part1 u_part2 u_part3 u_part4 u_part5 u_part6 u_part7}} {
  cannot_run "partition instances are {$partitions}"
}
puts "FLAT $label: [llength [get_cells -hierarchical *]] instances, partitions $partitions"

# PARASITICS
# signoff writes one SPEF a level and corner. The top's covers its own nets up to the partition pins,
# and each partition instance takes its level's SPEF under its own path.
proc read_level_spef {file args} {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $file] 1]
  read_spef {*}$args $file
  sta::set_path_divider /
}
if {$dry_run} {
  puts "FLAT $label: dry run, no parasitics"
} else {
  read_level_spef $::env(FLAT_TOP_SPEF)
  foreach instance $partitions {
    read_level_spef $::env(FLAT_PART_SPEF) -path $instance
  }

  # Every driver with a load must be annotated. The tree builder's dummy loads and unused ports drive
  # nothing and are left out.
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {![regexp {Found \d+ unannotated drivers} $annotation]} {
    cannot_run "no parasitic annotation report"
  }
  set section ""
  set missing {}
  set unloaded 0
  foreach line [split $annotation \n] {
    if {[regexp {^Found \d+ (unannotated|partially unannotated) drivers} $line -> section]} continue
    set name [string trim $line]
    if {$name eq ""} continue
    set pin [sta::find_pin $name]
    if {$section eq "" || $pin eq "NULL"} {
      cannot_run "unread line in the annotation report: $line"
    }
    set net [$pin net]
    if {$net eq "NULL" || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0} {
      incr unloaded
      continue
    }
    lappend missing "$name ($section)"
  }
  puts "FLAT $label: [llength $missing] loaded drivers without full parasitics, $unloaded unloaded drivers left out"
  if {[llength $missing] > 0} {
    cannot_run "[llength $missing] drivers without full parasitics, first [lrange $missing 0 4]"
  }
}

# REFERENCE PINS
# The SDC counts each memory channel from its partition's mem_clk pin, which is hierarchical in this
# design. OpenSTA 3.1.0 takes a reference pin's arrival from its graph vertex, and a hierarchical pin has
# none, so the first timing update segfaults (Search::seedInputDelayArrival). Each such reference moves
# to the cell input inside the partition that the clock reaches first from the pin. Its arrival adds
# only the partition's own wire from the pin, and the log gives the arrival at every such input.
set moved_references {}
proc leaf_reference {pin} {
  global moved_references
  if {$pin eq "NULL" || ![$pin is_hierarchical]} {
    return $pin
  }
  set name [get_full_name $pin]
  if {![dict exists $moved_references $name]} {
    set loads {}
    foreach load [get_pins -quiet -of_objects [get_nets -quiet $name] -filter "direction == input"] {
      if {![$load is_hierarchical]} {
        lappend loads [get_full_name $load]
      }
    }
    if {![llength $loads]} {
      cannot_run "reference pin $name feeds no cell"
    }
    # OpenSTA also segfaults on an arrival query before the first timing update.
    sta::worst_slack_cmd max
    set ranked [lmap load [lsort $loads] {list $load [get_property [get_pins $load] arrival_max_rise]}]
    dict set moved_references $name [lmap entry [lsort -real -index 1 $ranked] {lindex $entry 0}]
  }
  return [get_pins [lindex [dict get $moved_references $name] 0]]
}
rename ::sta::set_input_delay_cmd ::sta::set_input_delay_on_vertex
proc ::sta::set_input_delay_cmd {pin edge clock clock_edge reference args} {
  ::sta::set_input_delay_on_vertex $pin $edge $clock $clock_edge [::leaf_reference $reference] {*}$args
}
rename ::sta::set_output_delay_cmd ::sta::set_output_delay_on_vertex
proc ::sta::set_output_delay_cmd {pin edge clock clock_edge reference args} {
  ::sta::set_output_delay_on_vertex $pin $edge $clock $clock_edge [::leaf_reference $reference] {*}$args
}

# SHIFT MODE
# With scan_en held at 1 OpenSTA passes no clock through the clock gates. Their SE pins are left
# free before the SDC is read, since the SDC takes its mean clock arrival as it is read.
source [file join [file dirname [info script]] register_clocks.tcl]
if {$mode eq "shift" && [catch {free_clock_gate_test_pins} scan_enable]} {
  cannot_run $scan_enable
}

# CONSTRAINTS
# The top's SDC, with the tree built so that port budgets refer to the mean clock arrival. Its mean
# here covers the registers of both levels.
set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_ROLE) [dict get {SS slow FF fast} $corner]
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
set_cmd_units -time ps -capacitance fF
set core_period [get_property [get_clocks clk] period]

# The top's SDC sees each partition as a Liberty view, so the crossings inside the partition are
# bounded here as the partition's own SDC bounds them. The top has no mem_clk register of its own.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks mem_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks mem_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks mem_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks mem_clk] -to [get_clocks clk]

# The memory macros have a typical view only, so they take 10% as in the partition's SDC.
set memories [get_lib_cells {*/fakeram_256x64 */fakeram7_64x28 */fakeregfile_64x64 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $memories
set_timing_derate -late 1.10 -cell_delay $memories

# REGISTER CLOCKS
set failures {}
lassign [register_clock_count] registers_clocked registers_unclocked
puts "FLAT $label registers: $registers_clocked clocked, [llength $registers_unclocked] without a clock"
if {[llength $registers_unclocked]} {
  puts "FLAT $label: first registers without a clock [lrange $registers_unclocked 0 4]"
  lappend failures "[llength $registers_unclocked] registers without a clock"
}
if {$mode eq "shift"} {
  if {[catch {check_scan_enable_loads {*}$scan_enable} message]} {
    cannot_run $message
  }
  puts "FLAT $label: $message"
}

# SLACK
foreach {check side} {setup max hold min} {
  set worst [worst_slack -$side]
  set total [total_negative_slack -$side]
  set violations [sta::endpoint_violation_count $side]
  if {$worst > 1e6} {
    cannot_run "no $check path is constrained"
  }
  puts [format "FLAT %s %s: WNS %.1f ps, TNS %.1f ps, %d violating endpoints" $label $check $worst $total $violations]
  if {$worst < 0} {
    lappend failures $check
    report_checks -path_delay $side -group_path_count 10 -format end
    report_checks -path_delay $side -fields {slew cap fanout} -digits 1
  }
}

# Moved references, with every cell input that each pin feeds
dict for {name loads} $moved_references {
  set arrivals [lmap load $loads {format "%s %.1f ps" $load [get_property [get_pins $load] arrival_max_rise]}]
  puts "FLAT $label: reference $name taken at [join $arrivals {, not }]"
}

# CLOCK TARGETS
if {[info exists ::env(FLAT_CLOCK_TARGETS)] && $::env(FLAT_CLOCK_TARGETS)} {
  source [file join [file dirname [info script]] clock_targets.tcl]
}

puts "FLAT $label: [expr {[clock seconds] - $started}] s"
if {[llength $failures]} {
  puts "FLAT FAIL $label [join $failures {, }]"
  exit 1
}
puts "FLAT PASS $label"
exit 0
