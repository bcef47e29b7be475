# LIBRARIES AND DESIGN
# One corner a session: with several loaded, every view would take the slow corner's clock-to-output.
set platform $::env(FLOW_HOME)/platforms/asap7
set ::env(PLATFORM_DIR) $platform
set corner $::env(VIEW_CORNER)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach vt {LVT SLVT} {
  foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${corner}_nldm_*.lib*]] {
    if {![string match *FAKE* $lib]} {
      read_liberty $lib
    }
  }
}

# Macros of a top level: the tile's view of this corner and the memories' only view.
if {[info exists ::env(VIEW_MACRO_LEFS)]} {
  foreach lef $::env(VIEW_MACRO_LEFS) {
    read_lef $lef
  }
  foreach lib $::env(VIEW_MACRO_LIBS) {
    read_liberty $lib
  }
}
read_db $::env(STAGE_DB)

# CONSTRAINTS
# The Makefile sets SDC_DRIVERS=0, because a driving cell on the clock ports would be counted into
# every arc of the model, and SDC_SCAN_EN_FREE=1, so that the scan ports keep their arcs.
set ::clock_tree_built 1
read_sdc $::env(STAGE_SDC)
set_propagated_clock [all_clocks]

# PARASITICS
source $::env(VIEW_SET_RC)
if {[info exists ::env(STAGE_SPEF)]} {
  read_spef $::env(STAGE_SPEF)
} else {
  estimate_parasitics -placement
}

# VIEWS
set design [[ord::get_db_block] getName]
write_timing_model -library_name ${design}_$corner -cell_name $design $::env(VIEW_LIB)
if {[info exists ::env(VIEW_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
