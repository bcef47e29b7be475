set clk_period 1000
set ring_period 20000

# CLOCKS
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

# MODE
# The layout flow leaves scan_en free, so that the shift paths get hold repair too.
if {![info exists ::env(SDC_SCAN_EN_FREE)] || !$::env(SDC_SCAN_EN_FREE)} {
  # Functional mode: the scan multiplexers select D and the clock gates follow their enables.
  set_case_analysis 0 [get_ports scan_en]
}

source [file join [file dirname [info script]] ptr_tile_ports.sdc]
