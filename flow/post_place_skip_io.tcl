# The spare flops must exist before the chains are stitched, so that they join them.
source [file join [file dirname [info script]] spares.tcl]
source $::env(SCAN_SCRIPTS)/stitch_chains.tcl
