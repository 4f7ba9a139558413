source $::env(PLATFORM_DIR)/setRC.tcl

# Clock trunks run on M5 and M6, and the platform's clock estimate is far above M5's resistance.
set_wire_rc -clock -layer M5

# Detailed placement sources the platform's setRC.tcl again after its own hooks, which would bring the
# platform's clock estimate back. The M5 clock setting follows every later source of that file.
proc clock_wire_rc {command code result operation} {
  if {[file tail [lindex $command end]] eq "setRC.tcl"} {
    set_wire_rc -clock -layer M5
    utl::info FLW 905 "Clock wire RC set to M5 again after [lindex $command end]."
  }
}
if {[lsearch -exact [trace info execution source] {leave clock_wire_rc}] < 0} {
  trace add execution source leave clock_wire_rc
}
