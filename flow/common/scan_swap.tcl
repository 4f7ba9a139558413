# SCAN FLOPS
# Each DFFHQN becomes the SDFH of the same drive and Vt, so that timing sees the scan mux from the
# floorplan on. SE takes scan_en. SI takes the flop's own QN until the chains are stitched, which keeps
# the pin driven without a tie net across the block.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
  set old_master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(.+)$} $old_master -> drive vt]} continue
  set new_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$new_master eq "NULL"} {
    error "scan_swap.tcl: no SDFHx${drive}_ASAP7_75t_$vt for [$inst getName]"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $new_master $name]
  foreach pin {D CLK QN} {
    [$scan_flop findITerm $pin] connect [dict get $nets $pin]
  }
  [$scan_flop findITerm SE] connect $scan_enable
  [$scan_flop findITerm SI] connect [dict get $nets QN]
  incr swapped
}

# CLOCK GATES
# Synthesis tied SE low. In scan shift every gate must pass the clock, so SE takes scan_en too.
set gates 0
set ties {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set test_enable [$inst findITerm SE]
  set tie_net [$test_enable getNet]
  $test_enable disconnect
  $test_enable connect $scan_enable
  if {$tie_net ne "NULL"} {
    lappend ties $tie_net
  }
  incr gates
}

# Tie cells left without a load go
set removed 0
foreach net [lsort -unique $ties] {
  if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} continue
  foreach iterm [$net getITerms] {
    odb::dbInst_destroy [$iterm getInst]
  }
  odb::dbNet_destroy $net
  incr removed
}

utl::info FLW 901 "Scan swap: $swapped flops to SDFH, $gates clock gates on scan_en, $removed tie cells removed."
