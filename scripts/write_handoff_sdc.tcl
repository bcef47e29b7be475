# DESIGN
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_verilog $::env(HANDOFF_NETLIST)
link_design ptr_top
read_spef $::env(HANDOFF_SPEF)

# CONSTRAINTS
# The port budgets name their reference register through the sign-off's SDC procedures, which pick it on
# the propagated tree with these parasitics. The written file names that register's pin, so it reads
# without those procedures.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_MODE_SDC)
set_propagated_clock [all_clocks]
write_sdc $::env(HANDOFF_SDC)
