# TRACKS
# The reserved M6 and M7 tracks are 0, 4, 8 and so on from the die origin
# (reserved_tracks.tcl). Stacks use M6 tracks 1 and 3 and M7 tracks 1 to 3 of
# each group of four, whose shapes keep 32 nm from every reserved wire band,
# and never draw M6 or M7 wider than one track across its direction.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set m5 [$tech findLayer M5]
set m6 [$tech findLayer M6]
set m7 [$tech findLayer M7]
set m8 [$tech findLayer M8]
set via56 [$tech findVia VIA56]
set via67 [$tech findVia VIA67]
set via78 [$tech findVia VIA78]
lassign [[$block findTrackGrid $m6] getGridPatternY 0] m6_origin m6_count m6_pitch
lassign [[$block findTrackGrid $m7] getGridPatternX 0] m7_origin m7_count m7_pitch

proc free_m7_track {x_low x_high m7_origin m7_pitch} {
  set centre [expr {($x_low + $x_high) / 2}]
  set best ""
  set first [expr {($x_low - $m7_origin + $m7_pitch - 1) / $m7_pitch}]
  for {set track $first} {$m7_origin + $track * $m7_pitch <= $x_high} {incr track} {
    if {$track % 4 == 0} continue
    set x [expr {$m7_origin + $track * $m7_pitch}]
    if {$best eq "" || abs($x - $centre) < abs($best - $centre)} {
      set best $x
    }
  }
  return $best
}

proc add_via {swire via x y} {
  odb::dbSBox_create $swire $via $x $y STRIPE
}

proc add_rect {swire layer x0 y0 x1 y1} {
  odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 STRIPE
}

# One column of stacked cuts from M5 to M8 at odd M6 tracks, under one M7 bar.
# The V5 cuts sit on the M5 strap's centre line and their M6 pads reach across
# to the V6 cuts on the free M7 track. Sign-off's drop analysis cut a strap in
# two at a V5 cut off the centre line with no rail via beside it, and fed the
# strap's far part from its other end.
proc add_column {swire x strap_x y_low y_high layers vias m6_origin m6_pitch} {
  lassign $layers m6 m7
  lassign $vias via56 via67 via78
  set track [expr {($y_low + 27 - $m6_origin + $m6_pitch - 1) / $m6_pitch}]
  if {$track % 2 == 0} {
    incr track
  }
  set pad_low [expr {min($x - 40, $strap_x - 23)}]
  set pad_high [expr {max($x + 40, $strap_x + 23)}]
  set rows {}
  for {set y [expr {$m6_origin + $track * $m6_pitch}]} {$y + 27 <= $y_high} {incr y [expr {2 * $m6_pitch}]} {
    add_via $swire $via56 $strap_x $y
    add_via $swire $via67 $x $y
    add_via $swire $via78 $x $y
    add_rect $swire $m6 $pad_low [expr {$y - 16}] $pad_high [expr {$y + 16}]
    lappend rows $y
  }
  if {[llength $rows] > 0} {
    add_rect $swire $m7 [expr {$x - 16}] [expr {[lindex $rows 0] - 40}] [expr {$x + 16}] [expr {[lindex $rows end] + 40}]
  }
  return [llength $rows]
}

proc via_layers {box} {
  set via [$box getTechVia]
  if {$via eq "NULL"} {
    set via [$box getBlockVia]
  }
  return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
}

# SUPPLY SHAPES
set nets [list [$block findNet VDD] [$block findNet VSS]]
foreach net $nets {
  set name [$net getName]
  set grid_shapes($name,M5) {}
  set grid_shapes($name,M8) {}
  set grid_shapes($name,M2) {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set layer [[$box getTechLayer] getName]
      if {$layer in {M2 M5 M8}} {
        lappend grid_shapes($name,$layer) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set stack_swire($name) [odb::dbSWire_create $net ROUTED]
}

# M5 TO M8
# pdngen's stacks between M5 and M8 give M6 pads 1.5 um high and M7 pads on
# reserved tracks, and they are the grid's only M6 and M7 shapes. Each stack
# is replaced by a single column of cuts on one free M7 track of the strap, at
# M6 tracks 1 and 3, with one M7 bar over the column.
set crossings {}
foreach net $nets {
  set name [$net getName]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        if {[[$box getTechLayer] getName] in {M6 M7}} {
          odb::dbSBox_destroy $box
        }
        continue
      }
      lassign [via_layers $box] bottom top
      if {$bottom ni {M5 M6 M7}} continue
      if {$bottom eq "M5"} {
        lappend crossings [list $name [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
      odb::dbSBox_destroy $box
    }
  }
}

set columns 0
set cuts 0
foreach crossing $crossings {
  lassign $crossing name x y
  set region ""
  foreach m5_box $grid_shapes($name,M5) {
    lassign $m5_box ax0 ay0 ax1 ay1
    if {$x < $ax0 || $x > $ax1 || $y < $ay0 || $y > $ay1} continue
    foreach m8_box $grid_shapes($name,M8) {
      lassign $m8_box bx0 by0 bx1 by1
      if {$x < $bx0 || $x > $bx1 || $y < $by0 || $y > $by1} continue
      set region [list $ax0 [expr {max($ay0, $by0)}] $ax1 [expr {min($ay1, $by1)}]]
    }
  }
  if {$region eq ""} {
    utl::error FLW 941 "no M5 and M8 $name straps at the pdngen stack at [expr {$x / 1000.0}] [expr {$y / 1000.0}]"
  }
  lassign $region x0 y0 x1 y1
  # The M5 pad of VIA56 is 24 nm wide, and add_column keeps the pads 27 nm
  # inside both straps.
  set x [free_m7_track [expr {$x0 + 12}] [expr {$x1 - 12}] $m7_origin $m7_pitch]
  if {$x eq ""} {
    utl::error FLW 942 "no free M7 track in the M5 $name strap at [expr {$x0 / 1000.0}]"
  }
  set count [add_column $stack_swire($name) $x [expr {($x0 + $x1) / 2}] $y0 $y1 [list $m6 $m7] [list $via56 $via67 $via78] \
    $m6_origin $m6_pitch]
  if {$count > 0} {
    incr columns
    incr cuts $count
  }
}
utl::info FLW 943 "[llength $crossings] M5 to M8 stacks redrawn as $columns columns of $cuts cuts"

# PARTITION FEEDS
# A site joins the partition's pins to its M8 straps with one M7 strip per
# net over the partition's height, VDD on M7 track 1 and VSS on M7 track 3 of
# a group of four, with a cut to every pin of its net and cuts at 256 nm into
# every M8 strap of its net. Sites stand in every tenth group. The grid
# analysis draws a partition's current from its pins at the partition's
# centre, so every group within 2 um of the centre has a site too, with all
# three free tracks filled and the nets alternating from track to track. Cuts
# of the two nets on neighbouring tracks then stand 45.25 nm apart corner to
# corner, against the kit's 45 nm.
set site_step 10
set centre_reach 2000
set strap_reach 12000
set sites_total 0
set pin_cuts 0
set strap_cuts 0
set ends 0
set end_cuts 0
set ends_left_out 0
set grown_shapes 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ne "snapbuf_part"} continue
  set bbox [$inst getBBox]
  set px0 [$bbox xMin]
  set py0 [$bbox yMin]
  set px1 [$bbox xMax]
  set py1 [$bbox yMax]
  set orient [$inst getOrient]
  if {$orient ni {R0 MY MX R180}} {
    utl::error FLW 944 "[$inst getName]: orientation $orient not handled"
  }

  # Pins and straps in die coordinates
  foreach name {VDD VSS} {
    set pins($name) {}
    foreach mpin [[$master findMTerm $name] getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[[$shape getTechLayer] getName] ne "M6"} continue
        if {$orient in {R0 MY}} {
          lappend pins($name) [expr {$py0 + ([$shape yMin] + [$shape yMax]) / 2}]
        } else {
          lappend pins($name) [expr {$py1 - ([$shape yMin] + [$shape yMax]) / 2}]
        }
      }
    }
    set part_straps($name) {}
    foreach m8_box $grid_shapes($name,M8) {
      lassign $m8_box bx0 by0 bx1 by1
      if {$bx1 > $px0 && $bx0 < $px1 && $by0 >= $py0 && $by1 <= $py1} {
        lappend part_straps($name) $m8_box
      }
    }
    if {[llength $pins($name)] == 0 || [llength $part_straps($name)] == 0} {
      utl::error FLW 945 "[$inst getName]: [llength $pins($name)] $name M6 pins and [llength $part_straps($name)] M8 straps"
    }
  }

  # Straps over the full width
  foreach name {VDD VSS} {
    foreach strap $part_straps($name) {
      lassign $strap bx0 by0 bx1 by1
      if {$bx0 > $px0} {
        add_rect $stack_swire($name) $m8 $px0 $by0 $bx0 $by1
      }
      if {$bx1 < $px1} {
        add_rect $stack_swire($name) $m8 $bx1 $by0 $px1 $by1
      }
    }
  }

  # Sites
  set centre [expr {($px0 + $px1) / 2}]
  set first [expr {($px0 + 200 - $m7_origin + 4 * $m7_pitch - 1) / (4 * $m7_pitch)}]
  for {set group $first} {$m7_origin + (4 * $group + 4) * $m7_pitch <= $px1 - 200} {incr group} {
    set x [expr {$m7_origin + (4 * $group + 1) * $m7_pitch}]
    if {abs($x + $m7_pitch - $centre) <= $centre_reach} {
      set tracks [list $x [expr {$x + $m7_pitch}] [expr {$x + 2 * $m7_pitch}]]
      set site_nets [expr {$group % 2 == 0 ? {VDD VSS VDD} : {VSS VDD VSS}}]
    } elseif {$group % $site_step == 0} {
      set tracks [list $x [expr {$x + 2 * $m7_pitch}]]
      set site_nets {VDD VSS}
    } else {
      continue
    }
    incr sites_total
    foreach name $site_nets track_x $tracks {
      set swire $stack_swire($name)
      set low $py1
      set high $py0
      foreach y $pins($name) {
        add_via $swire $via67 $track_x $y
        set low [expr {min($low, $y)}]
        set high [expr {max($high, $y)}]
        incr pin_cuts
      }
      foreach strap $part_straps($name) {
        lassign $strap bx0 by0 bx1 by1
        for {set y [expr {$by0 + 64}]} {$y + 64 <= $by1} {incr y 256} {
          add_via $swire $via78 $track_x $y
          set low [expr {min($low, $y)}]
          set high [expr {max($high, $y)}]
          incr strap_cuts
        }
      }
      add_rect $swire $m7 [expr {$track_x - 16}] [expr {$low - 40}] [expr {$track_x + 16}] [expr {$high + 40}]
    }
  }

  # Strap ends over the strips
  # Each strap also reaches the nearest strap of its net in the strip or
  # channel on either side, since the side strips and the centre channel
  # lack an M9 strap of one net or the other. An end is left out where it
  # would come within 1 um of another M8 shape that it does not overlap.
  foreach name {VDD VSS} {
    foreach strap $part_straps($name) {
      lassign $strap bx0 by0 bx1 by1
      foreach direction {-1 1} {
        set edge [expr {$direction < 0 ? $px0 : $px1}]
        set target ""
        foreach m5_box $grid_shapes($name,M5) {
          lassign $m5_box sx0 sy0 sx1 sy1
          if {$sy0 > $by0 || $sy1 < $by1} continue
          set gap [expr {$direction < 0 ? $edge - $sx1 : $sx0 - $edge}]
          if {$gap < 0 || $gap > $strap_reach} continue
          if {$target eq "" || $gap < $target_gap} {
            set target $m5_box
            set target_gap $gap
          }
        }
        if {$target eq ""} continue
        lassign $target sx0 sy0 sx1 sy1
        set x [free_m7_track [expr {$sx0 + 12}] [expr {$sx1 - 12}] $m7_origin $m7_pitch]
        if {$x eq ""} {
          utl::error FLW 952 "no free M7 track in the M5 $name strap at [expr {$sx0 / 1000.0}]"
        }
        if {$direction < 0} {
          set ex0 [expr {$x - 40}]
          set ex1 $edge
        } else {
          set ex0 $edge
          set ex1 [expr {$x + 40}]
        }

        # The kit wants every M8 edge at least 40 nm long (M8.L.1). Where the
        # end overlaps another M8 shape of its net, it meets that shape's edge
        # exactly, or that shape grows to do so or to stand 40 nm past it.
        set grown {}
        foreach m8_box $grid_shapes($name,M8) {
          lassign $m8_box ox0 oy0 ox1 oy1
          if {$m8_box eq $strap || $ox1 <= $ex0 || $ox0 >= $ex1 || $oy1 <= $by0 || $oy0 >= $by1} continue
          if {$direction < 0 && $ex0 != $ox0 && abs($ex0 - $ox0) < 40} {
            if {$ex0 > $ox0} {
              set ex0 $ox0
            } else {
              set ox0 $ex0
            }
          }
          if {$direction > 0 && $ex1 != $ox1 && abs($ex1 - $ox1) < 40} {
            if {$ex1 < $ox1} {
              set ex1 $ox1
            } else {
              set ox1 $ex1
            }
          }
          if {$oy0 != $by0 && abs($oy0 - $by0) < 40} {
            set oy0 [expr {$oy0 > $by0 ? $by0 : $by0 - 40}]
          }
          if {$oy1 != $by1 && abs($oy1 - $by1) < 40} {
            set oy1 [expr {$oy1 < $by1 ? $by1 : $by1 + 40}]
          }
          if {[list $ox0 $oy0 $ox1 $oy1] ne $m8_box} {
            lappend grown $m8_box [list $ox0 $oy0 $ox1 $oy1]
          }
        }

        set clear 1
        foreach other {VDD VSS} {
          foreach m8_box $grid_shapes($other,M8) {
            if {$m8_box eq $strap || ($other eq $name && $m8_box in $grown)} continue
            lassign $m8_box ox0 oy0 ox1 oy1
            foreach box [concat [list [list $ex0 $by0 $ex1 $by1]] [dict values $grown]] {
              lassign $box cx0 cy0 cx1 cy1
              set dx [expr {max($ox0 - $cx1, $cx0 - $ox1)}]
              set dy [expr {max($oy0 - $cy1, $cy0 - $oy1)}]
              if {$dx < 0 && $dy < 0} {
                set near [expr {$other ne $name}]
              } else {
                set near [expr {($dx < 0 && $dy < 1000) || ($dy < 0 && $dx < 1000)}]
              }
              if {$near} {
                set clear 0
              }
            }
          }
        }
        if {!$clear} {
          incr ends_left_out
          continue
        }
        foreach {old_box new_box} $grown {
          lassign $new_box ox0 oy0 ox1 oy1
          add_rect $stack_swire($name) $m8 $ox0 $oy0 $ox1 $oy1
          set grid_shapes($name,M8) [lreplace $grid_shapes($name,M8) [lsearch -exact $grid_shapes($name,M8) $old_box] \
            [lsearch -exact $grid_shapes($name,M8) $old_box] $new_box]
          incr grown_shapes
        }
        add_rect $stack_swire($name) $m8 $ex0 $by0 $ex1 $by1
        lappend grid_shapes($name,M8) [list $ex0 $by0 $ex1 $by1]
        incr end_cuts [add_column $stack_swire($name) $x [expr {($sx0 + $sx1) / 2}] $by0 $by1 [list $m6 $m7] \
          [list $via56 $via67 $via78] $m6_origin $m6_pitch]
        incr ends
      }
    }
  }
}
utl::info FLW 948 "$sites_total partition sites with $pin_cuts cuts to pins and $strap_cuts cuts to M8"
utl::info FLW 953 "$ends strap ends joined to strip straps with $end_cuts cuts, $ends_left_out left out, $grown_shapes M8 shapes grown to meet them"

# RAIL ENDS
# pdngen stops an M5 strap one rail short of a row edge next to a partition's
# halo, and that rail was then fed only along M2. The strap is carried to the
# rail with pdngen's own via stack from M2 to M5.
foreach net $nets {
  set name [$net getName]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} continue
      lassign [via_layers $box] bottom top
      if {$bottom in {M2 M3 M4} && $top in {M3 M4 M5}} {
        lassign [$box getViaXY] via_x via_y
        lappend stack_at($name,$via_x,$via_y) [$box getBlockVia] [$box getTechVia]
      }
    }
  }
  foreach rail $grid_shapes($name,M2) {
    lassign $rail rx0 ry0 rx1 ry1
    lappend rails($name,[expr {($ry0 + $ry1) / 2}]) [list $rx0 $rx1]
  }
}
set rail_step [expr {2 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set extended 0
foreach net $nets {
  set name [$net getName]
  foreach strap $grid_shapes($name,M5) {
    lassign $strap sx0 sy0 sx1 sy1
    set x [expr {($sx0 + $sx1) / 2}]
    # The stack's M5 pad reaches 23 nm past its rail.
    foreach {rail direction} [list [expr {$sy0 + 23}] -1 [expr {$sy1 - 23}] 1] {
      if {![info exists stack_at($name,$x,$rail)]} continue
      set next [expr {$rail + $direction * $rail_step}]
      if {![info exists rails($name,$next)]} continue
      set covered 0
      foreach span $rails($name,$next) {
        if {[lindex $span 0] <= $sx0 && [lindex $span 1] >= $sx1} {
          set covered 1
        }
      }
      if {!$covered || [info exists stack_at($name,$x,$next)]} continue
      if {$direction < 0} {
        add_rect $stack_swire($name) $m5 $sx0 [expr {$next - 23}] $sx1 $sy0
      } else {
        add_rect $stack_swire($name) $m5 $sx0 $sy1 $sx1 [expr {$next + 23}]
      }
      foreach via $stack_at($name,$x,$rail) {
        if {$via ne "NULL"} {
          add_via $stack_swire($name) $via $x $next
        }
      }
      incr extended
    }
  }
}
utl::info FLW 949 "$extended M5 strap ends carried to the edge rail"

# CHECK
# Every supply shape on M6 and M7, via pads included, must keep clear of the
# reserved wire bands and stay within 0.64 um across its layer's direction.
set faults 0
set near 0
set widest(M6) 0
set widest(M7) 0
foreach net $nets {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set shapes {}
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        lassign [$box getViaXY] via_x via_y
        foreach pad [$via getBoxes] {
          lappend shapes [list [[$pad getTechLayer] getName] [expr {$via_x + [$pad xMin]}] [expr {$via_y + [$pad yMin]}] \
            [expr {$via_x + [$pad xMax]}] [expr {$via_y + [$pad yMax]}]]
        }
      } else {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
      foreach shape $shapes {
        lassign $shape layer_name x0 y0 x1 y1
        if {$layer_name ni {M6 M7}} continue
        if {$layer_name eq "M6"} {
          set low $y0
          set high $y1
          set origin $m6_origin
          set pitch $m6_pitch
        } else {
          set low $x0
          set high $x1
          set origin $m7_origin
          set pitch $m7_pitch
        }
        set width [expr {$high - $low}]
        set widest($layer_name) [expr {max($widest($layer_name), $width)}]
        if {$width > 640} {
          incr faults
        }
        set period [expr {4 * $pitch}]
        set first [expr {($low - $origin - 48) / $period - 1}]
        for {set k $first} {$origin + $k * $period - 48 <= $high} {incr k} {
          set band_low [expr {$origin + $k * $period - 16}]
          set band_high [expr {$band_low + 32}]
          if {$high > $band_low && $low < $band_high} {
            incr faults
          } elseif {$high > $band_low - 32 && $low < $band_high + 32} {
            incr near
          }
        }
      }
    }
  }
}
utl::info FLW 950 "supply M6 and M7 shapes: widest M6 [expr {$widest(M6) / 1000.0}] um, widest M7 [expr {$widest(M7) / 1000.0}] um, $near within 32 nm of a reserved band"
if {$faults > 0} {
  utl::error FLW 951 "$faults supply M6 or M7 shapes on a reserved track or wider than 0.64 um"
}
