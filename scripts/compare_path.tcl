# LIBRARIES
foreach lib $::env(COMPARE_LIBS) {
  read_liberty $lib
}

# NETLISTS
# flat: the tile as its netlist with its parasitics in every copy; view: the tile as its timing view.
set flat [expr {$::env(COMPARE_KIND) eq "flat"}]
if {$flat} {
  read_verilog $::env(COMPARE_TILE_NETLIST)
}
read_verilog $::env(COMPARE_TOP_NETLIST)
link_design ptr_top

# CONSTRAINTS AHEAD OF PARASITICS
if {[info exists ::env(COMPARE_SDC_FIRST)] && $::env(COMPARE_SDC_FIRST)} {
  set ::clock_tree_built 1
  read_sdc $::env(COMPARE_SDC)
  set_propagated_clock [all_clocks]
}

# PARASITICS
read_spef $::env(COMPARE_TOP_SPEF)
if {$flat} {
  foreach tile [get_cells -filter "ref_name == ptr_tile" *] {
    read_spef -path [get_full_name $tile] $::env(COMPARE_TILE_SPEF)
  }
}

# CONSTRAINTS
# COMPARE_SDC_FIRST=1 reads them ahead of the parasitics, as the flat timing of release 2.0 did.
if {![info exists ::env(COMPARE_SDC_FIRST)] || !$::env(COMPARE_SDC_FIRST)} {
  set ::clock_tree_built 1
  read_sdc $::env(COMPARE_SDC)
  set_propagated_clock [all_clocks]
}

# PATHS
# One bus bit into a tile, at its feedthrough register (flat) or at its pin (view). With COMPARE_FROM_TILE
# the path starts in the tile of the row above, else at the bus input port.
set bit $::env(COMPARE_BIT)
set lower $::env(COMPARE_TO_TILE)
if {$flat} {
  set to [get_pins "$lower/u_feedthrough.bus_out\[$bit\]\$_DFF_P_/D"]
} else {
  set to [get_pins "$lower/isp_bus_in\[$bit\]"]
}
set from {}
if {[info exists ::env(COMPARE_FROM_TILE)]} {
  set upper $::env(COMPARE_FROM_TILE)
  set from [list -from [get_pins [expr {$flat ? "$upper/u_feedthrough.bus_out\[$bit\]\$_DFF_P_/CLK" : "$upper/clk"}]]]
}
foreach delay {min max} {
  report_checks -path_delay $delay {*}$from -to $to -format full_clock_expanded -fields {slew cap input_pins} -digits 1
}
