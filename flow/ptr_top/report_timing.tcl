# LIBRARIES
set platform $::env(FLOW_HOME)/platforms/asap7
foreach vt {LVT SLVT} {
  foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_*.lib*]] {
    if {![string match *FAKE* $lib]} {
      read_liberty $lib
    }
  }
}
foreach lib $::env(TOP_LIBS) {
  read_liberty $lib
}

# DESIGN
# Once the tree is built, the clocks are propagated and the port budgets count from the mean clock arrival.
read_db $::env(STAGE_DB)
set ::clock_tree_built [info exists ::env(STAGE_CLOCK_TREE)]
read_sdc $::env(STAGE_SDC)
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
set ::env(PLATFORM_DIR) $platform
source [file join [file dirname [info script]] set_rc.tcl]
estimate_parasitics -placement

# REPORTS
set out $::env(STAGE_REPORT)
report_worst_slack -max -digits 1 > $out
report_tns -digits 1 >> $out
report_worst_slack -min -digits 1 >> $out
report_checks -path_delay max -group_path_count 10 -digits 1 -format end >> $out
report_checks -path_delay max -group_path_count 3 -digits 1 -fields {fanout cap slew} >> $out
report_checks -path_delay min -group_path_count 3 -digits 1 >> $out
report_design_area >> $out
if {$::clock_tree_built} {
  report_clock_latency -include_internal_latency -digits 1 >> $out
  report_clock_skew -include_internal_latency -digits 1 >> $out
}

# STANDARD CELLS
# Macros and taps are left out of the count, the area and the Vt share.
set units [[ord::get_db_block] getDbUnitsPerMicron]
set cells 0
set slvt 0
set area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  incr cells
  set area [expr {$area + [$master getWidth] * [$master getHeight] / double($units * $units)}]
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
set report [open $out a]
puts $report [format "standard cells %d, area %.1f um2, SLVT %.1f%%" $cells $area [expr {100.0 * $slvt / $cells}]]
close $report
