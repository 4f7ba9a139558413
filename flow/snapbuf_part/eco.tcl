# CONSTRAINTS
# The committed SDC with the tree built, as after the tree. The port budgets count from the
# registers' mean clock arrival, so the SDC is read after the extracted parasitics, as sign-off reads
# it. scan_en keeps the bound that post_cts.tcl gives it.
proc eco_constraints {} {
  set ::clock_tree_built 1
  source $::env(PART_SDC_FILE)
  set_max_delay 10000 -from [get_ports scan_en]
  set_propagated_clock [all_clocks]
}

# Flat timing reads hold inside a block a few ps worse than the block alone, so the round keeps
# 10 ps of hold margin.
set eco_hold_margin 10

# The clock leaf step is on at the limit that sign-off sets at TT, read at SS.
set eco_clock_slew 60

# CELL NAMES
# The tree step of commit 92972a8 gave each AXI delay cell the name of the net that it drives, and
# the written netlist cannot hold a cell and a net of one name, so sign-off could not read it. Such
# a cell takes the suffix _cell here, before the round records the cells it starts from.
proc eco_keep {} {
  set block [ord::get_db_block]
  set renamed 0
  foreach inst [$block getInsts] {
    if {[$block findNet [$inst getName]] eq "NULL"} continue
    $inst rename [$inst getName]_cell
    incr renamed
  }
  utl::info FLW 993 "ECO: $renamed cells renamed apart from their nets."
}

source $::env(PROJECT_ROOT)/flow/common/eco.tcl
