# PLACEMENT OUTLINES
# Every instance box, grouped by the unit that its name starts with, for the
# layout picture.
read_db $::env(RESULTS_DIR)/3_place.odb
set block [ord::get_db_block]
set groups {
  partition {u_part*}
  south {u_south* row0_*}
  lane {row1_* row2_* row3_*}
  trigger {u_trigger* trigger_path_*}
  chain {u_dump_stage* chain_*}
  north {u_dump_merge* dump_*}
}
set out [open $::env(RESULTS_DIR)/3_place.boxes w]
set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
  set name [$inst getName]
  set kind other
  dict for {group patterns} $groups {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set kind $group
      }
    }
  }
  set box [$inst getBBox]
  puts $out "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
foreach bterm [$block getBTerms] {
  set kind [expr {[$bterm getSigType] in {POWER GROUND} ? "bump" : "pin"}]
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      puts $out "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
  }
}
close $out
