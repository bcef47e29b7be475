# Functional ECO on a routed database: new cells from the patched synthesis, placed in the free sites
# with every existing cell fixed, and the touched nets routed again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_start.odb eco_start.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db [ord::get_db]

# FILLERS
# Fillers and decaps give up their sites and come back after routing.
set start_cells [llength [$block getInsts]]
remove_fillers
set kept_cells [llength [$block getInsts]]

log_cmd global_route -start_incremental

# CELLS AND CONNECTIONS
source $::env(ECO_EDITS)
set touched {}
foreach entry $eco_cells {
  lassign $entry name master_name
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 901 "no master $master_name for $name"
  }
  odb::dbInst_create $block $master $name
}
foreach name $eco_nets {
  odb::dbNet_create $block $name
}
foreach entry $eco_connections {
  lassign $entry inst_name pin net_name
  set inst [$block findInst $inst_name]
  set net [$block findNet $net_name]
  if {$inst eq "NULL" || $net eq "NULL"} {
    utl::error FLW 902 "cannot connect $inst_name/$pin to $net_name"
  }
  set iterm [$inst findITerm $pin]
  set old_net [$iterm getNet]
  if {$old_net ne "NULL"} {
    dict set touched [$old_net getName] 1
    $iterm disconnect
  }
  $iterm connect $net
  dict set touched $net_name 1
}
global_connect

# PLACEMENT
# Each new cell starts at the centre of the cells that it connects to, and only new cells may move.
set new_insts {}
foreach entry $eco_cells {
  set inst [$block findInst [lindex $entry 0]]
  set x 0
  set y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {[$other_inst getPlacementStatus] ne "NONE" && [lsearch -exact $new_insts $other_inst] < 0 && $other_inst ne $inst} {
        lassign [$other_inst getLocation] other_x other_y
        incr x $other_x
        incr y $other_y
        incr count
      }
    }
  }
  if {$count > 0} {
    $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
  }
  $inst setPlacementStatus PLACED
  lappend new_insts $inst
}

set status {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_insts $inst] < 0} {
    dict set status [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
log_cmd detailed_placement
foreach inst [$block getInsts] {
  if {[dict exists $status [$inst getName]]} {
    $inst setPlacementStatus [dict get $status [$inst getName]]
  }
}
utl::info FLW 903 "Placement violations [check_placement -verbose]."

# ROUTING
# Only the nets whose pins changed lose their wires; the router takes the rest as they lie.
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
log_cmd global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt

set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
log_cmd detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt {*}$route_args -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
if {![design_is_routed]} {
  utl::error FLW 904 "nets left unrouted after the ECO"
}

# FILL
log_cmd filler_placement $::env(FILL_CELLS)
check_placement
global_connect

utl::info FLW 905 "ECO: [llength $eco_cells] cells added, [llength [dict keys $touched]] nets routed again,\
  [expr {$start_cells - $kept_cells}] fillers and decaps removed, [expr {[llength [$block getInsts]] - $kept_cells - [llength $eco_cells]}] placed again"
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
