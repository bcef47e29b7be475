# CLOCK MARGINS
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# DRIVERS AND LOADS
# The timing views of the tile are written with SDC_DRIVERS=0, because a driving cell on the clock port
# would be counted into every arc of the view.
if {![info exists ::env(SDC_DRIVERS)] || $::env(SDC_DRIVERS)} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# PORT BUDGETS
# Every port but the clocks and straps is registered next to its pin. Inputs arrive at 60% of their
# clock's period and outputs must leave by 30%, counted from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set input_share 0.6
set output_share 0.7

# Clock clk: broadcast, drain, core reset, pass-through bus, scan chains 0 to 3
set clk_inputs [get_ports {bcast_valid bcast_end bcast_data[*] drain_start rst_n isp_bus_in[*] scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set clk_outputs [get_ports {bcast_credit snap_done drain_valid drain_data[*] isp_bus_out[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max [expr {$input_share * $clk_period}] $clk_inputs
set_input_delay {*}$outside -min 0 $clk_inputs
set_output_delay {*}$outside -max [expr {$output_share * $clk_period}] $clk_outputs
set_output_delay {*}$outside -min 0 $clk_outputs

# Clock ring_clk: register ring, ring reset, scan chain 4
set ring_inputs [get_ports {ring_in_valid ring_in_data[*] ring_rst_n scan_in[4]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*] scan_out[4]}]
set outside [at_mean_arrival ring_clk]
set_input_delay {*}$outside -max [expr {$input_share * $ring_period}] $ring_inputs
set_input_delay {*}$outside -min 0 $ring_inputs
set_output_delay {*}$outside -max [expr {$output_share * $ring_period}] $ring_outputs
set_output_delay {*}$outside -min 0 $ring_outputs

# STRAPS
# tile_row and tile_col are tied at the top and never change, so they have no clock. Their paths into
# both domains get one core period, free of the clock latency.
set straps [get_ports {tile_row[*] tile_col[*]}]
set_max_delay $clk_period -ignore_clock_latency -from $straps
# Straps: a tie has no hold time to meet, and the bound above stays in force.
set_false_path -hold -from $straps

# CROSSINGS
# ring_clk to clk: the configuration registers are written only while the core is held idle, so clk logic
# reads them as static values. Their paths get one core period, free of either clock's latency.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# ring_clk to clk: hold has no meaning between the unrelated clocks, and the bound above stays in force.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# SPARE CLOCK GATE
# Synthesis reads this file before the spare gate joins the netlist, so the query may find nothing.
set spare_gate_enable [get_pins -quiet spare_tile_gate/ENA]
if {[llength $spare_gate_enable]} {
  # The timer takes the tie on the spare gate's enable as a stopped clock in every mode, also in shift,
  # where scan_en opens the gate, and then times neither the spare flops nor the chain stage after each.
  # Taken as high, the enable lets every spare flop be timed as an ECO will use it. This adds paths and
  # removes none, and in functional mode none of them switches.
  set_case_analysis 1 $spare_gate_enable
}
