# OUTLINE FROM THE PARTITION
# The die holds two columns of four partitions, read from the abstract that the floorplan loads.
set block [ord::get_db_block]
set db [ord::get_db]
set tech [$db getTech]
set micron [$block getDbUnitsPerMicron]

set master [$db findMaster snapbuf_part]
if {$master eq "NULL" || ![$master isBlock]} {
  error "outline.tcl: no snapbuf_part abstract loaded (ADDITIONAL_LEFS)"
}
set part_width [$master getWidth]
set part_height [$master getHeight]

# GRIDS
proc gcd {a b} {
  while {$b != 0} {
    lassign [list $b [expr {$a % $b}]] a b
  }
  return $a
}
proc lcm {a b} {
  return [expr {$a / [gcd $a $b] * $b}]
}
proc pitch {layer_name} {
  return [[[[ord::get_db] getTech] findLayer $layer_name] getPitch]
}

set site_width ""
foreach library [$db getLibs] {
  set site [$library findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    set site_width [$site getWidth]
    break
  }
}
if {$site_width eq ""} {
  error "outline.tcl: no site $::env(PLACE_SITE)"
}

# The width ends on whole sites and whole vertical tracks. The height ends on whole horizontal
# tracks and on a whole period of the reserved M6 tracks (one in four), which is also the row step
# of partitions.tcl, so the north strip keeps the same track phase as the south one.
set width_step [lcm $site_width [lcm [pitch M3] [lcm [pitch M5] [pitch M7]]]]
set height_step [lcm [pitch M2] [lcm [pitch M4] [expr {4 * [pitch M6]}]]]

# SIZES
# Channels of 12 um between rows, and a centre channel two M5 tracks narrower, as partitions.tcl
# places them. The side strips hold the memory ports at the partitions' outer edges. The south
# strip takes the beamlet input and the north strip the merge of the dump chains.
set channel [expr {round(12.0 * $micron)}]
set centre_channel [expr {$channel - 2 * [pitch M5]}]
set side_strip [expr {round(7.0 * $micron)}]
set end_strip [expr {round(20.0 * $micron)}]
set margin [expr {round(1.08 * $micron)}]

set width [expr {2 * $part_width + $centre_channel + 2 * $side_strip}]
set height [expr {4 * $part_height + 3 * $channel + 2 * $end_strip}]
set width [expr {($width + $width_step - 1) / $width_step * $width_step}]
set height [expr {($height + $height_step - 1) / $height_step * $height_step}]

proc microns {value} {
  return [format %.3f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]]
}
set ::env(DIE_AREA) [list 0 0 [microns $width] [microns $height]]
set ::env(CORE_AREA) [list [microns $margin] [microns $margin] \
  [microns [expr {$width - $margin}]] [microns [expr {$height - $margin}]]]

utl::info FLW 971 [format "Outline %s by %s um (height over width %.3f) from partitions of %s by %s um." \
  [microns $width] [microns $height] [expr {double($height) / $width}] \
  [microns $part_width] [microns $part_height]]
