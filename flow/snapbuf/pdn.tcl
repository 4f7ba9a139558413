# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS

# TOP GRID
# The M9 straps are fed from the chip's bumps, which bumps.tcl places after
# the grid is built. Every stack through M6 and M7 is redrawn by
# supply_stacks.tcl on free tracks, because pdngen knows nothing of the
# reserved tracks.
define_pdn_grid -name top -voltage_domains CORE

# Standard cell rails in the strips and channels
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# M5 straps
# The pitch is seven periods of 768 nm, the common period of the M5 tracks and
# of the reserved M7 tracks, so every strap of a net lies at the same place
# among the M7 tracks. The first VSS strap is centred on an M5 track 12 nm
# from a free M7 track, and the VDD strap 2.592 um to its east 20 nm from one.
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 2.472 -pitch 5.376 -offset 1.38

# M8 straps
# Thirty-two straps of each net per partition row pitch, so that every
# horizontal channel holds two of each net, VDD a quarter pitch above and three
# quarters below the channel's centre and VSS mirrored. With one strap of each
# net, the rails of a channel's far rows drew their current through 7 um of
# 0.12 um M5 strap. The 1.0 um width keeps the kit's 1 um between M8 edges.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set lower_row [[$block findInst u_part0] getBBox]
set upper_row [[$block findInst u_part2] getBBox]
set m8_pitch [expr {([$upper_row yMin] - [$lower_row yMin]) / 32}]
set channel_centre [expr {([$lower_row yMax] + [$upper_row yMin]) / 2}]
set m8_offset [expr {($channel_centre + 3 * $m8_pitch / 4 - [[$block getCoreArea] yMin]) % $m8_pitch}]
add_pdn_stripe -grid top -layer M8 -width 1.0 -spacing [expr {($m8_pitch / 2 - 1.0 * $micron) / $micron}] \
  -pitch [expr {double($m8_pitch) / $micron}] -offset [expr {double($m8_offset) / $micron}]

# M9 straps
# M9 carries no signal, so it is filled with straps of the kit's widest M9 at
# the 1 um spacing that wide straps need. A strap of each net every 6 um puts
# several under every 16 um bump pad of its rail.
add_pdn_stripe -grid top -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 5.45

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch {0.114 0.114}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# PARTITIONS
# Over each partition M8 carries straps of 1.0 um at a pitch of 4.096 um per
# net, 1.048 um apart. The kit's deck wants 1 um between M8 edges of 1 um or
# longer, which rules out a bar per pin. The straps sit between the supply pin
# pairs (partition M6 tracks 32n+13 for VDD and 32n+14 for VSS, 2.048 um
# apart) so that every pin is within 0.6 um of a strap of its net, and
# supply_stacks.tcl joins pins to straps. That script also carries the straps
# over the full width, since pdngen trims them at the last M9 strap.
define_pdn_grid -name partitions -macro -cells snapbuf_part -voltage_domains CORE \
  -halo {1.0 1.08 1.0 1.08}
add_pdn_stripe -grid partitions -layer M8 -width 1.0 -spacing 1.048 -pitch 4.096 -offset 1.872 \
  -starts_with POWER
add_pdn_connect -grid partitions -layers {M8 M9} -cut_pitch {0.114 0.114}
