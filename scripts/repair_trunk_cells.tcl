# The trunk and balance steps of the third routed top left two faults in its
# database, which the steps no longer make. This script mends them on a
# finished database.
read_db $::env(REPAIR_DESIGN)
set block [ord::get_db_block]

# DRIVER NAMES
# Each clock buffer's output net was named as the buffer, and Yosys refuses
# such a netlist. The net takes _output after its name, as the steps now do.
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] eq "NULL"} continue
  if {[$block findNet ${name}_output] ne "NULL"} {
    error "repair_trunk_cells.tcl: ${name}_output exists already"
  }
  $net rename ${name}_output
  incr renamed
}
puts "REPAIR $renamed nets named as an instance renamed with _output"

# SUPPLY PINS
# Global connection skipped the kept trunk and delay buffers. Their rails
# abut the rows' rails in the layout, so only the database lacks the tie.
set tied 0
foreach inst [$block getInsts] {
  foreach {pin net_name} {VDD VDD VSS VSS} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] ne "NULL"} continue
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm connect [$block findNet $net_name]
    $inst setDoNotTouch $kept
    incr tied
  }
}
puts "REPAIR $tied supply pins tied"
write_db $::env(REPAIR_OUTPUT)
