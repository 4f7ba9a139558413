set level $::env(HANDOFF_LEVEL)
set mode $::env(HANDOFF_MODE)
set label "HANDOFF SDC $level $mode"

proc cannot_run {message} {
  puts "$::label FAIL cannot run: $message"
  exit 1
}

foreach file [concat $::env(HANDOFF_SLOW_LIBS) $::env(HANDOFF_FAST_LIBS) $::env(HANDOFF_DESIGN) \
    $::env(HANDOFF_SLOW_SPEF) $::env(HANDOFF_FAST_SPEF) $::env(HANDOFF_SDC)] {
  if {![file readable $file]} {
    cannot_run "missing $file"
  }
}

# LAYOUT AT BOTH CORNERS
# The level's SDC refers its port budgets to the mean clock arrival at its registers and, with both
# corners loaded, takes the register nearest that mean at both and the tighter corner's channel
# budgets, as the layout flow does.
define_corners slow fast
foreach corner {slow fast} {
  foreach library $::env(HANDOFF_[string toupper $corner]_LIBS) {
    read_liberty -corner $corner $library
  }
}
read_db $::env(HANDOFF_DESIGN)
if {[[ord::get_db_block] getName] ne $level} {
  cannot_run "the database is not $level"
}
foreach corner {slow fast} {
  set spef $::env(HANDOFF_[string toupper $corner]_SPEF)
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
  read_spef -corner $corner $spef
  sta::set_path_divider /
}

set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
set written $::env(HANDOFF_OUT).written
write_sdc -no_timestamp $written

# REASONS
# Each exception of the written file gets the reason that the level's SDC gives beside it, found by
# what the command names. An exception that matches no reason stops the file.
set reasons {
  {^set_case_analysis .*scan_en} "Mode: scan_en is held low in func and high in shift."
  {^set_case_analysis .*u_part.*/axi_} "Fields that the burst format fixes are tied inside the partitions."
  {^set_multicycle_path -setup.*scan_} "Scan data moves only in shift mode, at the 10 ns shift clock, so outside it setup on the scan ports is held to that period."
  {^set_multicycle_path -hold.*scan_} "Hold on the scan ports stays at the launch edge."
  {^set_max_delay .*-from \[get_clocks \{\S+\}\] *-to \[get_clocks} "Every crossing between clk and mem_clk ends in a two-stage synchronizer or in a word that a synchronized toggle or Gray pointer qualifies, and one core period keeps the word settled."
  {^set_false_path -hold .*-from \[get_clocks \{\S+\}\] *-to \[get_clocks} "The clocks are asynchronous, so hold between them has no meaning."
  {^set_max_delay .*-from .*rst_n} "Each reset is asserted asynchronously and reaches only its synchronizers' first stages, within one period of its clock."
  {^set_false_path -hold .*rst_n} "A synchronizer resolves either arrival, so the resets have no hold check."
}
set stream [open $written]
set lines [split [string trimright [read $stream] \n] \n]
close $stream
file delete $written

set commands {}
set command ""
foreach line $lines {
  append command $line
  if {[string index $line end] eq "\\"} {
    append command \n
    continue
  }
  lappend commands $command
  set command ""
}

set unexplained {}
set exceptions 0
set output {}
lappend output "# Written by make handoff (scripts/handoff_sdc.tcl) from constraints/$level.sdc, mode $mode."
lappend output "# Each port budget stands as a number against the register or pin that the level's SDC takes its"
lappend output "# reference from, chosen on the routed layout with the slow and fast corners loaded, so the file"
lappend output "# needs no other script."
lappend output "set_units -time ps -capacitance fF"
foreach command $commands {
  if {[regexp {^(set_case_analysis|set_multicycle_path|set_max_delay|set_min_delay|set_false_path|set_disable_timing|set_clock_groups)} $command]} {
    set flat [string map {"\\\n" " "} $command]
    set reason ""
    foreach {pattern text} $reasons {
      if {[regexp $pattern $flat]} {
        set reason $text
        break
      }
    }
    if {$reason eq ""} {
      lappend unexplained [lindex [split $command \n] 0]
    } else {
      lappend output "# $reason"
      incr exceptions
    }
  }
  lappend output $command
}
if {[llength $unexplained]} {
  puts "$label FAIL [llength $unexplained] exceptions without a reason, first [lindex $unexplained 0]"
  exit 1
}
if {[regexp {source|at_mean_arrival|mean_clock_arrival} [join $output \n]]} {
  puts "$label FAIL the written file still calls the sign-off tool's script"
  exit 1
}
set stream [open $::env(HANDOFF_OUT) w]
puts $stream [join $output \n]
close $stream
puts "$label PASS [llength $commands] commands, $exceptions exceptions with their reasons, in $::env(HANDOFF_OUT)"
exit 0
