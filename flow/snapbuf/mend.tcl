source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(MEND_INPUT)
set block [ord::get_db_block]
source $::env(LAYER_PARASITICS_FILE)

# CELL CHANGES
# Each cell is named with the master that the ECO round left, so that a changed layout stops the
# stage instead of taking the wrong cell.
# wire12042 drives the SE pins of ICG _35700_ and its seven clones, 60 to 110 um away, which
# slewed 323 to 353 ps at SS against 320 ps. wire12095 drives wire7364 136 um away, 339 ps.
# With the routed wires kept, BUFx6f and BUFx4f bring every load under the limit.
# wire4463 and _35167_ lie on the flat timing's worst path (dump_ready to u_dump_merge.read_copy[4],
# -1.7 ps at SS), and their SLVT twins have the same outline and pins.
set changes {
  wire12042 BUFx2_ASAP7_75t_L BUFx6f_ASAP7_75t_SL
  wire12095 BUFx2_ASAP7_75t_L BUFx4f_ASAP7_75t_SL
  wire4463 BUFx16f_ASAP7_75t_R BUFx16f_ASAP7_75t_SL
  _35167_ AND2x2_ASAP7_75t_R AND2x2_ASAP7_75t_SL
}

# PLACEMENT BEFORE
remove_fillers
set original {}
foreach inst [$block getInsts] {
  dict set original [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# ROUTING LAYERS
# As in the ECO round, the incremental route takes the routed wires as used.
source $::env(PROJECT_DIR)/flow/common/padding.tcl
set_routing_layers -signal M2-M7 -clock M6-M7
set_global_routing_layer_adjustment M2-M5 0.15
set_global_routing_layer_adjustment M6-M7 0.1
global_route -start_incremental -allow_congestion

# SWAP
set db [ord::get_db]
foreach {name before after} $changes {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $before} {
    error "mend.tcl: $name is not a $before in [file tail $::env(MEND_INPUT)]"
  }
  $inst swapMaster [$db findMaster $after]
  utl::info FLW 970 "Mend: $name $before to $after."
}

# LEGALIZATION
# Every other cell is locked, so only the two wider buffers move.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  if {[lindex [dict get $original [$inst getName]] 0] ne [[$inst getMaster] getName]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# CHANGED NETS
# A Vt twin keeps its outline and pin shapes, so its nets keep their wires. The nets of a cell
# that changed outline or place are routed again.
set changed_nets {}
set moved {}
foreach inst [$block getInsts] {
  lassign [dict get $original [$inst getName]] master location
  set now_master [$inst getMaster]
  if {$master eq [$now_master getName] && $location eq [$inst getLocation]} continue
  set old_master [$db findMaster $master]
  if {$location eq [$inst getLocation] && [$old_master getWidth] == [$now_master getWidth]} continue
  lappend moved [$inst getName]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed_nets [$net getName] 1
    }
  }
}
utl::info FLW 971 "Mend: [llength $moved] cells resized or moved ($moved), [dict size $changed_nets] nets routed again."

# GLOBAL ROUTING
global_route -end_incremental -allow_congestion -verbose
foreach net_name [dict keys $changed_nets] {
  set net [$block findNet $net_name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
orfs_write_db $::env(RESULTS_DIR)/5_4_mend_grt.odb

# DETAILED ROUTING
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_mend_drc.rpt -verbose 1
set report [open $::env(REPORTS_DIR)/5_route_mend_drc.rpt]
set violations [regexp -all {violation type:} [read $report]]
close $report
if {$violations > 0} {
  error "mend.tcl: the detailed route left $violations violations, listed in 5_route_mend_drc.rpt"
}
foreach net_name [dict keys $changed_nets] {
  if {[[$block findNet $net_name] getWire] eq "NULL"} {
    error "mend.tcl: $net_name has no wire after the detailed route"
  }
}

# FILL AND SUPPLIES
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
