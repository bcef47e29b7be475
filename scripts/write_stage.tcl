read_db $::env(STAGE_DB)
if {[info exists ::env(STAGE_DEF)]} {
  write_def $::env(STAGE_DEF)
}
if {[info exists ::env(STAGE_NETLIST)]} {
  write_verilog $::env(STAGE_NETLIST)
}
