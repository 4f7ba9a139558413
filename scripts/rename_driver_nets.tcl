# The trunk and balance steps of the third routed top named each clock
# buffer's output net as the buffer, and Yosys refuses such a netlist. The
# steps now add _output to the net's name, and this script does the same on
# a finished database.
read_db $::env(RENAME_DESIGN)
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] eq "NULL"} continue
  if {[$block findNet ${name}_output] ne "NULL"} {
    error "rename_driver_nets.tcl: ${name}_output exists already"
  }
  $net rename ${name}_output
  incr renamed
}
puts "RENAME $renamed nets named as an instance renamed with _output"
write_db $::env(RENAME_OUTPUT)
