# SCAN ENABLE IN SHIFT MODE
# OpenSTA 3.1.0 turns off a cell's unconditional arc as soon as a conditional arc between the same
# pins evaluates to 1. The ASAP7 clock gates' conditional CLK to GCLK arcs carry only the falling
# edge, so a gate with SE or ENA held at 1 passes no rising edge and every register behind it goes
# untimed, while in silicon SE at 1 passes the clock. In shift mode the gates' SE pins are therefore
# set to don't care before the SDC is read. The SDC's case on scan_en still reaches every other
# load, and the mean clock arrival that the SDC takes for its port budgets counts every register.
# Every cell between the port and its loads must be a buffer, or the loads would not all see 1.
proc free_clock_gate_test_pins {} {
  set port [get_ports scan_en]
  set gate_pins {}
  set load_pins {}
  set load_cells {}
  foreach pin [get_fanout -from $port -flat -endpoints_only -trace_arcs all] {
    set cell [get_cells -of_objects $pin]
    dict set load_cells [get_full_name $cell] 1
    if {[string match ICG* [get_property $cell ref_name]] && [get_property $pin lib_pin_name] eq "SE"} {
      lappend gate_pins $pin
    } else {
      lappend load_pins $pin
    }
  }
  foreach cell [get_fanout -from $port -flat -only_cells -trace_arcs all] {
    # The top instance comes back too, without a Liberty cell.
    set library_cell [$cell liberty_cell]
    if {$library_cell eq "NULL" || [dict exists $load_cells [get_full_name $cell]]} continue
    if {![get_property $library_cell is_buffer]} {
      error "scan_en reaches [get_full_name $cell] ([get_property $cell ref_name]), which is not a buffer"
    }
  }
  if {![llength $load_pins] || ![llength $gate_pins]} {
    error "scan_en reaches [llength $load_pins] loads and [llength $gate_pins] clock gates"
  }
  set_logic_dc $gate_pins
  # OpenSTA warns at every gate that the propagated 1 differs from the don't care.
  # check_scan_enable_loads reads the values instead.
  suppress_msg 1521
  return [list $load_pins $gate_pins]
}

# The SDC must hold scan_en at 1, and every load apart from the gates must see it.
proc check_scan_enable_loads {load_pins gate_pins} {
  set value [sta::pin_case_logic_value [sta::get_port_pin [get_ports scan_en]]]
  if {$value ne "1"} {
    error "the shift constraints hold scan_en at '$value', not at 1"
  }
  foreach pin $load_pins {
    set value [sta::pin_sim_logic_value $pin]
    if {$value ne "1"} {
      error "[get_full_name $pin] is at '$value' with scan_en at 1"
    }
  }
  return "scan_en at 1 on [llength $load_pins] loads, [llength $gate_pins] clock gate SE pins left free"
}

# REGISTERS WITHOUT A CLOCK
# A register counts as clocked when both edges of a clock arrive at its clock pin. The broken gate
# above still passes the falling edge, so one edge alone proves nothing.
proc register_clock_count {} {
  sta::find_timing_cmd 1
  set clocked 0
  set unclocked {}
  foreach pin [all_registers -clock_pins] {
    set vertex [lindex [$pin vertices] 0]
    set edges 0
    foreach edge {rise fall} {
      set paths [$vertex path_iterator $edge max]
      incr edges [$paths has_next]
      $paths finish
    }
    if {$edges == 2} {
      incr clocked
    } else {
      lappend unclocked [get_full_name $pin]
    }
  }
  return [list $clocked $unclocked]
}
