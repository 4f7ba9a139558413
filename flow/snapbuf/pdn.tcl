# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS

# TOP GRID
# The M9 straps are fed from the chip's bumps, which bumps.tcl places after
# the grid is built.
define_pdn_grid -name top -voltage_domains CORE

# Standard cell rails in the strips and channels
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.5

# Supply layers over the whole outline
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 10.9 -pitch 25.0 -offset 5.45

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
# Stacked vias keep their cuts 114 nm apart, which the deck's V6 to V8
# spacing needs and pdngen's own arrays break.
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch {0.114 0.114}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# PARTITIONS
# Each partition's M6 supply pins are joined by via stacks where the top's
# M9 straps cross them.
define_pdn_grid -name partitions -macro -cells snapbuf_part -voltage_domains CORE \
  -halo {1.0 1.08 1.0 1.08} -grid_over_boundary
add_pdn_connect -grid partitions -layers {M6 M9} -cut_pitch {0.114 0.114}
