read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_db $::env(STAGE_DB)

# The scan outputs are wired only in the layout, so the functional comparison with the RTL leaves
# them out. Tap cells carry no logic and go too.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match "$::env(SCAN_OUT)\\\[*" [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog -remove_cells {TAPCELL*} $::env(STAGE_NETLIST)
