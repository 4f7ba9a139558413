source $::env(PROJECT_DIR)/flow/common/parasitics.tcl

# The top's trunks run on M6 and M7, so its clock wire is estimated on M6
# rather than the partition's M5. The procedure replaces the common one of the
# same name, which the trace on every later source of setRC.tcl calls.
set_wire_rc -clock -layer M6
proc clock_wire_rc {command code result operation} {
  if {[file tail [lindex $command end]] eq "setRC.tcl"} {
    set_wire_rc -clock -layer M6
    utl::info FLW 905 "Clock wire RC set to M6 again after [lindex $command end]."
  }
}
