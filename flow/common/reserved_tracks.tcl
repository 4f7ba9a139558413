# RESERVED TRACKS
# One track in four of each listed layer belongs to chip routing over the whole outline: tracks 0, 4, 8
# and so on of the die's grid. A routing blockage one wire wide sits on each of them. A partition must be
# placed in the top at a y that keeps this phase (a multiple of four M6 pitches, 0.256 um).
proc reserve_tracks {block layer_name} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if {$grid eq "NULL"} {
    error "reserved_tracks.tcl: $layer_name has no tracks"
  }
  set die [$block getDieArea]
  set half [expr {[$layer getWidth] / 2}]
  set count 0
  set index 0
  foreach y [$grid getGridY] {
    if {$index % 4 == 0} {
      odb::dbObstruction_create $block $layer [$die xMin] [expr {$y - $half}] [$die xMax] [expr {$y + $half}]
      incr count
    }
    incr index
  }
  utl::info FLW 902 "Reserved $count $layer_name tracks for chip routing."
}

foreach layer_name $::env(RESERVED_TRACK_LAYERS) {
  reserve_tracks [ord::get_db_block] $layer_name
}
