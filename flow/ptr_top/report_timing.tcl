# LIBRARIES
# Each corner reads its own views of the tile. The memories have one view, which both corners share.
set platform $::env(FLOW_HOME)/platforms/asap7
define_corners slow fast
foreach {corner tag libs} [list slow SS $::env(TOP_LIBS) fast FF $::env(TOP_FAST_LIBS)] {
  foreach vt {LVT SLVT} {
    foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${tag}_nldm_*.lib*]] {
      if {![string match *FAKE* $lib]} {
        read_liberty -corner $corner $lib
      }
    }
  }
  foreach lib $libs {
    read_liberty -corner $corner $lib
  }
}

# DESIGN
# Once the tree is built, the clocks are propagated and the port budgets count from the mean clock arrival.
read_db $::env(STAGE_DB)
set ::clock_tree_built [info exists ::env(STAGE_CLOCK_TREE)]
set ::env(PLATFORM_DIR) $platform
source [file join [file dirname [info script]] set_rc.tcl]

# PARASITICS
set parasitics [expr {[info exists ::env(STAGE_PARASITICS)] ? $::env(STAGE_PARASITICS) : "placement"}]
if {$parasitics eq "placement"} {
  estimate_parasitics -placement
} elseif {$parasitics eq "global_routing"} {
  estimate_parasitics -global_routing
} else {
  foreach corner {slow fast} {
    read_spef -corner $corner $parasitics
  }
}

# CONSTRAINTS
# Read after the parasitics, because the reference register of the port budgets is chosen by its
# arrival when the constraints are read.
read_sdc $::env(STAGE_SDC)
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# SUMMARY
set out $::env(STAGE_REPORT)
set report [open $out w]
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  puts $report [format "%-5s setup %7.1f  tns %9.1f  hold %7.1f  hold tns %9.1f" $corner \
    [expr {1e12 * [sta::worst_slack_scene $scene max]}] [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}] \
    [expr {1e12 * [sta::worst_slack_scene $scene min]}] [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene min]}]]
}
close $report

# CLOCK GATE ENABLES
# A gate's clock pin sits ahead of its registers on the tree, so its enable has less of the cycle than
# their data. These endpoints are reported on their own.
set enables [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ ICG*" *] \
  -filter "direction == input && lib_pin_name == ENA"]
set enable_setup {}
set enable_hold {}
foreach pin $enables {
  lappend enable_setup [get_property $pin slack_max]
  lappend enable_hold [get_property $pin slack_min]
}
if {[llength $enables]} {
  set report [open $out a]
  puts $report [format "gates %d  enable setup %7.1f  enable hold %7.1f" [llength $enables] \
    [tcl::mathfunc::min {*}$enable_setup] [tcl::mathfunc::min {*}$enable_hold]]
  close $report
  report_checks -path_delay max -scenes slow -to $enables -group_path_count 10 -digits 1 -format end >> $out
  report_checks -path_delay min -scenes fast -to $enables -group_path_count 10 -digits 1 -format end >> $out
}

# PATHS
report_checks -path_delay max -scenes slow -group_path_count 10 -digits 1 -format end >> $out
report_checks -path_delay max -scenes slow -group_path_count 3 -digits 1 -fields {fanout cap slew} >> $out
report_checks -path_delay min -scenes fast -group_path_count 10 -digits 1 -format end >> $out
report_checks -path_delay min -scenes fast -group_path_count 3 -digits 1 >> $out
report_checks -path_delay min -scenes slow -group_path_count 3 -digits 1 >> $out
report_design_area >> $out
if {$::clock_tree_built} {
  report_clock_latency -scenes slow -include_internal_latency -digits 1 >> $out
  report_clock_skew -scenes slow -include_internal_latency -digits 1 >> $out
}

# STANDARD CELLS
# Macros, taps and fillers are left out of the count, the area and the Vt share.
set units [[ord::get_db_block] getDbUnitsPerMicron]
set cells 0
set slvt 0
set area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [string match TAPCELL* [$master getName]]} continue
  incr cells
  set area [expr {$area + [$master getWidth] * [$master getHeight] / double($units * $units)}]
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
set report [open $out a]
puts $report [format "standard cells %d, area %.1f um2, SLVT %.1f%%" $cells $area [expr {100.0 * $slvt / $cells}]]
close $report
