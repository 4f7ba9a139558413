# LEAF DRIVERS
# The tree builder can leave a leaf buffer far from its flops. On the fifth route one BUFx16f stood
# 121.5 um from the centre of its six flops, and one flop stood 89.2 um from a leaf buffer beside its
# three others. Their clock pins slewed over 100 ps at TT against 60 ps, and the routed rounds needed
# a second pass to time the moved leaf. A leaf driver farther than leaf_reach from the centre of its
# flops moves there with the tree builder's dummy loads, and a flop farther than sink_reach from its
# leaf driver gets a buffer of its own beside it. The balance step then times both.
set leaf_reach 30.0
set sink_reach 75.0
set sink_buffer_cell BUFx4f_ASAP7_75t_SL

proc leaf_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  list [expr {$x / 1000.0}] [expr {$y / 1000.0}]
}

set moved_leaves 0
set far_sinks {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net isDoNotTouch]} continue
  set driver NULL
  set sinks {}
  set dummies {}
  set leaf 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[string match clkload* [[$iterm getInst] getName]]} {
      lappend dummies [$iterm getInst]
    } elseif {[dict exists $::register_pins $iterm]} {
      lappend sinks $iterm
    } else {
      set leaf 0
    }
  }
  if {!$leaf || $driver eq "NULL" || [llength $sinks] == 0} continue
  set driver_inst [$driver getInst]
  if {[$driver_inst isFixed] || [$driver_inst isDoNotTouch]} continue
  set sum_x 0.0
  set sum_y 0.0
  foreach sink $sinks {
    lassign [leaf_point $sink] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set centre_x [expr {$sum_x / [llength $sinks]}]
  set centre_y [expr {$sum_y / [llength $sinks]}]
  lassign [leaf_point $driver] driver_x driver_y
  set distance [expr {abs($centre_x - $driver_x) + abs($centre_y - $driver_y)}]
  if {$distance > $leaf_reach} {
    utl::info FLW 960 [format "%s: %d flops, driver %s moved %.1f um to their centre." \
      [$net getName] [llength $sinks] [$driver_inst getName] $distance]
    foreach inst [concat [list $driver_inst] $dummies] {
      set master [$inst getMaster]
      $inst setLocation [expr {round($centre_x * 1000 - [$master getWidth] / 2)}] \
        [expr {round($centre_y * 1000 - [$master getHeight] / 2)}]
    }
    incr moved_leaves
    continue
  }
  foreach sink $sinks {
    lassign [leaf_point $sink] x y
    set reach [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    if {$reach > $sink_reach} {
      lappend far_sinks [list $sink $x $y $reach]
    }
  }
}

# insert_buffer appends a number to the names it is given.
foreach item $far_sinks {
  lassign $item sink x y reach
  set pin [dict get $::register_pins $sink]
  utl::info FLW 961 [format "%s: %.1f um from its leaf driver, given a buffer of its own." [get_full_name $pin] $reach]
  insert_buffer -buffer_cell $sink_buffer_cell -net [get_nets -of_objects $pin] -load_pins $pin \
    -location [list $x $y] -buffer_name clock_sink_buffer_ -net_name clock_sink_net_
  [sta::sta_to_db_net [get_nets -of_objects $pin]] setSigType CLOCK
}
utl::info FLW 960 "$moved_leaves leaf drivers moved, [llength $far_sinks] far flops given a buffer of their own."
detailed_placement
