# LIBRARIES AND DESIGN
# Slow corner only, with the functional constraints as sign-off reads them.
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach vt {LVT SLVT} {
  foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_*.lib*]] {
    if {![string match *FAKE* $lib]} {
      read_liberty $lib
    }
  }
}
read_db $::env(STAGE_DB)
read_sdc $::env(STAGE_SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

# REPORTS
set out $::env(STAGE_REPORT)
report_worst_slack -max -digits 1 > $out
report_tns -digits 1 >> $out
report_worst_slack -min -digits 1 >> $out
report_checks -path_delay max -group_path_count 10 -digits 1 -format end >> $out
report_checks -path_delay max -group_path_count 3 -digits 1 -fields {fanout cap slew} >> $out
report_design_area >> $out

# VIEWS
if {[info exists ::env(STAGE_DEF)]} {
  write_def $::env(STAGE_DEF)
  write_verilog -remove_cells {TAPCELL*} $::env(STAGE_NETLIST)
}
