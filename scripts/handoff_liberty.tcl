set level $::env(HANDOFF_LEVEL)
set step $::env(HANDOFF_STEP)
set label "HANDOFF LIBERTY $level"
if {$step eq "view"} {
  append label " $::env(HANDOFF_CORNER)"
}

proc cannot_run {message} {
  global label
  puts "$label FAIL cannot run: $message"
  exit 1
}

proc listed {names} {
  set names [lsort -dictionary $names]
  set text [join [lrange $names 0 7] {, }]
  if {[llength $names] > 8} {
    append text " and [expr {[llength $names] - 8}] more"
  }
  return $text
}

# PORTS THE LAYOUT TIMES
# The level's own netlist and SDC in the functional mode with the tree built, as the views were
# written. A port counts as constrained when the SDC gives it a delay, and as timed when a constrained
# path of the layout starts or ends there. Every timed port needs arcs in the view.
if {$step eq "ports"} {
  foreach file [concat $::env(HANDOFF_LIBS) $::env(HANDOFF_NETLIST) $::env(HANDOFF_SDC)] {
    if {![file readable $file]} {
      cannot_run "missing $file"
    }
  }
  suppress_msg 1212
  foreach library $::env(HANDOFF_LIBS) {
    read_liberty $library
  }
  read_verilog $::env(HANDOFF_NETLIST)
  if {![link_design $level]} {
    cannot_run "$level did not link"
  }
  set ::env(SIGNOFF_MODE) func
  set ::clock_tree_built 1
  read_sdc $::env(HANDOFF_SDC)
  set_propagated_clock [all_clocks]
  set written $::env(HANDOFF_PORTS).sdc
  write_sdc -no_timestamp $written

  # write_sdc names each port of a delay in a get_ports list of its own line.
  set constrained {}
  set stream [open $written]
  foreach line [split [read $stream] \n] {
    if {![regexp {^set_(input|output)_delay } $line]} continue
    if {![regexp {\[get_ports (\{[^{}]*\}|[^\s\]]+)\]$} $line -> names]} {
      cannot_run "unread delay in $written: $line"
    }
    foreach name [lindex $names 0] {
      dict set constrained $name 1
    }
  }
  close $stream
  if {![dict size $constrained]} {
    cannot_run "the SDC gives no port a delay"
  }

  set stream [open $::env(HANDOFF_PORTS) w]
  set counts {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    set setup [get_property $port slack_max]
    set hold [get_property $port slack_min]
    set timed_setup [expr {[dict exists $constrained $name] && $setup < 1e6}]
    set timed_hold [expr {[dict exists $constrained $name] && $hold < 1e6}]
    puts $stream "$name [get_property $port direction] [dict exists $constrained $name] $timed_setup $timed_hold"
    dict incr counts "[dict exists $constrained $name] $timed_setup"
  }
  close $stream
  puts "$label: [llength [get_ports *]] ports, [dict size $constrained] with a delay, of them\
    [expr {[dict exists $counts {1 1}] ? [dict get $counts {1 1}] : 0}] timed by a path of the layout"
  set untimed [lmap port [get_ports *] {
    set name [get_full_name $port]
    if {![dict exists $constrained $name] || [get_property $port slack_max] < 1e6 || [get_property $port slack_min] < 1e6} continue
    set name
  }]
  if {[llength $untimed]} {
    puts "$label: [llength $untimed] ports with a delay and no path in the layout, [listed $untimed]"
  }
  puts "$label PORTS written to $::env(HANDOFF_PORTS)"
  exit 0
}

# VIEW
foreach file [list $::env(HANDOFF_VIEW) $::env(HANDOFF_LEF) $::env(HANDOFF_RTL_PORTS) $::env(HANDOFF_PORTS)] {
  if {![file readable $file]} {
    cannot_run "missing $file"
  }
}
if {[catch {read_liberty $::env(HANDOFF_VIEW)} message]} {
  cannot_run "read_liberty: $message"
}
set cells [get_lib_cells -quiet */$level]
if {[llength $cells] != 1} {
  cannot_run "$::env(HANDOFF_VIEW) holds [llength $cells] cells named $level"
}
set cell [lindex $cells 0]
set failures {}
proc fail {message {names {}}} {
  global label failures
  if {[llength $names]} {
    append message ": [listed $names]"
  }
  lappend failures $message
  puts "$label: $message"
}

# Ports of the view, buses with their bits
set view_ports {}
set view_bits {}
set clocks {}
foreach port [get_lib_pins -of_objects $cell] {
  if {[$port is_pwr_gnd] || [$port is_bus_bit]} continue
  set name [get_full_name $port]
  set direction [get_property $port direction]
  if {[$port is_bus]} {
    if {![regexp {\[(\d+):(\d+)\]$} [$port bus_name] -> high low]} {
      cannot_run "unread bus range [$port bus_name]"
    }
    dict set view_ports $name [list $direction $high $low]
    set members [$port member_iterator]
    while {[$members has_next]} {
      set member [$members next]
      dict set view_bits [get_full_name $member] [get_property $member direction]
    }
    $members finish
  } else {
    dict set view_ports $name [list $direction 0 0]
    dict set view_bits $name $direction
    if {[get_property $port is_clock]} {
      lappend clocks $name
    }
  }
}

# SUPPLY PINS
# write_timing_model gives the LEF's supply pins as plain inputs without arcs. They are compared
# apart from the signal pins.
set lef_supplies {}
set stream [open $::env(HANDOFF_LEF)]
set pin ""
foreach line [split [read $stream] \n] {
  if {[regexp {^\s*PIN (\S+)} $line -> pin]} continue
  if {$pin ne "" && [regexp {^\s*USE (POWER|GROUND) ;} $line]} {
    lappend lef_supplies $pin
  }
}
close $stream
set view_supplies {}
foreach name $lef_supplies {
  if {[dict exists $view_ports $name]} {
    lappend view_supplies $name
    dict unset view_ports $name
    dict unset view_bits $name
  }
}
if {[llength $view_supplies]} {
  puts "$label: supply pins [join $view_supplies {, }] stand in the view as plain inputs"
}
puts "$label: [dict size $view_ports] signal ports, [dict size $view_bits] bits, clocks [join $clocks {, }]"

# AGAINST THE RTL
# yosys portlist lines: direction [msb:lsb] name
set rtl_ports {}
set stream [open $::env(HANDOFF_RTL_PORTS)]
foreach line [split [read $stream] \n] {
  if {[regexp {^(input|output|inout) \[(\d+):(\d+)\] (\S+)$} $line -> direction high low name]} {
    dict set rtl_ports $name [list $direction $high $low]
  } elseif {![regexp {^(module \S+)?\s*$} $line]} {
    cannot_run "unread line in $::env(HANDOFF_RTL_PORTS): $line"
  }
}
close $stream
if {![dict size $rtl_ports]} {
  cannot_run "$::env(HANDOFF_RTL_PORTS) lists no port"
}
set missing {}
set mismatched {}
dict for {name entry} $rtl_ports {
  lassign $entry direction high low
  if {![dict exists $view_ports $name]} {
    lappend missing $name
    continue
  }
  lassign [dict get $view_ports $name] view_direction view_high view_low
  set width [expr {abs($high - $low) + 1}]
  set view_width [expr {abs($view_high - $view_low) + 1}]
  if {$view_direction ne $direction || $view_width != $width || ($width > 1 && ($view_high != $high || $view_low != $low))} {
    lappend mismatched "$name ($view_direction \[$view_high:$view_low\] for $direction \[$high:$low\])"
  }
}
set extra [lmap name [dict keys $view_ports] {expr {[dict exists $rtl_ports $name] ? [continue] : $name}}]
if {[llength $missing]} {
  fail "[llength $missing] RTL ports missing from the view" $missing
}
if {[llength $extra]} {
  fail "[llength $extra] view ports not in the RTL" $extra
}
if {[llength $mismatched]} {
  fail "[llength $mismatched] ports whose direction or bus range differs from the RTL" $mismatched
}

# AGAINST THE LEF
set lef_bits {}
set stream [open $::env(HANDOFF_LEF)]
set pin ""
foreach line [split [read $stream] \n] {
  if {[regexp {^\s*PIN (\S+)} $line -> pin]} {
    dict set lef_bits $pin {}
  } elseif {$pin ne "" && [regexp {^\s*DIRECTION (\S+) ;} $line -> direction]} {
    dict set lef_bits $pin [string tolower $direction]
  } elseif {$pin ne "" && [regexp {^\s*USE (POWER|GROUND) ;} $line]} {
    dict unset lef_bits $pin
    set pin ""
  } elseif {[regexp {^\s*END (\S+)} $line -> name] && $name eq $pin} {
    set pin ""
  }
}
close $stream
if {![dict size $lef_bits]} {
  cannot_run "$::env(HANDOFF_LEF) has no signal pin"
}
set missing [lmap name [dict keys $lef_bits] {expr {[dict exists $view_bits $name] ? [continue] : $name}}]
set extra [lmap name [dict keys $view_bits] {expr {[dict exists $lef_bits $name] ? [continue] : $name}}]
set mismatched [lmap name [dict keys $lef_bits] {
  if {![dict exists $view_bits $name] || [dict get $view_bits $name] eq [dict get $lef_bits $name]} continue
  string cat $name " (" [dict get $view_bits $name] " for " [dict get $lef_bits $name] ")"
}]
if {[llength $missing]} {
  fail "[llength $missing] LEF pins missing from the view" $missing
}
if {[llength $extra]} {
  fail "[llength $extra] view pins not in the LEF" $extra
}
if {[llength $mismatched]} {
  fail "[llength $mismatched] pins whose direction differs from the LEF" $mismatched
}
puts "$label: against the RTL's [dict size $rtl_ports] ports and the LEF's [dict size $lef_bits] signal pins"

# CLOCK PINS
# The top's tree step reads the partition's insertion from the clock pins' tree arcs.
if {[lsort $clocks] ne [lsort $::env(HANDOFF_CLOCKS)]} {
  fail "clock pins are {[lsort $clocks]}, not {[lsort $::env(HANDOFF_CLOCKS)]}"
}
set arcs {}
set role_counts {}
foreach arc [join [get_timing_edges -of_objects $cell]] {
  set from [expr {[$arc from] eq "NULL" ? "" : [get_full_name [$arc from]]}]
  set to [get_full_name [$arc to]]
  dict incr role_counts [$arc role]
  dict lappend arcs to:$to [$arc role]
  if {$from ne ""} {
    dict lappend arcs from:$from [$arc role]
  }
}
foreach clock $::env(HANDOFF_CLOCKS) {
  set roles [expr {[dict exists $arcs to:$clock] ? [dict get $arcs to:$clock] : {}}]
  if {"min clock tree path" ni $roles || "max clock tree path" ni $roles} {
    fail "clock pin $clock has no tree insertion arcs"
  }
}

# ARCS AT TIMED PORTS
# Inputs need a setup arc where the layout times setup, and a hold arc where it times hold. Outputs
# need an arc that ends on them.
set stream [open $::env(HANDOFF_PORTS)]
set without {}
set checked 0
foreach line [split [read $stream] \n] {
  if {$line eq ""} continue
  if {[llength $line] != 5} {
    cannot_run "unread line in $::env(HANDOFF_PORTS): $line"
  }
  lassign $line name direction constrained timed_setup timed_hold
  if {!$constrained || [lsearch -exact $::env(HANDOFF_CLOCKS) $name] >= 0} continue
  incr checked
  set roles [expr {[dict exists $arcs to:$name] ? [dict get $arcs to:$name] : {}}]
  set starting [expr {[dict exists $arcs from:$name] ? [dict get $arcs from:$name] : {}}]
  set needs {}
  if {$direction eq "input"} {
    if {$timed_setup && "setup" ni $roles && "combinational" ni $starting} {
      lappend needs setup
    }
    if {$timed_hold && "hold" ni $roles && "combinational" ni $starting} {
      lappend needs hold
    }
  } elseif {($timed_setup || $timed_hold) && ![llength $roles]} {
    lappend needs delay
  }
  if {[llength $needs]} {
    lappend without "$name ([join $needs {, }])"
  }
}
close $stream
if {[llength $without]} {
  fail "[llength $without] timed ports without their arcs" $without
}
set supplied [lmap name $view_supplies {expr {[dict exists $arcs to:$name] || [dict exists $arcs from:$name] ? $name : [continue]}}]
if {[llength $supplied]} {
  fail "supply pins with timing arcs" $supplied
}
puts "$label: $checked ports with a delay checked, arcs by role [join [lmap {role count} $role_counts {string cat $role " " $count}] {, }]"

if {[llength $failures]} {
  puts "$label FAIL [join $failures {; }]"
  exit 1
}
puts "$label PASS [dict size $view_ports] ports against the RTL, [dict size $view_bits] bits against the LEF, clocks [join [lsort $clocks] {, }], arcs at every timed port"
exit 0
