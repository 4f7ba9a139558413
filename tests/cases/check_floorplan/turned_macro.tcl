# A partition with two faults that the floorplan check must catch: the first staging macro
# turned so that its pins face the die edge, and the dump valid pin moved to the east edge.
read_db $::env(GOOD_DESIGN)
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    set box [$inst getBBox]
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setLocation [$box xMin] [$box yMin]
    $inst setPlacementStatus FIRM
    break
  }
}

set die [$block getDieArea]
foreach pin [[$block findBTerm dump_valid] getBPins] {
  set box [lindex [$pin getBoxes] 0]
  set layer [$box getTechLayer]
  odb::dbBox_destroy $box
  odb::dbBox_create $pin $layer [expr {[$die xMax] - 48}] 20000 [$die xMax] 20024
}

write_db $::env(BAD_DESIGN)
