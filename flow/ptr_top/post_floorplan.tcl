source $::env(SCAN_SCRIPTS)/swap_flops.tcl
