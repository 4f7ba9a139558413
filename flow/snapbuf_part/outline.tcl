# OUTLINE FROM THE NETLIST
# Standard cells and macros fill 54% of the core at the start. Each DFFHQN counts at the size of the
# SDFH that replaces it after the floorplan, since the scan swap is one for one.
set block [ord::get_db_block]
set db [ord::get_db]
set micron [$block getDbUnitsPerMicron]

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(.+)$} [$master getName] -> drive vt]} {
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$master eq "NULL"} {
      error "outline.tcl: no SDFHx${drive}_ASAP7_75t_$vt for [$inst getName]"
    }
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
if {$cell_area == 0.0 || $macro_area == 0.0} {
  error "outline.tcl: no standard cells or no macros in the netlist"
}

# CORE SIZE
# The core keeps two rows (0.54 um) of margin on every side, and the outline keeps the shape of the
# first one (114.048 um by 108.0 um), for which the top's columns and strips were laid out.
set utilization 0.54
set margin 0.54
set aspect [expr {114.048 / 108.0}]
set core_area [expr {($cell_area + $macro_area) / $utilization}]

# Height from (aspect * H - 2 * margin) * (H - 2 * margin) = core area
set b [expr {-2.0 * $margin * ($aspect + 1.0)}]
set c [expr {4.0 * $margin * $margin - $core_area}]
set height [expr {(-$b + sqrt($b * $b - 4.0 * $aspect * $c)) / (2.0 * $aspect)}]
set width [expr {$aspect * $height}]

# Width on 0.432 um, the common multiple of the 0.054 um site and the 0.048 um M5 pitch. Height on
# 2.16 um, the common multiple of the 0.27 um row and the 0.048 um M4 pitch. The reserved M6 tracks
# count from the die's own grid, so their phase holds for any height.
set width_step [expr {round(0.432 * $micron)}]
set height_step [expr {round(2.16 * $micron)}]
set width_dbu [expr {round($width * $micron / $width_step) * $width_step}]
set height_dbu [expr {round($height * $micron / $height_step) * $height_step}]
set margin_dbu [expr {round($margin * $micron)}]

set die_width [format %.3f [expr {double($width_dbu) / $micron}]]
set die_height [format %.3f [expr {double($height_dbu) / $micron}]]
set core_right [format %.3f [expr {double($width_dbu - $margin_dbu) / $micron}]]
set core_top [format %.3f [expr {double($height_dbu - $margin_dbu) / $micron}]]
set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list $margin $margin $core_right $core_top]

set final_core [expr {double($width_dbu - 2 * $margin_dbu) * ($height_dbu - 2 * $margin_dbu) / $micron / $micron}]
set start_utilization [expr {100.0 * ($cell_area + $macro_area) / $final_core}]
utl::info FLW 904 [format "Outline %s by %s um from cells %.0f um2 and macros %.0f um2, core %.0f um2, start utilization %.1f%%." \
  $die_width $die_height $cell_area $macro_area $final_core $start_utilization]
