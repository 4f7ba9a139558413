# GCELL USAGE
# Usage and capacity of each gcell, summed over the horizontal and over the
# vertical layers. GRT counts blocked tracks as used, so gcells over the
# partitions read full, M7 included.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set grid [$block getGCellGrid]
set xs [$grid getGridX]
set ys [$grid getGridY]
set die [$block getDieArea]
lappend xs [$die xMax]
lappend ys [$die yMax]

set ::gcell_overflow 0.0
set out [open $::env(REPORTS_DIR)/top_gcell_usage.txt w]
for {set i 0} {$i < [llength $xs] - 1} {incr i} {
  for {set j 0} {$j < [llength $ys] - 1} {incr j} {
    set sums {}
    foreach names {{M2 M4 M6} {M3 M5 M7}} {
      set used 0.0
      set usable 0.0
      foreach name $names {
        set layer [$tech findLayer $name]
        set layer_used [$grid getUsage $layer $i $j]
        set layer_usable [$grid getCapacity $layer $i $j]
        set used [expr {$used + $layer_used}]
        set usable [expr {$usable + $layer_usable}]
        set ::gcell_overflow [expr {$::gcell_overflow + max(0.0, $layer_used - $layer_usable)}]
      }
      lappend sums $used $usable
    }
    puts $out "[lindex $xs $i] [lindex $ys $j] [lindex $xs $i+1] [lindex $ys $j+1] $sums"
  }
}
close $out

# NORTH STRIP CROSSING
# Horizontal tracks used and usable through the column of gcells at the
# middle of the die, between the north partitions and the die edge.
set north_bottom [[[$block findInst u_part6] getBBox] yMax]
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
set column [lsearch -sorted -integer -bisect $xs $middle]
set used 0.0
set usable 0.0
for {set j 0} {$j < [llength $ys] - 1} {incr j} {
  if {[lindex $ys $j] < $north_bottom} continue
  foreach name {M2 M4 M6} {
    set layer [$tech findLayer $name]
    set used [expr {$used + [$grid getUsage $layer $column $j]}]
    set usable [expr {$usable + [$grid getCapacity $layer $column $j]}]
  }
}
utl::info FLW 941 [format "north strip middle: %.0f of %.0f horizontal tracks used" $used $usable]
