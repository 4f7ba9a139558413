set block [ord::get_db_block]

# Mean and spread of a partition's own tree from its clock pin, from the
# partition's sign-off at SS. The estimate through the hierarchy takes the
# spread evenly about the mean.
set partition_trees {clk {268.0 65.0} mem_clk {273.0 91.0}}

estimate_parasitics -placement
set ::clock_report [open $::env(REPORTS_DIR)/4_cts_clock_trunk.rpt w]

proc statistics {values} {
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $mean
}

proc report_line {text} {
  puts $::clock_report $text
  utl::report $text
}

# PARTITION PINS
set hierarchy {}
foreach clock {clk mem_clk} {
  set arrivals {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set arrival [get_property [get_pins [$inst getName]/$clock] arrival_max_rise]
    lappend arrivals $arrival
    report_line [format "%-8s %-8s pin %6.1f ps" $clock [$inst getName] $arrival]
  }
  lassign [statistics $arrivals] low high mean
  report_line [format "%-8s pins %6.1f to %6.1f ps, mean %6.1f ps, spread %5.1f ps" $clock $low $high $mean [expr {$high - $low}]]
  lassign [dict get $partition_trees $clock] tree spread
  dict set hierarchy $clock [list [expr {$low + $tree - $spread / 2}] [expr {$high + $tree + $spread / 2}]]
}

# TOP REGISTERS
# The partitions' timing models count as registers too, so they are left out.
set arrivals {}
set by_pin [dict create]
foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {[[[$iterm getInst] getMaster] isBlock]} continue
  set arrival [get_property $pin arrival_max_rise]
  lappend arrivals $arrival
  dict set by_pin $iterm $arrival
}
lassign [statistics $arrivals] low high mean
report_line [format "clk      top registers %d, %6.1f to %6.1f ps, mean %6.1f ps" [llength $arrivals] $low $high $mean]
lassign [dict get $hierarchy clk] first last
dict set hierarchy clk [list [expr {min($first, $low)}] [expr {max($last, $high)}]]

# PORT REGISTERS
# The first and last register of every path from or to a data port. The
# clocks and the scan enable, which every scan flop sees, are left out.
set inputs {}
set outputs {}
foreach port [concat [all_inputs] [all_outputs]] {
  if {[get_name $port] in {clk mem_clk scan_en}} continue
  if {[get_property $port direction] eq "input"} {
    lappend inputs $port
  } else {
    lappend outputs $port
  }
}
set registers [dict create]
foreach {side ports end} [list -from $inputs endpoint -to $outputs startpoint] {
  foreach path [find_timing_paths $side $ports -path_delay max -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set iterm [sta::sta_to_db_pin [get_property $path $end]]
    if {$iterm eq "NULL" || $iterm eq ""} continue
    set clock_pin [[$iterm getInst] findITerm CLK]
    if {$clock_pin ne "NULL" && [dict exists $by_pin $clock_pin]} {
      dict set registers $clock_pin [dict get $by_pin $clock_pin]
    }
  }
}
lassign [statistics [dict values $registers]] low high mean
report_line [format "clk      port registers %d, %6.1f to %6.1f ps, mean %6.1f ps, %+5.1f and %+5.1f ps from it" \
  [dict size $registers] $low $high $mean [expr {$low - $mean}] [expr {$high - $mean}]]

# THROUGH THE HIERARCHY
dict for {clock range} $hierarchy {
  lassign $range low high
  report_line [format "%-8s through the hierarchy %6.1f to %6.1f ps, skew %5.1f ps" $clock $low $high [expr {$high - $low}]]
}

# BUFFERS
set counts [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  foreach {kind pattern} {delay clock_delay_* tap clock_tap_* trunk trunk_* branch branch_* tree clkbuf_* tree delaybuf_* dummy clkload*} {
    if {[string match $pattern $name]} {
      dict incr counts $kind
      break
    }
  }
}
report_line "buffers: [join [lmap {kind count} $counts {list $kind $count}] {, }]"
close $::clock_report
