set insertion_limit 600.0
set skew_limit 100.0
set clock_failures {}

# SINKS
# Every flop and every macro clock pin of the top and of the eight partitions. Clock gates pass the
# clock on and are no sinks.
set sinks [get_pins [all_registers -clock_pins]]
foreach macro [get_cells -hierarchical -filter "ref_name =~ fake*"] {
  foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
    if {[get_property $pin is_clock]} {
      lappend sinks $pin
    }
  }
}

# LATENCY
# The late arrival of the rising edge at each sink, with the derates and the slow corner's parasitics,
# so the skew is the spread of those arrivals across the whole domain.
set unclocked 0
set latencies {}
foreach pin [lsort -unique $sinks] {
  if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} continue
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    incr unclocked
    continue
  }
  set name [get_full_name $pin]
  set level top
  regexp {^(u_part\d)/} $name -> level
  dict lappend latencies [get_full_name $clocks] [list [get_property $pin arrival_max_rise] $level $name]
}
if {$unclocked > 0} {
  puts "CLOCK TARGETS: $unclocked sinks see no clock or more than one"
  lappend clock_failures "$unclocked sinks without one clock"
}

foreach clock_name {clk mem_clk} {
  if {![dict exists $latencies $clock_name]} {
    puts "CLOCK TARGETS FAIL $clock_name reaches no sink"
    exit 1
  }
  set sorted [lsort -real -index 0 [dict get $latencies $clock_name]]
  lassign [lindex $sorted 0] earliest - earliest_pin
  lassign [lindex $sorted end] latest - latest_pin
  set skew [expr {$latest - $earliest}]
  puts [format "CLOCK %s: %d sinks, insertion %.1f ps at %s, earliest %.1f ps at %s, skew %.1f ps" \
    $clock_name [llength $sorted] $latest $latest_pin $earliest $earliest_pin $skew]

  set by_level {}
  foreach entry $sorted {
    dict lappend by_level [lindex $entry 1] [lindex $entry 0]
  }
  foreach level [lsort [dict keys $by_level]] {
    set values [dict get $by_level $level]
    puts [format "CLOCK %s %-7s %5d sinks, %.1f to %.1f ps" $clock_name $level [llength $values] \
      [lindex $values 0] [lindex $values end]]
  }

  if {$latest > $insertion_limit} {
    lappend clock_failures [format "%s insertion %.1f ps" $clock_name $latest]
  }
  if {$skew > $skew_limit} {
    lappend clock_failures [format "%s skew %.1f ps" $clock_name $skew]
  }
}

if {[llength $clock_failures]} {
  puts "CLOCK TARGETS FAIL [join $clock_failures {, }]"
} else {
  puts "CLOCK TARGETS PASS insertion at most $insertion_limit ps, skew at most $skew_limit ps"
}
