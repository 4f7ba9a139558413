source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set stage $::env(CHECK_STAGE)
# The route stage is judged before its fillers, which the flow writes before any hook can connect
# them. The final step connects them. The ECO round connects its own.
set design [dict get {synth 1_synth.odb floorplan 2_floorplan.odb gplace 3_3_place_gp.odb place 3_place.odb
  cts 4_cts.odb route 5_2_route.odb eco 5_route.odb} $stage]
read_db $::env(RESULTS_DIR)/$design
set block [ord::get_db_block]
set failures {}

# CONSTRAINTS AS WRITTEN
# Read the committed SDC, not the flow's copy, so that a name which matches nothing still shows.
# Once the tree is built, the SDC refers the port delays to the mean clock arrival.
if {$stage in {cts route eco}} {
  set ::clock_tree_built 1
}
puts "CHECK sdc begin"
read_sdc $::env(SDC_FILE)
puts "CHECK sdc end"
source $::env(LAYER_PARASITICS_FILE)

# UNCONSTRAINED ENDPOINTS
# check_setup also reports ports without a delay, unclocked registers and loops.
if {![check_setup -verbose]} {
  lappend failures "check_setup is not clean"
}

# MACROS
# Fixed, inside the core and clear of each other
if {$stage ne "synth"} {
  set core [$block getCoreArea]
  set placed {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {![$inst isFixed]} {
      lappend failures "macro [$inst getName] is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend failures "macro [$inst getName] leaves the core"
    }
    foreach other $placed {
      lassign $other name other_box
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend failures "macros [$inst getName] and $name overlap"
      }
    }
    lappend placed [list [$inst getName] $box]
  }
  if {$stage in {place cts route eco} && [catch {check_placement -verbose} message]} {
    lappend failures "check_placement: $message"
  }
}

# SUPPLIES
if {$stage ne "synth"} {
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
  # Before detailed placement, cells sit off the rows, so only the grid itself is checked.
  set floorplanning [expr {$stage in {floorplan gplace} ? "-floorplanning" : ""}]
  foreach name {VDD VSS} {
    if {[catch {check_power_grid -net $name {*}$floorplanning} message]} {
      lappend failures "check_power_grid $name: $message"
    }
  }
}

# TIMING AT THE SLOW CORNER
if {$stage in {gplace place cts}} {
  estimate_parasitics -placement
  report_checks -corner slow -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end
  report_checks -corner slow -path_delay max -group_path_count 1 -fields {fanout cap slew} -digits 1
  report_worst_slack -max -digits 1
  report_tns -digits 1
  if {$stage eq "cts"} {
    report_worst_slack -min -digits 1
    report_clock_latency -digits 1
  }
}

foreach failure $failures {
  puts "CHECK FAIL $failure"
}
if {[llength $failures]} {
  exit 1
}
puts "CHECK PASS $stage"
