# LIBRARIES
# The tile is read as its netlist, never as its timing view, so that its paths are timed flat.
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}

# NETLISTS
read_verilog $::env(FLAT_TILE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design $::env(FLAT_TOP)

# PARASITICS
# Every copy of the tile takes the tile's parasitics under its own instance path.
set tiles [get_cells -filter "ref_name == $::env(FLAT_TILE)" *]
if {[llength $tiles] != $::env(FLAT_TILE_COUNT)} {
  error "found [llength $tiles] instances of $::env(FLAT_TILE), not $::env(FLAT_TILE_COUNT)"
}
set top_parasitics $::env(FLAT_TOP_SPEF)
if {$top_parasitics ne "none"} {
  read_spef $top_parasitics
}
set tile_names [dict create]
foreach tile $tiles {
  read_spef -path [get_full_name $tile] $::env(FLAT_TILE_SPEF)
  dict set tile_names [get_full_name $tile] 1
}
proc level_of {path} {
  return [expr {[dict exists $::tile_names [string range $path 0 [string first / $path]-1]] ? "tile" : "top"}]
}

# CONSTRAINTS
# Read after the parasitics, as sign-off reads them, because the reference register of the port budgets is
# chosen by its arrival when the constraints are read.
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# The tile's own constraints take its spare gate's enable as high, so that its spare flops are timed. The
# top's constraints see the tiles as views and cannot say so, so the session does it for every copy.
set spare_gates [get_pins -quiet */$::env(FLAT_TILE_SPARE_GATE)/ENA]
if {[llength $spare_gates] != [llength $tiles]} {
  error "found [llength $spare_gates] spare gates $::env(FLAT_TILE_SPARE_GATE) in [llength $tiles] tiles"
}
set_case_analysis 1 $spare_gates

# A driver without parasitics counts only where it has a net with a load: the unread carry outputs of
# adders have none. A name that cannot be found counts.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated(top) 0
set unannotated(tile) 0
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set driver [get_pins -quiet $name]
  if {$driver eq ""} {
    set driver [get_ports -quiet $name]
  }
  set net [expr {$driver eq "" ? "" : [get_nets -quiet -of_objects $driver]}]
  if {$driver eq "" || ($net ne "" && ([llength [get_pins -quiet -of_objects $net]] > 1
                                       || [llength [get_ports -quiet -of_objects $net]]))} {
    set level [expr {$driver eq "" ? "top" : [level_of [get_full_name $driver]]}]
    if {[incr unannotated($level)] <= 10} {
      puts "Loaded $level net without parasitics, driven by $name"
    }
  }
}

# SLACK
set summary [open $::env(FLAT_REPORT) w]
puts $summary "mode $::env(FLAT_MODE)"
puts $summary "corner $::env(FLAT_CORNER)"
puts $summary "tiles [llength $tiles]"
puts $summary "top_parasitics [expr {$top_parasitics eq "none" ? "none" : "read"}]"
puts $summary "unannotated_top_drivers $unannotated(top)"
puts $summary "unannotated_tile_drivers $unannotated(tile)"
puts $summary "setup_wns_ps [format %.1f [worst_slack -max]]"
puts $summary "setup_tns_ps [format %.1f [total_negative_slack -max]]"
puts $summary "hold_wns_ps [format %.1f [worst_slack -min]]"
puts $summary "hold_tns_ps [format %.1f [total_negative_slack -min]]"

# CLOCK ARRIVAL AT THE REGISTERS
# The spread is taken among late arrivals and among early ones, each under a single derate.
if {$::env(FLAT_SKEW_CLOCK) ne ""} {
  set clock $::env(FLAT_SKEW_CLOCK)
  foreach level {top tile} {
    set late($level) {}
    set early($level) {}
  }
  foreach pin [all_registers -clock $clock -clock_pins] {
    set level [level_of [get_full_name $pin]]
    lappend late($level) [get_property $pin arrival_max_rise]
    lappend early($level) [get_property $pin arrival_min_rise]
  }
  foreach level {top tile} {
    if {![llength $late($level)]} {
      error "no $level register is clocked by $clock"
    }
    puts $summary "${clock}_${level}_registers [llength $late($level)]"
    puts $summary "${clock}_${level}_late_ps [format %.1f [tcl::mathfunc::min {*}$late($level)]] [format %.1f [tcl::mathfunc::max {*}$late($level)]]"
    puts $summary "${clock}_${level}_early_ps [format %.1f [tcl::mathfunc::min {*}$early($level)]] [format %.1f [tcl::mathfunc::max {*}$early($level)]]"
  }
  set all_late [concat $late(top) $late(tile)]
  set all_early [concat $early(top) $early(tile)]
  set skew [expr {max([tcl::mathfunc::max {*}$all_late] - [tcl::mathfunc::min {*}$all_late],
                      [tcl::mathfunc::max {*}$all_early] - [tcl::mathfunc::min {*}$all_early])}]
  puts $summary "${clock}_skew_ps [format %.1f $skew]"
}
close $summary

# PATHS
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1
