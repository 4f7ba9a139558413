# CHAIN OUTPUT TIES
# Synthesis drives the top's tied scan outputs through port buffers from one
# tie cell, and the common stitch script takes a chain output only from a tie
# of its own. Each stitched output gets a fresh tie, and buffers and ties left
# without a load go.
set block [ord::get_db_block]
set tie_master [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L]
set first_chain $::env(SCAN_FIRST_CHAIN)
set chain_count [llength $::env(SCAN_CHAIN_CLOCKS)]

proc remove_unloaded {net} {
  if {[llength [$net getBTerms]] > 0} return
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads > 0} return
  foreach driver $drivers {
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    foreach input $inputs {
      remove_unloaded $input
    }
  }
  odb::dbNet_destroy $net
}

for {set chain $first_chain} {$chain < $first_chain + $chain_count} {incr chain} {
  set port [$block findBTerm "scan_out\[$chain\]"]
  set old_net [$port getNet]
  $port disconnect
  remove_unloaded $old_net
  set net [odb::dbNet_create $block "scan_out_tie_$chain"]
  $port connect $net
  set tie [odb::dbInst_create $block $tie_master "scan_out_tie_$chain"]
  [$tie findITerm L] connect $net
}

# STITCHING
source $::env(PROJECT_DIR)/flow/common/scan_stitch.tcl
source $::env(PROJECT_DIR)/flow/common/supply_connect.tcl

# TOP CHAIN PINS
# The chains follow the placed flops, so the pins of each top chain move to
# the west or east edge level with its first and last flop. Left beside the
# clocks, the northern chains missed their 500 ps port budgets by 210 ps.
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
set m4 [[ord::get_db_tech] findLayer M4]
lassign [[$block findTrackGrid $m4] getGridPatternY 0] track_origin track_count track_pitch

# Side pin heights already taken, in database units
set taken {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box xMin] <= [$die xMin] + $dbu || [$box xMax] >= [$die xMax] - $dbu} {
        lappend taken [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
  }
}

proc free_track {y} {
  upvar track_origin origin track_pitch pitch taken taken
  set base [expr {$origin + round(double($y - $origin) / $pitch) * $pitch}]
  for {set step 0} {$step < 4000} {incr step} {
    foreach candidate [list [expr {$base + $step * $pitch}] [expr {$base - $step * $pitch}]] {
      set clear 1
      foreach other $taken {
        if {abs($other - $candidate) < 3 * $pitch} {
          set clear 0
          break
        }
      }
      if {$clear} {
        lappend taken $candidate
        return $candidate
      }
    }
  }
  error "post_global_place.tcl: no free side track near $y"
}

for {set chain $first_chain} {$chain < $first_chain + $chain_count} {incr chain} {
  foreach {direction pin_name} {input SI output QN} {
    set port_name [expr {$direction eq "input" ? "scan_in\[$chain\]" : "scan_out\[$chain\]"}]
    set bterm [$block findBTerm $port_name]
    set flop ""
    foreach iterm [[$bterm getNet] getITerms] {
      if {[[$iterm getMTerm] getName] eq $pin_name} {
        set flop [$iterm getInst]
      }
    }
    if {$flop eq ""} {
      error "post_global_place.tcl: $port_name reaches no chain flop"
    }
    set box [$flop getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [free_track [expr {([$box yMin] + [$box yMax]) / 2}]]
    set width [expr {[$die dx] / double($dbu)}]
    set edge [expr {$x < $middle ? 0.12 : $width - 0.12}]
    place_pin -pin_name $port_name -layer M4 -location [list $edge [expr {double($y) / $dbu}]] \
      -pin_size {0.24 0.024} -force_to_die_boundary
    utl::info FLW 955 "$port_name at [expr {$x < $middle ? "west" : "east"}] edge,\
      [format %.3f [expr {double($y) / $dbu}]] um, beside [$flop getName]"
  }
}
