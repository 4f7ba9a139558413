# A globally placed partition whose first staging macro has moved 10 um north after the rows were
# cut, so that rows run through its halo.
read_db $::env(GOOD_DESIGN)
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    set box [$inst getBBox]
    $inst setPlacementStatus PLACED
    $inst setLocation [$box xMin] [expr {[$box yMin] + 10 * [$block getDbUnitsPerMicron]}]
    $inst setPlacementStatus FIRM
    break
  }
}

write_db $::env(BAD_DESIGN)
