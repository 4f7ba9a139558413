# One scan flop moves against the next cell to its right, which leaves it no free site on that side.
read_db $::env(CASE_DB)
set block [ord::get_db_block]
set rows {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} continue
  dict lappend rows [[$inst getBBox] yMin] $inst
}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  set right NULL
  foreach other [dict get $rows [$box yMin]] {
    set other_x [[$other getBBox] xMin]
    if {$other_x >= [$box xMax] && ($right eq "NULL" || $other_x < [[$right getBBox] xMin])} {
      set right $other
    }
  }
  if {$right eq "NULL"} continue
  $inst setLocation [expr {[[$right getBBox] xMin] - [$box getDX]}] [$box yMin]
  puts "moved [$inst getName] against [$right getName]"
  break
}
write_db $::env(CASE_OUT)
