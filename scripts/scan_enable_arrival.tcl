proc cannot_run {message} {
  puts "SCAN ENABLE FAIL cannot run: $message"
  exit 1
}

foreach name {SCAN_ENABLE_LEVEL SCAN_ENABLE_DESIGN SCAN_ENABLE_LIBS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    cannot_run "$name is not set"
  }
}
set level $::env(SCAN_ENABLE_LEVEL)
if {$level ni {part top}} {
  cannot_run "SCAN_ENABLE_LEVEL is part or top"
}
set design_name [dict get {part snapbuf_part top snapbuf} $level]

# The settling time of the integration notes, section Scan. A shorter bound serves to see the check fail.
set bound 10000
if {[info exists ::env(SCAN_ENABLE_BOUND)]} {
  set bound $::env(SCAN_ENABLE_BOUND)
}
if {![string is double -strict $bound] || $bound <= 0} {
  cannot_run "bound '$bound' is no time in ps"
}
set spef ""
if {[info exists ::env(SCAN_ENABLE_SPEF)]} {
  set spef $::env(SCAN_ENABLE_SPEF)
}
foreach file [concat $::env(SCAN_ENABLE_LIBS) $::env(SCAN_ENABLE_DESIGN) $spef] {
  if {![file readable $file]} {
    cannot_run "missing $file"
  }
}

# SLOW CORNER
# Every kit library must be of SS, and the top needs the partition's slow view.
set slow_libraries 0
foreach file $::env(SCAN_ENABLE_LIBS) {
  set name [file tail $file]
  if {[regexp {_(TT|FF)_|_(typical|fast)\.lib} $name]} {
    cannot_run "$name is not of the slow corner"
  }
  if {[string match *_SS_* $name]} {
    incr slow_libraries
  }
}
if {$slow_libraries == 0} {
  cannot_run "no kit library of the slow corner"
}
if {$level eq "top" && [lsearch -glob $::env(SCAN_ENABLE_LIBS) *snapbuf_part_slow.lib] < 0} {
  cannot_run "no slow view of the partition"
}

# LAYOUT
foreach file $::env(SCAN_ENABLE_LIBS) {
  read_liberty $file
}
read_db $::env(SCAN_ENABLE_DESIGN)
set block [ord::get_db_block]
if {[$block getName] ne $design_name} {
  cannot_run "the database holds [$block getName], not $design_name"
}
if {[$block findBTerm scan_en] eq "NULL"} {
  cannot_run "no port scan_en in $::env(SCAN_ENABLE_DESIGN)"
}
# A routed database has its tree, and its parasitics come from the level's sign-off run.
set routed [$block designIsRouted 0]
if {$routed && $spef eq ""} {
  cannot_run "a routed database needs SCAN_ENABLE_SPEF"
}
if {$spef ne ""} {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
  read_spef $spef
  sta::set_path_divider /
  set parasitics [file tail $spef]
} else {
  if {![info exists ::env(PLATFORM_DIR)]} {
    set ::env(PLATFORM_DIR) /opt/orfs/flow/platforms/asap7
  }
  source [file join [file dirname [info script]] .. flow common parasitics.tcl]
  set parasitics "placement estimate"
}

# CONSTRAINTS
# The level's SDC with scan_en free, as the layout flow reads it. The bound replaces the flow's own.
unset -nocomplain ::env(SIGNOFF_MODE)
set ::clock_tree_built $routed
read_sdc [file join [file dirname [info script]] .. constraints $design_name.sdc]
if {$routed} {
  set_propagated_clock [all_clocks]
}
if {$spef eq ""} {
  estimate_parasitics -placement
}
set_max_delay $bound -from [get_ports scan_en]
sta::worst_slack_cmd max

# SE PINS
# Scan flops and clock gates at this level, and at the top each partition's scan_en pin, whose
# view carries the partition's own SE pins as a setup arc.
set enable_pins {}
set flops 0
set gates 0
set partitions 0
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {[string match SDF* $master]} {
    set pin_name SE
    incr flops
  } elseif {[string match ICG* $master]} {
    set pin_name SE
    incr gates
  } elseif {$master eq "snapbuf_part"} {
    set pin_name scan_en
    incr partitions
  } else {
    continue
  }
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin lib_pin_name] eq $pin_name} {
      lappend enable_pins $pin
    }
  }
}
if {[llength $enable_pins] != $flops + $gates + $partitions} {
  cannot_run "[llength $enable_pins] enable pins on $flops scan flops, $gates clock gates and $partitions partitions"
}
if {$flops == 0 || $gates == 0} {
  cannot_run "$flops scan flops and $gates clock gates"
}
if {$level eq "top" && $partitions != 8} {
  cannot_run "$partitions partition scan_en pins, not 8"
}
puts "SCAN ENABLE $level: $flops scan flop and $gates clock gate SE pins, $partitions partition pins,\
  $parasitics, [expr {$routed ? "propagated" : "ideal"}] clocks"

# ARRIVAL AND SLACK
# Arrival counts from the port, without its input delay. Slack is that of the bound, which adds
# the input delay, the SE pin's setup time and the clock's arrival at its register.
set port_arrival [get_property [sta::find_pin scan_en] arrival_max_rise]
set reached [dict create]
foreach pin [get_fanout -from [get_ports scan_en] -flat -endpoints_only] {
  dict set reached [get_full_name $pin] 1
}
set rows {}
set unreached {}
foreach pin $enable_pins {
  set name [get_full_name $pin]
  if {![dict exists $reached $name]} {
    lappend unreached $name
    continue
  }
  set arrival [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall]) - $port_arrival}]
  lappend rows [list $name $arrival [get_property $pin slack_max]]
}
if {[llength $unreached]} {
  cannot_run "[llength $unreached] SE pins without a path from scan_en, first [lrange $unreached 0 4]"
}
set latest [lindex [lsort -real -decreasing -index 1 $rows] 0]
set worst [lindex [lsort -real -increasing -index 2 $rows] 0]
set late {}
foreach row $rows {
  if {[lindex $row 2] < 0} {
    lappend late $row
  }
}
foreach row [lrange [lsort -real -increasing -index 2 $rows] 0 9] {
  puts [format "SCAN ENABLE %s: %-60s arrival %8.1f ps, slack %8.1f ps" $level {*}$row]
}
puts [format "SCAN ENABLE %s: latest arrival %.1f ps after the port at %s" $level [lindex $latest 1] [lindex $latest 0]]
puts [format "SCAN ENABLE %s: worst slack %.1f ps against %.0f ps at %s, %d of %d pins late" \
  $level [lindex $worst 2] $bound [lindex $worst 0] [llength $late] [llength $rows]]
if {[llength $late]} {
  puts [format "SCAN ENABLE FAIL %s %d pins late, latest arrival %.1f ps, worst slack %.1f ps against %.0f ps" \
    $level [llength $late] [lindex $latest 1] [lindex $worst 2] $bound]
  exit 1
}
puts [format "SCAN ENABLE PASS %s latest arrival %.1f ps, worst slack %.1f ps against %.0f ps" \
  $level [lindex $latest 1] [lindex $worst 2] $bound]
exit 0
