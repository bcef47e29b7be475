# MEMORY CLOCKS
# The tree builder would put the memories on the macro tree with the tiles, ahead of the spine registers
# that read and write them. Their clock pins leave the clock net for the build and join the register
# tree afterwards.
set ::memory_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ni $::env(TOP_MEMORIES)} continue
  set pin [$inst findITerm clk]
  lappend ::memory_clock_pins $pin
  $pin disconnect
}
