set session $::env(HANDOFF_SESSION)
set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)

proc cannot_run {message} {
  puts "HANDOFF TIMING $::session $::mode $::corner FAIL cannot run: $message"
  exit 1
}

# TOP ON THE PARTITION'S LIBERTY
# The top's netlist, its SPEF and SDC, with each partition instance timed by the view. The views are
# written from an SDC without a driving cell, so that the top's own drivers count once.
if {$session eq "liberty"} {
  set inputs [concat $::env(HANDOFF_LIBS) $::env(HANDOFF_PART_VIEW) $::env(HANDOFF_TOP_NETLIST) \
    $::env(HANDOFF_TOP_SPEF) $::env(HANDOFF_SDC)]
  foreach file $inputs {
    if {![file readable $file]} {
      cannot_run "missing $file"
    }
  }
  suppress_msg 1212
  foreach library [concat $::env(HANDOFF_LIBS) $::env(HANDOFF_PART_VIEW)] {
    read_liberty $library
  }
  read_verilog $::env(HANDOFF_TOP_NETLIST)
  if {![link_design snapbuf]} {
    cannot_run "snapbuf did not link"
  }

  # The top's own clock gates pass no clock with scan_en held, as in the flat session.
  source [file join [file dirname [info script]] register_clocks.tcl]
  if {$mode eq "shift" && [catch {free_clock_gate_test_pins} scan_enable]} {
    cannot_run $scan_enable
  }
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(HANDOFF_TOP_SPEF)] 1]
  read_spef $::env(HANDOFF_TOP_SPEF)
  sta::set_path_divider /
  set ::env(SIGNOFF_MODE) $mode
  set ::clock_tree_built 1
  read_sdc $::env(HANDOFF_SDC)
  set_propagated_clock [all_clocks]
  set_cmd_units -time ps -capacitance fF
  set partitions [lsort [lmap cell [get_cells -filter "ref_name == snapbuf_part" *] {get_full_name $cell}]]
  if {$partitions ne {u_part0 u_part1 u_part2 u_part3 u_part4 u_part5 u_part6 u_part7}} {
    cannot_run "partition instances are {$partitions}"
  }

  lassign [register_clock_count] registers_clocked registers_unclocked
  puts "HANDOFF TIMING $session $mode $corner registers: $registers_clocked clocked, [llength $registers_unclocked] without a clock"
  if {$mode eq "shift"} {
    if {[catch {check_scan_enable_loads {*}$scan_enable} message]} {
      cannot_run $message
    }
    puts "HANDOFF TIMING $session $mode $corner: $message"
  }
  set reached 1
}

# FLAT
# scripts/flat_timing.tcl builds the flat session and ends it with exit, which here returns to this
# script instead. It sets failures once it has timed the design, so a session that stops earlier
# cannot be compared.
if {$session eq "flat"} {
  rename exit flat_exit
  proc exit {{code 0}} {
    return -code error -errorcode FLAT_EXIT "flat timing ended with $code"
  }
  catch {source [file join [file dirname [info script]] flat_timing.tcl]}
  rename exit {}
  rename flat_exit exit
  proc cannot_run {message} {
    puts "HANDOFF TIMING $::session $::mode $::corner FAIL cannot run: $message"
    exit 1
  }
  if {![info exists failures]} {
    cannot_run "flat_timing.tcl stopped before timing the design"
  }
  puts "HANDOFF TIMING $session $mode $corner registers: $registers_clocked clocked, [llength $registers_unclocked] without a clock"
  set reached 1
}
if {![info exists reached]} {
  cannot_run "HANDOFF_SESSION must be liberty or flat"
}
# A register without a clock drops its paths from the port groups.
if {[llength $registers_unclocked]} {
  cannot_run "[llength $registers_unclocked] registers without a clock, first [lrange $registers_unclocked 0 4]"
}

# PORT GROUPS
# Worst setup and hold through each group of a partition's pins. Seen through the view, a partition
# input ends its path at the pin and an output starts it at the clock pin, so the view's inputs are
# endpoints. In the flat session every pin is passed through.
set groups {
  channel_inputs  {axi_* input}
  channel_outputs {axi_* output}
  lane_inputs     {in_* input}
  dump            {dump_* any}
  scan            {{scan_in* scan_out*} any}
}
proc worst {side pins direction} {
  global session
  set through [expr {$session eq "liberty" && $direction eq "input" ? "-to" : "-through"}]
  set paths [find_timing_paths $through $pins -path_delay $side -group_path_count 1 -endpoint_path_count 1]
  set best {}
  foreach path $paths {
    set slack [get_property $path slack]
    if {$slack eq "" || $slack eq "INF" || abs($slack) > 1e6} continue
    if {$best eq "" || $slack < [lindex $best 0]} {
      set best [list $slack [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
  }
  return $best
}
set stream [open $::env(HANDOFF_RESULT) w]
foreach instance $partitions {
  foreach {group selection} $groups {
    lassign $selection patterns direction
    set pins {}
    foreach pattern $patterns {
      foreach pin [get_pins -quiet $instance/$pattern] {
        set pin_direction [get_property $pin direction]
        if {$direction in {input output} && $pin_direction ne $direction} continue
        lappend pins $pin
      }
    }
    if {![llength $pins]} {
      cannot_run "$instance has no pins in group $group"
    }
    foreach side {max min} check {setup hold} {
      set inputs [lmap pin $pins {expr {[get_property $pin direction] eq "input" ? $pin : [continue]}}]
      set outputs [lmap pin $pins {expr {[get_property $pin direction] eq "output" ? $pin : [continue]}}]
      set found {}
      foreach {part part_direction} [list $inputs input $outputs output] {
        if {![llength $part]} continue
        set result [worst $side $part $part_direction]
        if {$result ne "" && ($found eq "" || [lindex $result 0] < [lindex $found 0])} {
          set found $result
        }
      }
      if {$found eq ""} {
        puts $stream "$instance $group $check none - -"
      } else {
        lassign $found slack start end
        puts $stream [format "%s %s %s %.1f %s %s" $instance $group $check $slack $start $end]
      }
    }
  }
}
close $stream
puts "HANDOFF TIMING $session $mode $corner PASS [llength $partitions] partitions, groups written to $::env(HANDOFF_RESULT)"
exit 0
