# The northeast partition moves 20 um east, which widens the channel between the columns.
read_db $::env(CASE_DB)
set inst [[ord::get_db_block] findInst u_part7]
set box [$inst getBBox]
$inst setPlacementStatus PLACED
$inst setLocation [expr {[$box xMin] + 20 * [[ord::get_db_block] getDbUnitsPerMicron]}] [$box yMin]
puts "moved u_part7 to [expr {[[$inst getBBox] xMin] / double([[ord::get_db_block] getDbUnitsPerMicron])}] um"
write_db $::env(CASE_OUT)
