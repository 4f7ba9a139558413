suppress_msg 1212
foreach library $::env(GATED_LIBS) {
  read_liberty $library
}
read_verilog [file join [file dirname [info script]] gated.v]
link_design gated
source $::env(GATED_SCRIPTS)/register_clocks.tcl
create_clock -name clk -period 10000 [get_ports clk]

# SCAN ENABLE FREE
if {![catch {hold_scan_enable_at_loads} message]} {
  puts "GATED FAIL the loads were held without a case on scan_en"
}
puts "GATED free: $message"

# SCAN ENABLE HELD AT THE PORT
set_case_analysis 1 [get_ports scan_en]
lassign [register_clock_count] clocked unclocked
puts "GATED port held: $clocked clocked, [llength $unclocked] without a clock ($unclocked)"

# HELD AT THE LOADS
lassign [hold_scan_enable_at_loads] held gates
lassign [register_clock_count] clocked_after unclocked_after
puts "GATED loads held: $held loads, $gates gate left free, $clocked_after clocked, [llength $unclocked_after] without a clock"

if {$clocked == 1 && $unclocked eq "gated_flop/CLK" && $held == 2 && $gates == 1 && $clocked_after == 2
    && ![llength $unclocked_after]} {
  puts "GATED PASS"
} else {
  puts "GATED FAIL"
}
