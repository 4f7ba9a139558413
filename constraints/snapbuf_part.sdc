# MODE
# Sign-off sets SIGNOFF_MODE to func or shift. The layout flow times the functional mode.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set part_mode $::env(SIGNOFF_MODE)
} else {
  set part_mode func
}
if {$part_mode ni {func shift}} {
  error "snapbuf_part.sdc: unknown mode $part_mode"
}

if {$part_mode eq "func"} {
  set core_period 909
  set memory_period 1250
  set core_budget 430
  set memory_budget 500
} else {
  set core_period 10000
  set memory_period 10000
  set core_budget 4950
  set memory_budget 4950
}

# CLOCKS
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name mem_clk -period $memory_period [get_ports mem_clk]

set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -setup 35 [get_clocks mem_clk]
set_clock_uncertainty -hold 10 [get_clocks {clk mem_clk}]

# SCAN ENABLE
# Scan flops and clock gates take scan_en on SE. Sign-off holds it low in functional mode and high in
# shift. The layout flow leaves it free, so that repair buffers its 8,000 loads and hold repair covers
# the shift paths too.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set_case_analysis [expr {$part_mode eq "shift"}] [get_ports scan_en]
}

# DRIVERS AND LOADS
# The partition's timing views are written without a driver, because write_timing_model would count
# its delay into every arc and the top adds its own.
if {![info exists ::env(PART_TIMING_VIEW)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The memory macros have a typical view only, so they get 10% in place of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_64x28 */fakeregfile_64x64 */fakeregfile_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_64x28 */fakeregfile_64x64 */fakeregfile_128x64}]

# PORT BUDGETS
# Every core port meets a register of the top in the channel next to the partition, so the top and the
# partition take about half the period each, less the uncertainty.
source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival clk]
set memory_reference [at_mean_arrival mem_clk]

# Lane input, dump handshake, partition number
set core_inputs [get_ports {scan_en in_valid in_kind[*] in_data[*] dump_ready part_id[*] scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set_input_delay {*}$core_reference -max $core_budget $core_inputs
set_input_delay {*}$core_reference -min 0 $core_inputs

# Dump output, ready
set core_outputs [get_ports {dump_valid dump_data[*] dump_err[*] dump_hdr dump_last part_ready scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set_output_delay {*}$core_reference -max $core_budget $core_outputs
set_output_delay {*}$core_reference -min 0 $core_outputs

# Memory clock scan chains
set memory_scan_inputs [get_ports {scan_in[6] scan_in[7]}]
set_input_delay {*}$memory_reference -max $memory_budget $memory_scan_inputs
set_input_delay {*}$memory_reference -min 0 $memory_scan_inputs
set memory_scan_outputs [get_ports {scan_out[6] scan_out[7]}]
set_output_delay {*}$memory_reference -max $memory_budget $memory_scan_outputs
set_output_delay {*}$memory_reference -min 0 $memory_scan_outputs

# AXI channel
# An AXI input is due 500 ps after the mean clock arrival at the port registers, as the controller
# sees the clock at the registers, plus the top's port buffer (23 and 24 ps on the third routed top).
# The top counts each channel from this partition's mem_clk pin, which the registers see the tree's
# latency later, so an AXI output leaves that latency outside as well, and an input may change as
# early as the latency before the mean. The latency is measured on the built tree and is 0 before
# it. With two corners loaded, the outputs' budget takes the corner that makes it tighter and the
# inputs' minimum takes the fast corner, where hold binds.
set channel_latencies {}
set scenes [sta::scenes]
if {[llength $scenes] > 1} {
  foreach scene $scenes {
    lappend channel_latencies [mean_clock_arrival mem_clk $scene]
  }
} else {
  lappend channel_latencies [mean_clock_arrival mem_clk]
}
set top_port_buffer 30
set channel_output_budget [expr {$memory_budget + [tcl::mathfunc::max {*}$channel_latencies] + $top_port_buffer}]
set channel_input_budget [expr {$memory_budget + $top_port_buffer}]
set channel_input_minimum [expr {-[tcl::mathfunc::min {*}$channel_latencies]}]

set channel_inputs [get_ports {axi_awready axi_wready axi_bvalid axi_arready axi_rdata[*] axi_rresp[*] axi_rlast axi_rvalid}]
set_input_delay {*}$memory_reference -max $channel_input_budget $channel_inputs
set_input_delay {*}$memory_reference -min $channel_input_minimum $channel_inputs

set channel_outputs [get_ports {axi_awaddr[*] axi_awlen[*] axi_awsize[*] axi_awburst[*] axi_awvalid axi_wdata[*] axi_wstrb[*] axi_wlast axi_wvalid axi_bready axi_araddr[*] axi_arlen[*] axi_arsize[*] axi_arburst[*] axi_arvalid axi_rready}]
set_output_delay {*}$memory_reference -max $channel_output_budget $channel_outputs
set_output_delay {*}$memory_reference -min 0 $channel_outputs

# SCAN PORTS IN FUNCTIONAL MODE
# Scan data moves only in shift mode, at the 10 ns shift clock. In functional mode scan_en is low, so
# every SI pin is deselected and nothing inside uses scan_in, and only test equipment reads scan_out,
# in shift mode. Setup on the scan ports is therefore held to the shift period in functional mode,
# 10 core or 8 memory cycles. Hold keeps its launch edge. The benches' scan_enable_low check fails
# every functional run in which scan_en leaves 0. The chains are stitched after the clock tree, so
# before it the ports reach no flop and take no exception.
proc stitched_inputs {names} {
  lmap port [get_ports $names] {
    if {![llength [get_fanout -from $port -endpoints_only]]} continue
    set port
  }
}
# An output that nothing drives yet is its own only startpoint.
proc stitched_outputs {names} {
  lmap port [get_ports $names] {
    set starts [get_fanin -to $port -startpoints_only]
    if {[llength $starts] == 1 && [get_full_name $starts] eq [get_full_name $port]} continue
    set port
  }
}
if {$part_mode eq "func"} {
  set core_scan_inputs [stitched_inputs {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
  set core_scan_outputs [stitched_outputs {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
  set memory_chain_inputs [stitched_inputs {scan_in[6] scan_in[7]}]
  set memory_chain_outputs [stitched_outputs {scan_out[6] scan_out[7]}]
  if {[llength $core_scan_inputs]} {
    # Core scan inputs at the shift period
    set_multicycle_path 10 -setup -from $core_scan_inputs
    # Their hold at the launch edge
    set_multicycle_path 9 -hold -from $core_scan_inputs
  }
  if {[llength $core_scan_outputs]} {
    # Core scan outputs at the shift period
    set_multicycle_path 10 -setup -to $core_scan_outputs
    # Their hold at the launch edge
    set_multicycle_path 9 -hold -to $core_scan_outputs
  }
  if {[llength $memory_chain_inputs]} {
    # Memory scan inputs at the shift period
    set_multicycle_path 8 -setup -from $memory_chain_inputs
    # Their hold at the launch edge
    set_multicycle_path 7 -hold -from $memory_chain_inputs
  }
  if {[llength $memory_chain_outputs]} {
    # Memory scan outputs at the shift period
    set_multicycle_path 8 -setup -to $memory_chain_outputs
    # Their hold at the launch edge
    set_multicycle_path 7 -hold -to $memory_chain_outputs
  }
}

# RESETS
set_input_delay {*}$core_reference $core_budget [get_ports rst_n]
set_input_delay {*}$memory_reference $memory_budget [get_ports mem_rst_n]

# rst_n is asserted asynchronously and reaches only its reset synchronizer, bounded to one core period.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
# No hold check on rst_n, because the synchronizer resolves either arrival.
set_false_path -hold -from [get_ports rst_n]
# mem_rst_n likewise reaches only its synchronizer, bounded to one memory period.
set_max_delay $memory_period -ignore_clock_latency -from [get_ports mem_rst_n]
# No hold check on mem_rst_n, for the same reason.
set_false_path -hold -from [get_ports mem_rst_n]

# CLOCK CROSSINGS
# Every path from clk to mem_clk ends in a two-stage synchronizer or in a word that a synchronized toggle
# or Gray pointer qualifies. One core period keeps the word settled before the synchronizer passes it on.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks mem_clk]
# The clocks are asynchronous, so hold from clk to mem_clk has no meaning.
set_false_path -hold -from [get_clocks clk] -to [get_clocks mem_clk]
# The same bound and reason apply from mem_clk to clk.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks mem_clk] -to [get_clocks clk]
# The clocks are asynchronous, so hold from mem_clk to clk has no meaning.
set_false_path -hold -from [get_clocks mem_clk] -to [get_clocks clk]
