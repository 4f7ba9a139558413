proc view_fail {message} {
  puts "TIMING VIEW FAIL $message"
  exit 1
}

proc view_ps {seconds} {
  expr {$seconds * 1e12}
}

# SLEW AXES
# The top's pins saw 9 to 327 ps at the partition's data inputs on the third routes. The clock pins'
# slew moves every arc by the first tree stage, about 7 ps from 0 to 30 ps at SS.
set view_data_slews {5 25 50 100 200 400}
set view_clock_slews {5 30 60 120}

# The reader derates every delay arc by 5%, the plan's OCV, as it does the cells around the model.
# Clock-to-output arcs are therefore written with that factor taken out of the derated arrivals.
# Check arcs are not derated by the reader and keep the level's own derates, the macros' 10% among
# them.
set view_reader_derate {min 0.95 max 1.05}

# ARCS FROM THE LEVEL'S TIMING
# write_timing_model takes its arcs without derates, at zero input slew, and gives each output one
# arc from the latest path. These are taken here in the same session with the level's constraints:
# each input's setup and hold margin against each clock, over data and clock pin slews, and the
# early and late clock-to-output times over clock pin slews. A margin is read from the required time
# at the input itself, with every clock launching there at its edge, no uncertainty and single-cycle
# paths, so one timing update serves all inputs. reload reads the level's parasitics again.
proc view_arcs {reload} {
  global view_data_slews view_clock_slews
  set clock_ports {}
  set clocks {}
  foreach clock [all_clocks] {
    lappend clocks [get_name $clock]
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set inputs [lmap port [get_ports -filter "direction == input" *] {
    expr {[get_full_name $port] in $clock_ports ? [continue] : $port}
  }]
  set outputs [get_ports -filter "direction == output" *]

  # Clock of each input's delay, from the constraints as written out. A path's tag names its clock
  # too, but the tag's text lists every port of the exceptions below and took 50 s a timing update
  # at the top's 1,700 inputs.
  set stream [file tempfile written .sdc]
  close $stream
  write_sdc -no_timestamp $written
  set stream [open $written]
  set port_clocks [dict create]
  foreach line [split [read $stream] \n] {
    if {[regexp {^set_input_delay .*-clock \[get_clocks \{([^\}]+)\}\].*\[get_ports \{([^\}]+)\}\]$} $line -> clock name]} {
      dict set port_clocks $name $clock 1
    }
  }
  close $stream
  file delete $written
  set vertices [dict create]
  foreach port $inputs {
    set name [get_full_name $port]
    if {![dict exists $port_clocks $name]} continue
    if {[dict size [dict get $port_clocks $name]] != 1} {
      view_fail "$name has input delays on [join [dict keys [dict get $port_clocks $name]] { and }]"
    }
    dict set vertices $name [list [lindex [[sta::get_port_pin $port] vertices] 0] [dict keys [dict get $port_clocks $name]]]
  }

  # Between clocks the level's bounds ignore latency and say nothing of a margin at a pin.
  foreach launch $clocks {
    foreach capture $clocks {
      if {$launch ne $capture} {
        set_false_path -from [get_clocks $launch] -to [get_clocks $capture]
      }
    }
  }
  set_clock_uncertainty 0 [all_clocks]
  # Multicycle paths of the level's ports are the reader's to set again
  set_multicycle_path 1 -setup -from $inputs
  # and their hold edge with them
  set_multicycle_path 0 -hold -from $inputs
  # write_timing_model leaves the port loads out, and its load tables count from there. OpenSTA
  # keeps timing a load set after the parasitics were read as before until they are read again, which
  # had put the SDC's 5 fF into every output time, 14.5 ps at axi_wdata[67] at SS.
  set_load 0 $outputs
  uplevel #0 $reload

  set arcs [dict create]
  foreach clock_slew $view_clock_slews {
    set_input_transition $clock_slew [get_ports $clock_ports]
    foreach data_slew $view_data_slews {
      set_input_transition $data_slew $inputs
      set start [clock milliseconds]
      sta::find_requireds
      set timed [expr {[clock milliseconds] - $start}]
      dict for {name entry} $vertices {
        lassign $entry vertex clock
        set period [[sta::find_clock $clock] period]
        foreach rf {rise fall} {
          foreach side {max min} {
            set found {}
            set paths [$vertex path_iterator $rf $side]
            while {[$paths has_next]} {
              set required [[$paths next] required]
              if {abs($required) > 1e-6} continue
              set margin [view_ps [expr {$side eq "max" ? $period - $required : $required}]]
              if {$found eq "" || $margin > $found} {
                set found $margin
              }
            }
            $paths finish
            if {$found ne ""} {
              dict lappend arcs [list check $name $clock $side $rf] $found
            }
          }
        }
      }
      puts "TIMING VIEW slews $data_slew and $clock_slew ps: timed in $timed ms, margins read in\
        [expr {[clock milliseconds] - $start - $timed}] ms"
    }

    # Clock-to-output times from each clock edge, early and late
    foreach port $outputs {
      set name [get_full_name $port]
      set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
      foreach rf {rise fall} {
        foreach side {max min} {
          set found {}
          set paths [$vertex path_iterator $rf $side]
          while {[$paths has_next]} {
            set path [$paths next]
            set tag [$path tag]
            if {"input" in $tag} continue
            set clock [lindex $tag 3]
            if {$clock ni $clocks} continue
            set edge [expr {[lindex $tag 4] eq "^" ? "rise" : "fall"}]
            set time [view_ps [expr {[$path arrival] - [[sta::find_clock $clock] time $edge]}]]
            if {![dict exists $found $clock $edge]} {
              dict set found $clock $edge $time
            }
            dict set found $clock $edge [tcl::mathfunc::$side $time [dict get $found $clock $edge]]
          }
          $paths finish
          dict for {clock edges} $found {
            dict for {edge time} $edges {
              dict lappend arcs [list output $name $clock $edge $side $rf] $time
            }
          }
        }
      }
    }
  }
  set_input_transition 0 [concat $inputs [get_ports $clock_ports]]
  return $arcs
}

# LIBERTY
proc view_table {name template axes rows} {
  set text "        $name\($template\) \{\n"
  set index 1
  foreach axis $axes {
    append text "          index_$index\(\"[join [lmap value $axis {format %.5f $value}] {, }]\"\);\n"
    incr index
  }
  set quoted [lmap row $rows {string cat \" [join [lmap value $row {format %.5f $value}] {, }] \"}]
  append text "          values([join $quoted ", \\\n                 "]);\n"
  append text "        \}\n"
  return $text
}

proc view_interpolate {axis values point} {
  set last [expr {[llength $axis] - 1}]
  for {set i 0} {$i < $last - 1 && $point > [lindex $axis [expr {$i + 1}]]} {incr i} {}
  set x0 [lindex $axis $i]
  set x1 [lindex $axis [expr {$i + 1}]]
  set y0 [lindex $values $i]
  set y1 [lindex $values [expr {$i + 1}]]
  expr {$y0 + ($y1 - $y0) * ($point - $x0) / ($x1 - $x0)}
}

proc view_check_group {pin related type margins} {
  global view_data_slews view_clock_slews
  set text "      timing() \{\n        related_pin : \"$related\";\n        timing_type : $type;\n"
  foreach rf {rise fall} {
    if {![dict exists $margins $rf]} {
      view_fail "$pin $type from $related has no $rf margin"
    }
    set values [dict get $margins $rf]
    if {[llength $values] != [llength $view_data_slews] * [llength $view_clock_slews]} {
      view_fail "$pin $type $rf has [llength $values] table points"
    }
    # Points come clock slew by clock slew, and the table runs by data slew first.
    set rows {}
    for {set d 0} {$d < [llength $view_data_slews]} {incr d} {
      set row {}
      for {set c 0} {$c < [llength $view_clock_slews]} {incr c} {
        lappend row [lindex $values [expr {$c * [llength $view_data_slews] + $d}]]
      }
      lappend rows $row
    }
    append text [view_table ${rf}_constraint view_check [list $view_data_slews $view_clock_slews] $rows]
  }
  append text "      \}"
  return $text
}

# The model's load table gives the shape of each output's arc. Its value at the pin's own load,
# where the times above were read, is taken out.
proc view_output_groups {pin related group capacitance times} {
  global view_clock_slews view_reader_derate
  set text ""
  foreach side {max min} {
    set derate [dict get $view_reader_derate $side]
    append text "      timing() \{\n        related_pin : \"$related\";\n        timing_type : rising_edge;\n"
    if {$side eq "min"} {
      append text "        mode(timing_view, \"early\");\n        min_delay_flag : true;\n"
    }
    foreach rf {rise fall} {
      if {![regexp "cell_$rf\\(\[^)\]*\\) \\\{\\s*index_1\\(\"(\[^\"\]*)\"\\);\\s*values\\(\"(\[^\"\]*)\"\\);" $group -> axis values]} {
        view_fail "$pin has no load table for cell_$rf from $related"
      }
      if {![regexp "(\\s*${rf}_transition\\(\[^)\]*\\) \\\{\[^\}\]*\\\})" $group -> transition]} {
        view_fail "$pin has no ${rf}_transition from $related"
      }
      if {![dict exists $times $side $rf]} {
        view_fail "$pin has no $side $rf time from $related"
      }
      set axis [split [string map {" " ""} $axis] ,]
      set values [split [string map {" " ""} $values] ,]
      set own [view_interpolate $axis $values $capacitance]
      set rows {}
      foreach time [dict get $times $side $rf] {
        lappend rows [lmap value $values {expr {$time / $derate + $value - $own}}]
      }
      append text [view_table cell_$rf view_output [list $view_clock_slews $axis] $rows]
      append text "$transition\n"
    }
    append text "      \}\n"
  }
  return [string trimright $text \n]
}

# The model's file is rewritten pin by pin. Computed arcs replace the model's arcs of the same pin,
# clock and kind, and an output gets a late and an early arc in place of the model's one. Arcs that
# nothing here computes, such as the partition's tree arcs, stay as the model wrote them, and
# tree_arcs gives new values for those of the clock pins. OpenSTA keeps one arc per pin pair, timing
# type and condition, so the early arc carries a mode value of its own to stand beside the late one.
# min_delay_flag marks it for other readers.
proc view_rewrite {file arcs {tree_arcs {}}} {
  global view_data_slews view_clock_slews
  set stream [open $file]
  set lines [split [read $stream] \n]
  close $stream
  if {![regexp {time_unit\s*:\s*"1ps"} [join [lrange $lines 0 40] \n]]} {
    view_fail "$file does not give times in ps"
  }

  # Computed arcs by pin
  set checks [dict create]
  set outputs [dict create]
  dict for {key values} $arcs {
    if {[lindex $key 0] eq "check"} {
      lassign $key kind pin clock side rf
      dict set checks $pin $clock $side $rf $values
    } else {
      lassign $key kind pin clock edge side rf
      if {$edge ne "rise"} {
        view_fail "$pin is launched by the falling edge of $clock, which this writer does not model"
      }
      dict set outputs $pin $clock $side $rf $values
    }
  }

  # Load axis of the model's output tables
  set load_axis {}
  foreach line $lines {
    if {[regexp {^\s*index_1\("([^"]*)"\)} $line -> axis]} {
      set load_axis [split [string map {" " ""} $axis] ,]
      break
    }
  }

  set result {}
  set counts {checks 0 outputs 0 trees 0}
  set pin ""
  set templates 0
  for {set i 0} {$i < [llength $lines]} {incr i} {
    set line [lindex $lines $i]

    # Templates and the early arcs' mark, ahead of the model's own types and templates
    if {!$templates && [regexp {^\s*(lu_table_template|type )} $line]} {
      set templates 1
      lappend result "  define(min_delay_flag, timing, boolean);"
      lappend result "  lu_table_template(view_check) \{"
      lappend result "    variable_1 : constrained_pin_transition;"
      lappend result "    variable_2 : related_pin_transition;"
      lappend result "    index_1(\"[join $view_data_slews {, }]\");"
      lappend result "    index_2(\"[join $view_clock_slews {, }]\");"
      lappend result "  \}"
      if {[llength $load_axis]} {
        lappend result "  lu_table_template(view_output) \{"
        lappend result "    variable_1 : input_net_transition;"
        lappend result "    variable_2 : total_output_net_capacitance;"
        lappend result "    index_1(\"[join $view_clock_slews {, }]\");"
        lappend result "    index_2(\"[join $load_axis {, }]\");"
        lappend result "  \}"
      }
    }

    if {[regexp {^\s*cell \("[^"]+"\) \{$} $line]} {
      lappend result $line
      lappend result "    mode_definition(timing_view) \{"
      lappend result "      mode_value(early) \{"
      lappend result "      \}"
      lappend result "    \}"
      continue
    }

    if {[regexp {^    pin\("([^"]+)"\) \{$} $line -> pin]} {
      set capacitance ""
      set shapes [dict create]
      lappend result $line
      continue
    }
    if {$pin ne "" && [regexp {^\s*capacitance : ([0-9.eE+-]+);} $line -> capacitance]} {
      lappend result $line
      continue
    }

    # End of a pin: the computed arcs
    if {$pin ne "" && $line eq "    \}"} {
      if {[dict exists $checks $pin]} {
        dict for {related sides} [dict get $checks $pin] {
          foreach side {max min} type {setup_rising hold_rising} {
            if {[dict exists $sides $side]} {
              lappend result {*}[split [view_check_group $pin $related $type [dict get $sides $side]] \n]
              dict incr counts checks
            }
          }
        }
      }
      if {[dict exists $outputs $pin]} {
        dict for {related times} [dict get $outputs $pin] {
          if {![dict exists $shapes $related]} {
            view_fail "$pin has times from $related but no arc of the model to shape them"
          }
          if {$capacitance eq ""} {
            view_fail "$pin has no capacitance"
          }
          lappend result {*}[split [view_output_groups $pin $related [dict get $shapes $related] $capacitance $times] \n]
          dict incr counts outputs 2
        }
      }
      set pin ""
      lappend result $line
      continue
    }

    # A timing group of the model: kept, or left for the computed arcs
    if {$pin ne "" && [regexp {^\s*timing\(\) \{$} $line]} {
      set group [list $line]
      set level 1
      while {$level > 0} {
        incr i
        set inner [lindex $lines $i]
        lappend group $inner
        incr level [expr {[regexp -all {\{} $inner] - [regexp -all {\}} $inner]}]
      }
      set text [join $group \n]
      set related ""
      regexp {related_pin : "([^"]+)"} $text -> related
      regexp {timing_type : (\S+);} $text -> type
      set side [expr {$type eq "hold_rising" ? "min" : "max"}]
      if {$type in {setup_rising hold_rising} && [dict exists $checks $pin $related $side]} continue
      if {$type eq "rising_edge" && [dict exists $outputs $pin $related]} {
        dict set shapes $related $text
        continue
      }
      if {$type in {min_clock_tree_path max_clock_tree_path} && [dict exists $tree_arcs $pin $type]} {
        foreach rf {rise fall} {
          set value [format %.5f [dict get $tree_arcs $pin $type $rf]]
          regsub "(cell_$rf\\(scalar\\) \\\{\\s*values\\(\")\[^\"\]*(\"\\))" $text "\\1$value\\2" text
        }
        lappend result {*}[split $text \n]
        dict incr counts trees
        continue
      }
      lappend result {*}$group
      continue
    }
    lappend result $line
  }
  if {!$templates} {
    view_fail "$file has no place for the templates"
  }

  set stream [open $file w]
  puts -nonewline $stream [join $result \n]
  close $stream
  return $counts
}
