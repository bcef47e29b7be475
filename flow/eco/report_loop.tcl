# LIBRARIES AND DESIGN
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
  foreach vt {LVT SLVT} {
    foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${tag}_nldm_*.lib*]] {
      if {![string match *FAKE* $lib]} {
        read_liberty -corner $corner $lib
      }
    }
  }
}
read_db $::env(STAGE_DB)
set ::clock_tree_built 1
read_sdc $::env(STAGE_SDC)
set_propagated_clock [all_clocks]
source [file dirname [info script]]/../ptr_tile/set_rc.tcl
foreach corner {slow fast} {
  read_spef -corner $corner $::env(STAGE_SPEF)
}

# SLACK
proc picoseconds {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}
proc worst {paths} {
  if {[llength $paths] == 0} {
    error "no timing path found"
  }
  return [format %.1f [get_property [lindex $paths 0] slack]]
}

set slow [sta::find_scene slow]
set fast [sta::find_scene fast]
puts "summary setup [picoseconds [sta::worst_slack_scene $slow max]] hold [picoseconds [sta::worst_slack_scene $fast min]]"

# The pixel-state loop ends at the register file's entries. The select registers start it, and the
# zero-weight term now ends at them.
set entries [get_pins -of_objects [get_cells u_pixel_rf/entry_*] -filter "direction == input"]
set selects [get_cells g_evaluator*out_select*]
set select_inputs [get_pins -of_objects $selects -filter "direction == input"]
puts "loop setup [worst [find_timing_paths -path_delay max -scenes slow -to $entries]]"
puts "loop hold [worst [find_timing_paths -path_delay min -scenes fast -to $entries]]"
puts "select setup [worst [find_timing_paths -path_delay max -scenes slow -to $select_inputs]]"
puts "select hold [worst [find_timing_paths -path_delay min -scenes fast -to $select_inputs]]"
report_checks -path_delay max -scenes slow -to $entries -digits 1
report_checks -path_delay max -scenes slow -to $select_inputs -digits 1
report_checks -path_delay min -scenes fast -to $select_inputs -digits 1
