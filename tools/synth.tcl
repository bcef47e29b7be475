set options [dict create -libs {} -lefs {} -blackbox {} -keep {} -dont_use {} -threads 4 -effort medium]
foreach {name value} $argv {
  dict set options $name $value
}
set top [dict get $options -top]
set out [dict get $options -out]
file mkdir $out
set_thread_count [dict get $options -threads]

# LIBRARIES
# Slow corner only. LVT is read first, so it gives the flops and clock cells, and SLVT serves late paths.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libs {}
foreach vt {LVT SLVT} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    lappend libs {*}[lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]]
  }
}
read_liberty -dont_use [dict get $options -dont_use] {*}$libs {*}[dict get $options -libs]
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach lef [dict get $options -lefs] {
  read_lef $lef
}
set_tie_cells -per_port -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# DESIGN
set boxes {}
foreach module [dict get $options -blackbox] {
  lappend boxes -blackbox $module
}
read_rtl -top $top -ignore_assertions {*}$boxes {*}[dict get $options -files]
set_design_rules -same_polarity -keep_tap_names

# Registers pair by name with the RTL, and constant or equal ones stay, so that the
# register-level check against the RTL can follow every flop.
set_register_policy keep
set_keep_registers

foreach module [dict get $options -keep] {
  set_keep_hierarchy $module
}

# CONSTRAINTS
read_sdc -read_dir /opt/signoff [dict get $options -sdc]

# BUILD
synthesize -effort [dict get $options -effort] -stages $out/stages

# RESULTS
write_netlist $out/$top.v
report_results > $out/results.rpt
report_cell_usage > $out/cells.rpt
report_design_area > $out/area.rpt
report_checks -path_count 20 > $out/paths.rpt
write_register_record $out/registers.tsv
