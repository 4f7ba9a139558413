# SUPPLY STACKS
source $::env(PROJECT_DIR)/flow/snapbuf/supply_stacks.tcl

# BUMP FEEDS
# The chip's bumps stand in a checkerboard, each rail on a 50 um pitch both
# ways, with 16 um pads. Each bump feeds the nearest M9 strap of its rail, and
# the part of that strap under the pad becomes a supply pin of the block.
# The grid trims a strap after its last via, so near the north and south edges
# a pad may cover only the end of its strap.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set m9 [[ord::get_db_tech] findLayer M9]
set pitch [expr {50 * $dbu}]
set pad [expr {16 * $dbu}]

foreach {net_name first_x first_y} [list VDD [expr {25 * $dbu}] [expr {25 * $dbu}] VSS [expr {50 * $dbu}] [expr {50 * $dbu}]] {
  set net [$block findNet $net_name]
  set straps {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m9} {
        lappend straps [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
      }
    }
  }
  set bterm [odb::dbBTerm_create $net $net_name]
  $bterm setIoType INOUT
  $bterm setSigType [$net getSigType]
  set count 0
  for {set x $first_x} {$x < [$die xMax]} {incr x $pitch} {
    for {set y $first_y} {$y < [$die yMax]} {incr y $pitch} {
      set nearest {}
      set distance [$die dx]
      foreach strap $straps {
        lassign $strap x0 x1 y0 y1
        if {$y + $pad / 2 < $y0 || $y - $pad / 2 > $y1} continue
        set offset [expr {abs(($x0 + $x1) / 2 - $x)}]
        if {$offset < $distance} {
          set distance $offset
          set nearest $strap
        }
      }
      if {$nearest eq ""} {
        utl::error FLW 931 "no M9 $net_name strap under the bump at [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]"
      }
      lassign $nearest x0 x1 y0 y1
      set pin [odb::dbBPin_create $bterm]
      odb::dbBox_create $pin $m9 $x0 [expr {max($y - $pad / 2, $y0)}] $x1 [expr {min($y + $pad / 2, $y1)}]
      $pin setPlacementStatus FIRM
      incr count
    }
  }
  utl::info FLW 932 "$count $net_name bumps on M9"
}

source $::env(PROJECT_DIR)/flow/snapbuf/reserved_tracks.tcl
