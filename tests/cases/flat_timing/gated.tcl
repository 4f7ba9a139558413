suppress_msg 1212
foreach library $::env(GATED_LIBS) {
  read_liberty $library
}
read_verilog [file join [file dirname [info script]] gated.v]
link_design gated
source $::env(GATED_SCRIPTS)/register_clocks.tcl
create_clock -name clk -period 10000 [get_ports clk]

# SCAN ENABLE HELD AT THE PORT
set_case_analysis 1 [get_ports scan_en]
lassign [register_clock_count] clocked unclocked
puts "GATED port held: $clocked clocked, [llength $unclocked] without a clock ($unclocked)"

# GATE SE PINS LEFT FREE
lassign [free_clock_gate_test_pins] load_pins gate_pins
lassign [register_clock_count] clocked_after unclocked_after
set loads [check_scan_enable_loads $load_pins $gate_pins]
puts "GATED gates free: $loads, $clocked_after clocked, [llength $unclocked_after] without a clock"

if {$clocked == 1 && $unclocked eq "gated_flop/CLK" && [llength $load_pins] == 2 && [llength $gate_pins] == 1
    && $clocked_after == 2 && ![llength $unclocked_after]} {
  puts "GATED PASS"
} else {
  puts "GATED FAIL"
}
