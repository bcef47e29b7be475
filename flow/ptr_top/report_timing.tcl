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
# The clock plan of the floorplan stands in for the tree, as in the flow's own steps.
read_db $::env(STAGE_DB)
read_sdc $::env(STAGE_SDC)
if {[info exists ::env(STAGE_CLOCK_PLAN)]} {
  source $::env(STAGE_CLOCK_PLAN)
}
source $platform/setRC.tcl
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
