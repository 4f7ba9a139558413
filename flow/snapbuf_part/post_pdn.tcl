# M6 SUPPLY STRAPS
# The reserved tracks leave room only for single-width M6 wires, and pdngen inserts no via from M5 to
# a 0.032 um M6 strap (PDN-0110 at every crossing) and then drops the straps, so they are drawn here.
# Each pair sits on tracks 32n+13 (VDD) and 32n+14 (VSS) of the die's M6 grid, across the die, with
# the kit's VIA56 where it crosses a narrow M5 strap of its net. Every strap is a supply pin.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set m5 [$tech findLayer M5]
set m6 [$tech findLayer M6]
set via [$tech findVia VIA56]
set die [$block getDieArea]
set core [$block getCoreArea]
set half [expr {[$m6 getWidth] / 2}]
set narrow [expr {round(0.024 * [$block getDbUnitsPerMicron])}]
set track_ys [[$block findTrackGrid $m6] getGridY]

foreach net_name {VDD VSS} phase {13 14} {
  set net [$block findNet $net_name]
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
    $bterm setIoType INOUT
    $bterm setSigType [$net getSigType]
  }

  # Narrow M5 straps of the net
  set columns {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $m5 || [$box getDX] != $narrow} continue
      lappend columns [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax]]
    }
  }
  if {![llength $columns]} {
    error "post_pdn.tcl: no narrow M5 strap on $net_name"
  }

  set swire [odb::dbSWire_create $net ROUTED]
  set straps 0
  set vias 0
  set index 0
  foreach y $track_ys {
    if {$index % 32 == $phase && $y - $half >= [$core yMin] && $y + $half <= [$core yMax]} {
      odb::dbSBox_create $swire $m6 [$die xMin] [expr {$y - $half}] [$die xMax] [expr {$y + $half}] STRIPE
      foreach column $columns {
        lassign $column x bottom top
        if {$y - $half >= $bottom && $y + $half <= $top} {
          odb::dbSBox_create $swire $via $x $y STRIPE
          incr vias
        }
      }
      set pin [odb::dbBPin_create $bterm]
      odb::dbBox_create $pin $m6 [$die xMin] [expr {$y - $half}] [$die xMax] [expr {$y + $half}]
      $pin setPlacementStatus FIRM
      incr straps
    }
    incr index
  }
  utl::info FLW 971 "$net_name: $straps M6 straps, $vias vias to M5."
}

# The reserved tracks are blocked after the grid, so that pdngen does not trim straps against them.
source $::env(PROJECT_ROOT)/flow/common/reserved_tracks.tcl
