# CLOCK MARGINS
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# The memory macros have a typical view only, so their own delays take a 10% derate.
set memory_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]
set_timing_derate -early 0.90 -cell_delay $memory_cells
set_timing_derate -late 1.10 -cell_delay $memory_cells

# DRIVERS AND LOADS
# The timing views of the top are written with SDC_DRIVERS=0, because a driving cell on the clock port
# would be counted into every arc of the view.
if {![info exists ::env(SDC_DRIVERS)] || $::env(SDC_DRIVERS)} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# PORT BUDGETS
# Budgets count from the mean clock arrival at the port registers.
source /opt/signoff/sdc.tcl

# Every input's hold budget is taken 25 ps before the mean arrival. An integrator reads the block's view,
# whose earliest register insertion lies 18 ps before the mean at FF, and flat timing averages over the
# tiles' registers as well, which are 6 ps earlier than the top's own on clk; at a lead of 20 ps a ring
# chain's input held by 0.3 ps flat (run top-hold-01).
set input_hold_lead 25

# Clock clk: splat stream
set outside [at_mean_arrival clk]
set splat_inputs [get_ports {splat_tdata[*] splat_tvalid splat_tlast}]
set_input_delay {*}$outside -max 400 $splat_inputs
set_input_delay {*}$outside -min [expr {-$input_hold_lead}] $splat_inputs
set_output_delay {*}$outside -max 400 [get_ports splat_tready]
set_output_delay {*}$outside -min 0 [get_ports splat_tready]

# Clock clk: pixel stream
set pixel_outputs [get_ports {pixel_tdata[*] pixel_tvalid pixel_tlast}]
set_output_delay {*}$outside -max 500 $pixel_outputs
set_output_delay {*}$outside -min 0 $pixel_outputs
set_input_delay {*}$outside -max 500 [get_ports pixel_tready]
set_input_delay {*}$outside -min [expr {-$input_hold_lead}] [get_ports pixel_tready]

# Clock clk: pass-through bus
set_input_delay {*}$outside -max 550 [get_ports {isp_bus_in[*]}]
set_input_delay {*}$outside -min [expr {-$input_hold_lead}] [get_ports {isp_bus_in[*]}]
set_output_delay {*}$outside -max 500 [get_ports {isp_bus_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {isp_bus_out[*]}]

# Clock ring_clk: register ring
set ring_outside [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_in_ready ring_out_valid ring_out_data[*]}]
set_input_delay {*}$ring_outside -max 8000 $ring_inputs
set_input_delay {*}$ring_outside -min [expr {-$input_hold_lead}] $ring_inputs
set_output_delay {*}$ring_outside -max 8000 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# Scan chains: chains 0 to 3 of each tile and the top's chains 80 to 82 shift on clk, chain 4 of each tile
# and chain 83 on ring_clk. The mode sets the share of the period that the tester takes on each side.
set clk_chains {80 81 82}
set ring_chains {83}
for {set tile 0} {$tile < 16} {incr tile} {
  lappend clk_chains {*}[lmap chain {0 1 2 3} {expr {5 * $tile + $chain}}]
  lappend ring_chains [expr {5 * $tile + 4}]
}
foreach {outside_words period chains} [list $outside $clk_period $clk_chains $ring_outside $ring_period $ring_chains] {
  set scan_inputs [get_ports [lmap chain $chains {string cat "scan_in\[" $chain "\]"}]]
  set scan_outputs [get_ports [lmap chain $chains {string cat "scan_out\[" $chain "\]"}]]
  set_input_delay {*}$outside_words -max [expr {$scan_share * $period}] $scan_inputs
  set_input_delay {*}$outside_words -min [expr {-$input_hold_lead}] $scan_inputs
  set_output_delay {*}$outside_words -max [expr {$scan_share * $period}] $scan_outputs
  set_output_delay {*}$outside_words -min 0 $scan_outputs
}

# RESETS
# rst_n is asynchronous and enters through a two-flop synchronizer on clk. The pin to the first stage gets
# one core period, free of the clock's latency.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
# rst_n: hold has no meaning at a synchronizer's first stage, and the bound above stays in force.
set_false_path -hold -from [get_ports rst_n]
# ring_rst_n is asynchronous and enters through a two-flop synchronizer on ring_clk. The pin to the first
# stage gets one core period, free of the clock's latency.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports ring_rst_n]
# ring_rst_n: hold has no meaning at a synchronizer's first stage, and the bound above stays in force.
set_false_path -hold -from [get_ports ring_rst_n]

# CROSSINGS
# ring_clk to clk: the hold request enters the core through a two-flop synchronizer, and the tile configuration
# is static because the ring writes it only while the core is held idle. The paths get one core period, free of
# either clock's latency.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# ring_clk to clk: hold has no meaning between the unrelated clocks, and the bound above stays in force.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# clk to ring_clk: the hold grant enters the ring node through a two-flop synchronizer, and the node samples the
# status counters only while the grant keeps them still. The paths get one core period, free of either clock's
# latency.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# clk to ring_clk: hold has no meaning between the unrelated clocks, and the bound above stays in force.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# SPARE CLOCK GATE
# Synthesis reads this file before the spare gate joins the netlist, so the query may find nothing.
set spare_gate_enable [get_pins -quiet spare_top_gate/ENA]
if {[llength $spare_gate_enable]} {
  # The timer takes the tie on the spare gate's enable as a stopped clock in every mode, also in shift,
  # where scan_en opens the gate, and then times neither the spare flops nor the chain stage after each.
  # Taken as high, the enable lets every spare flop be timed as an ECO will use it. This adds paths and
  # removes none, and in functional mode none of them switches.
  set_case_analysis 1 $spare_gate_enable
}
