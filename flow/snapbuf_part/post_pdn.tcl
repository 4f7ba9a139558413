# The reserved tracks are blocked after the grid, so that pdngen does not trim straps against them.
source $::env(PROJECT_ROOT)/flow/common/reserved_tracks.tcl
