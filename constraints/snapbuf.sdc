# Sign-off sets SIGNOFF_MODE to func or shift. The layout flow reads this file
# without it and times the functional clocks with scan_en left free.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode flow
}
if {$mode ni {func shift flow}} {
  error "snapbuf.sdc: unknown mode $mode"
}

set_units -time ps -capacitance fF

# CLOCKS
if {$mode eq "shift"} {
  set core_period 10000
  set memory_period 10000
} else {
  set core_period 909
  set memory_period 1250
}
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name mem_clk -period $memory_period [get_ports mem_clk]

set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -setup 35 [get_clocks mem_clk]
set_clock_uncertainty -hold 10 [get_clocks {clk mem_clk}]

# MODE
# Each sign-off mode holds scan_en. The flow leaves it free, so that its
# fanout is buffered and the shift paths get hold repair.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
}

# DERATES
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set memory [at_mean_arrival mem_clk]

# Beamformer input
set beamformer_inputs [get_ports {bf_valid bf_cfg bf_data[*]}]
set_input_delay {*}$core -max 320 $beamformer_inputs
set_input_delay {*}$core -min 0 $beamformer_inputs

# Trigger intake
set trigger_inputs [get_ports {trig_valid trig_data[*]}]
set_input_delay {*}$core -max 455 $trigger_inputs
set_input_delay {*}$core -min 0 $trigger_inputs
set_output_delay {*}$core -max 455 [get_ports trig_ready]
set_output_delay {*}$core -min 0 [get_ports trig_ready]

# Dump output
set dump_outputs [get_ports {dump_valid dump_data[*] dump_err[*] dump_src[*] dump_hdr dump_last}]
set_input_delay {*}$core -max 455 [get_ports dump_ready]
set_input_delay {*}$core -min 0 [get_ports dump_ready]
set_output_delay {*}$core -max 455 $dump_outputs
set_output_delay {*}$core -min 0 $dump_outputs

# Memory channels
# The partitions tie the fields that the burst format fixes, so their timing
# model has no arc to those pins. The values are stated at the partition pins,
# from the memory channel table of the interface note.
foreach {field value width} {
  axi_awlen 3 8  axi_awsize 4 3  axi_awburst 1 2  axi_wstrb 65535 16  axi_awaddr 0 6
  axi_arlen 7 8  axi_arsize 4 3  axi_arburst 1 2  axi_araddr 0 7
} {
  for {set bit 0} {$bit < $width} {incr bit} {
    # Tied in the partition by the burst format
    set_case_analysis [expr {($value >> $bit) & 1}] [get_pins "u_part*/$field\[$bit\]"]
  }
}

# The top has no mem_clk register, so at_mean_arrival gives the ideal clock.
# Once the tree is built, each channel counts from the clock at the mem_clk pin
# of the partition that owns it, the last point the top reaches through the
# partition's timing model. Its port registers see the clock the partition's
# mean tree latency after that pin, and an input is due 500 ps after their
# mean arrival, as the partition's SDC times it. The inputs' maximum therefore
# adds that latency. Their minimum and the outputs stay at the pin, where the
# partition's SDC leaves the latency outside.
set channel_budget 500

# The partition's view step writes the latency beside its views, a file a
# corner. A session takes sign-off's corner, or else those of the partition
# views it has loaded, and of two the larger latency. A partition without
# arcs is a black box that no path enters.
set partition_latency 0
set partition_views {}
foreach cell [get_lib_cells -quiet */snapbuf_part] {
  if {[llength [$cell timing_arc_sets]]} {
    lappend partition_views [lindex [split [get_full_name $cell] /] 0]
  }
}
if {[llength $partition_views] || [llength [get_cells -quiet u_part0/*]]} {
  if {[info exists ::env(SIGNOFF_ROLE)]} {
    set partition_corners [list $::env(SIGNOFF_ROLE)]
  } else {
    set partition_corners [lsort -unique [lmap library $partition_views {
      string range $library [string length snapbuf_part_] end
    }]]
  }
  if {![llength $partition_corners]} {
    error "snapbuf.sdc: no corner for the partitions' mem_clk latency; set SIGNOFF_ROLE"
  }
  set figure_folder build/snapbuf_part/views
  if {[info exists ::env(PART_VIEWS)]} {
    set figure_folder $::env(PART_VIEWS)
  }
  set latencies {}
  foreach corner $partition_corners {
    set figure_file [file join $figure_folder snapbuf_part_${corner}_mean_arrival.txt]
    if {![file readable $figure_file]} {
      error "snapbuf.sdc: no $figure_file"
    }
    set stream [open $figure_file]
    set figures [read $stream]
    close $stream
    if {![regexp -line {^mem_clk ([0-9.]+)$} $figures -> latency]} {
      error "snapbuf.sdc: no mem_clk figure in $figure_file"
    }
    lappend latencies $latency
  }
  set partition_latency [tcl::mathfunc::max {*}$latencies]
}
set channel_input_budget [expr {$channel_budget + $partition_latency}]

for {set index 0} {$index < 8} {incr index} {
  set reference $memory
  if {"-reference_pin" in $core} {
    set reference [list -clock mem_clk -reference_pin [get_pins u_part$index/mem_clk]]
  }
  set memory_inputs [get_ports -filter "direction == input" axi${index}_*]
  set memory_outputs [get_ports -filter "direction == output" axi${index}_*]
  set_input_delay {*}$reference -max $channel_input_budget $memory_inputs
  set_input_delay {*}$reference -min 0 $memory_inputs
  set_output_delay {*}$reference -max $channel_budget $memory_outputs
  set_output_delay {*}$reference -min 0 $memory_outputs
}

# Scan enable, free in the flow alone
# The chip changes scan_en at a shift edge and gives it one shift period to
# settle before the next edge, the capture edge too (integration notes, Scan).
# The flow bounds every path from scan_en by that time, at the top's SE pins
# and through the partitions' views at theirs, so that repair buffers its
# tree to meet it. Hold stays at the launch edge.
set scan_enable_settling 10000
if {$mode eq "flow"} {
  set_input_delay {*}$core 0 [get_ports scan_en]
  # scan_en settles within one shift period
  set_max_delay $scan_enable_settling -from [get_ports scan_en]
}

# Scan chains
# Chains 6 and 7 of each partition shift on mem_clk, the others and all eight
# top chains on clk. Each scan port takes the memory channels' budget against
# the clock of its chain.
set core_chains {}
set memory_chains {}
for {set chain 0} {$chain < 72} {incr chain} {
  if {$chain % 8 < 6 || $chain >= 64} {
    lappend core_chains $chain
  } else {
    lappend memory_chains $chain
  }
}
foreach chain [concat $core_chains $memory_chains] {
  set clock_words [expr {$chain in $core_chains ? $core : $memory}]
  # A partition's mem_clk chains count from its mem_clk pin, as its channel does.
  if {$chain in $memory_chains && "-reference_pin" in $core} {
    set clock_words [list -clock mem_clk -reference_pin [get_pins u_part[expr {$chain / 8}]/mem_clk]]
  }
  set_input_delay {*}$clock_words -max $channel_budget [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$clock_words -min 0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$clock_words -max $channel_budget [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$clock_words -min 0 [get_ports "scan_out\[$chain\]"]
}

# Scan data moves only in shift mode, at the 10 ns shift clock. In functional
# mode scan_en is low, so every SI pin is deselected and nothing inside uses
# scan_in, and only test equipment reads scan_out, in shift mode. Setup on the
# scan ports is therefore held to the shift period outside shift mode, 10 core
# or 8 memory cycles, and hold keeps its launch edge. The benches'
# scan_enable_low check fails every functional run in which scan_en leaves 0.
if {$mode ne "shift"} {
  set core_scan_inputs [get_ports [lmap chain $core_chains {string cat "scan_in\[" $chain "\]"}]]
  set core_scan_outputs [get_ports [lmap chain $core_chains {string cat "scan_out\[" $chain "\]"}]]
  set memory_scan_inputs [get_ports [lmap chain $memory_chains {string cat "scan_in\[" $chain "\]"}]]
  set memory_scan_outputs [get_ports [lmap chain $memory_chains {string cat "scan_out\[" $chain "\]"}]]
  # Core scan inputs at the shift period
  set_multicycle_path 10 -setup -from $core_scan_inputs
  # Their hold at the launch edge
  set_multicycle_path 9 -hold -from $core_scan_inputs
  # Core scan outputs at the shift period
  set_multicycle_path 10 -setup -to $core_scan_outputs
  # Their hold at the launch edge
  set_multicycle_path 9 -hold -to $core_scan_outputs
  # Memory scan inputs at the shift period
  set_multicycle_path 8 -setup -from $memory_scan_inputs
  # Their hold at the launch edge
  set_multicycle_path 7 -hold -from $memory_scan_inputs
  # Memory scan outputs at the shift period
  set_multicycle_path 8 -setup -to $memory_scan_outputs
  # Their hold at the launch edge
  set_multicycle_path 7 -hold -to $memory_scan_outputs
}

# RESETS
# Both resets assert asynchronously at the pins and reach only synchronizer
# first stages. A zero input delay at the ideal clock edge gives the timer a
# start at the pin, and the bound is the set_max_delay below. Counted from a
# register's clock arrival instead, the start moved 735 ps late.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock mem_clk 0 [get_ports mem_rst_n]

# rst_n must reach every first stage, in the strips and in the partitions,
# within one core period.
set_max_delay 909 -ignore_clock_latency -from [get_ports rst_n]
# A synchronizer resolves either arrival, so rst_n has no hold check.
set_false_path -hold -from [get_ports rst_n]
# mem_rst_n feeds only the partitions' memory synchronizers, within one
# memory period.
set_max_delay 1250 -ignore_clock_latency -from [get_ports mem_rst_n]
# No hold check on mem_rst_n, for the same reason.
set_false_path -hold -from [get_ports mem_rst_n]
