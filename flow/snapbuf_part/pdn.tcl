# SUPPLIES
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# STANDARD CELL GRID
# M1 and M2 rails and M5 straps. The M6 straps, which are the supply pins under the top's M8 grid,
# follow in post_pdn.tcl.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# Offsets count from the core's edge to a strap's centre, which must sit on a track of its layer.
set core [[ord::get_db_block] getCoreArea]
set core_left [expr {[$core xMin] / 1000.0}]
set core_bottom [expr {[$core yMin] / 1000.0}]

# M5 straps of 0.12 um carry the current. The kit's M5 to M6 via fits only a 0.024 um M5 wire, so
# narrow M5 straps take the vias to M6, two in each gap between wide ones. With a single narrow
# strap in each gap, the single cuts over the register file macros carried too much current and the
# static drop reached 1.3%. Doubling them costs M5 tracks but no M6 track. At 14 and 42 pitches a
# narrow strap fell on the end of a staging macro's M4 bar, too close for a via (PDN-0110).
set m5_pitch 0.048
set m5_offset [expr {0.012 + $m5_pitch * ceil(($core_left + 0.2) / $m5_pitch) - $core_left}]
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch [expr {56 * $m5_pitch}] \
  -offset $m5_offset
foreach narrow_offset {15 43} {
  add_pdn_stripe -grid core -layer M5 -width 0.024 -spacing 0.072 -pitch [expr {56 * $m5_pitch}] \
    -offset [expr {$m5_offset + $narrow_offset * $m5_pitch}]
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# MACRO GRIDS
# Macro supply pins are M4 bars, reached from the M5 straps above.
define_pdn_grid -name macros -voltage_domains CORE -macro -orient {R0 R180 MX MY} -halo {1.0 1.0 1.0 1.0} -default
add_pdn_connect -grid macros -layers {M4 M5}
