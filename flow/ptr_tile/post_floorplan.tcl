source $::env(SCAN_SCRIPTS)/swap_flops.tcl
source $::env(TILE_FENCE_TCL)
