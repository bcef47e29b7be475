# LIBRARIES AND DESIGN
# Both corners, with the functional constraints as sign-off reads them.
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

# CLOCKS
# Behind the tree the port budgets count from the mean clock arrival, so the constraints follow the tree.
set tree [expr {[info exists ::env(STAGE_TREE)] && $::env(STAGE_TREE)}]
if {$tree} {
  set ::clock_tree_built 1
}

# PARASITICS
source [file dirname [info script]]/set_rc.tcl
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
if {$tree} {
  set_propagated_clock [all_clocks]
}

# REPORTS
set out $::env(STAGE_REPORT)
proc picoseconds {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}
set summary {}
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  dict set summary setup_$corner [picoseconds [sta::worst_slack_scene $scene max]]
  dict set summary tns_$corner [picoseconds [sta::total_negative_slack_scene_cmd $scene max]]
  dict set summary hold_$corner [picoseconds [sta::worst_slack_scene $scene min]]
  dict set summary hold_tns_$corner [picoseconds [sta::total_negative_slack_scene_cmd $scene min]]
}

# Taps, fillers and decaps are left out, and the register file's share counts the cells of its own module.
set cells 0
set slvt 0
set area 0.0
set rf_area 0.0
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || [$master isEndCap] || [string match TAPCELL* [$master getName]] || [string match DECAP* [$master getName]]} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
  set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set area [expr {$area + $cell_area}]
  if {[string match u_pixel_rf/* [$inst getName]]} {
    set rf_area [expr {$rf_area + $cell_area}]
  }
}
dict set summary cells $cells
dict set summary cell_area_um2 [format %.1f $area]
dict set summary slvt_pct [format %.1f [expr {100.0 * $slvt / $cells}]]
dict set summary pixel_rf_pct [format %.1f [expr {100.0 * $rf_area / $area}]]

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
dict set summary gates [llength $enables]
if {[llength $enables]} {
  dict set summary gate_enable_setup [format %.1f [tcl::mathfunc::min {*}$enable_setup]]
  dict set summary gate_enable_hold [format %.1f [tcl::mathfunc::min {*}$enable_hold]]
}

set file [open $out w]
puts $file "summary $summary"
close $file
report_checks -path_delay max -scenes slow -group_path_count 10 -digits 1 -format end >> $out
report_checks -path_delay max -scenes slow -group_path_count 3 -digits 1 -fields {fanout cap slew} >> $out
report_checks -path_delay min -scenes fast -group_path_count 3 -digits 1 >> $out
report_checks -path_delay min -scenes slow -group_path_count 3 -digits 1 >> $out
if {[llength $enables]} {
  report_checks -path_delay max -scenes slow -to $enables -group_path_count 10 -digits 1 -format end >> $out
  report_checks -path_delay min -scenes fast -to $enables -group_path_count 10 -digits 1 -format end >> $out
}
report_design_area >> $out
if {$tree} {
  report_clock_skew -scenes slow >> $out
  report_clock_latency -scenes slow >> $out
}
puts "summary $summary"

# VIEWS
if {[info exists ::env(STAGE_DEF)]} {
  write_def $::env(STAGE_DEF)
  write_verilog -remove_cells {TAPCELL*} $::env(STAGE_NETLIST)
}
