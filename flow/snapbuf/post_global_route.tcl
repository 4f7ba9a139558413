# Gcell usage of the routed top, for the congestion map
source $::env(PROJECT_DIR)/flow/snapbuf/gcell_usage.tcl

# OVERFLOW
# Global routing may end with overflow (-allow_congestion), so that the map
# above shows it. The detailed router then has to find its own way around,
# and the run record names what is left.
if {$::gcell_overflow > 0} {
  utl::warn FLW 942 [format "global route overflow of %.0f tracks left" $::gcell_overflow]
} else {
  utl::info FLW 943 "global route without overflow"
}
