# CHAIN OUTPUTS
# Synthesis drives the top's tied scan outputs through port buffers from one
# tie cell. Each stitched output is cut loose, and buffers and ties left
# without a load go.
set block [ord::get_db_block]
set first_chain $::env(SCAN_FIRST_CHAIN)
set chain_count [llength $::env(SCAN_CHAIN_CLOCKS)]

proc remove_unloaded {net} {
  if {[llength [$net getBTerms]] > 0} return
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads > 0} return
  foreach driver $drivers {
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    foreach input $inputs {
      remove_unloaded $input
    }
  }
  odb::dbNet_destroy $net
}

for {set chain $first_chain} {$chain < $first_chain + $chain_count} {incr chain} {
  set port [$block findBTerm "scan_out\[$chain\]"]
  set old_net [$port getNet]
  $port disconnect
  remove_unloaded $old_net
}

# STITCHING
source $::env(PROJECT_DIR)/flow/snapbuf/scan_chains.tcl
source $::env(PROJECT_DIR)/flow/common/supply_connect.tcl

# PORT BUFFERS
# The placer leaves a port's buffer anywhere on the line to its load. On the
# partitions' chain outputs it took the partition's end, and repair does not
# buffer a port's own net, so 500 um of bare wire ran to the south edge with
# a slew of 1.8 ns. Each buffer that the flow put on a port moves beside the
# pin, and repair then buffers the line behind it.
set core [$block getCoreArea]
set moved 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] != 1} continue
  set inst [[lindex [$net getITerms] 0] getInst]
  if {![regexp {^(input|output)[0-9]+$} [$inst getName]]} continue
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set master [$inst getMaster]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setLocation $x $y
  incr moved
}
utl::info FLW 956 "$moved port buffers moved beside their pins"
