source $::env(SCAN_SCRIPTS)/swap_flops.tcl
source $::env(TOP_CLOCK_PLAN)
