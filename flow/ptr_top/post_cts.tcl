# MEMORY CLOCKS
# Each memory takes its clock from the nearest leaf buffer of the register tree, which is balanced with the
# spine registers and so with the tiles' insertion delay.
set block [ord::get_db_block]
set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver ""
  set registers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[[[$iterm getInst] getMaster] isSequential]} {
      incr registers
    }
  }
  if {$registers && $driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
    lappend leaves [list $net {*}[$driver getLocation]]
  }
}
foreach pin $::memory_clock_pins {
  lassign [$pin getAvgXY] found x y
  set ranked [lsort -real -index 1 [lmap leaf $leaves {
    list [lindex $leaf 0] [expr {abs([lindex $leaf 1] - $x) + abs([lindex $leaf 2] - $y)}]
  }]]
  $pin connect [lindex $ranked 0 0]
}

# TIMING REPAIR
# Port budgets count from the mean clock arrival, which exists only once the tree is built,
# so the constraints are read again before timing repair.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
