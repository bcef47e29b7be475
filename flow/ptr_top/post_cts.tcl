# MEMORY CLOCKS
# Each memory gets a buffer of its own beside its clock pin, a copy of the nearest leaf buffer of the
# register tree on that buffer's input net, so the memory is clocked with the spine registers and so with
# the tiles' inner registers. Hung on the leaf net itself, the memory sat at the end of a long wire and
# was clocked up to 134 ps after the registers on that net.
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
    lappend leaves [list $driver {*}[$driver getLocation] [::clock_root $net]]
  }
}
set units [$block getDbUnitsPerMicron]
set index 0
# Only leaves of the memory's own clock qualify: the nearest leaf of any tree was once a ring_clk leaf,
# which clocked the staging memories from the ring clock.
foreach memory $::memory_clock_pins {
  lassign $memory pin root
  lassign [$pin getAvgXY] found x y
  set ranked [lsort -real -index 1 [lmap leaf $leaves {
    if {[lindex $leaf 3] ne $root} continue
    list [lindex $leaf 0] [expr {abs([lindex $leaf 1] - $x) + abs([lindex $leaf 2] - $y)}]
  }]]
  if {![llength $ranked]} {
    error "no leaf buffer of clock $root for [[$pin getInst] getName]"
  }
  set leaf [lindex $ranked 0 0]
  set source [lindex [lmap iterm [$leaf getITerms] {expr {[$iterm isInputSignal] ? [$iterm getNet] : [continue]}}] 0]

  set buffer [odb::dbInst_create $block [$leaf getMaster] clkbuf_memory_$index]
  set net [odb::dbNet_create $block clknet_memory_$index]
  $net setSigType CLOCK
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $source
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $net
    }
  }
  $pin connect $net
  $buffer setLocation [expr {$x + round(3.0 * $units)}] $y
  $buffer setPlacementStatus PLACED
  incr index
}
global_connect

# TIMING REPAIR
# Port budgets count from the mean clock arrival, which exists only once the tree is built,
# so the constraints are read again before timing repair. The parasitics come first, because the
# reference register of the budgets is chosen by its arrival when the constraints are read.
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $::env(TOP_SDC)

# Flat timing takes the budgets of ring_clk from a mean that the tiles' ring registers pull about 12 ps
# before the top's own (run top-hold-02), so endpoints on ring_clk are repaired with 15 ps more hold
# uncertainty than the constraints give. The stage's SDC carries it into the repair after global routing.
set_clock_uncertainty -hold 23 [get_clocks ring_clk]
repair_timing_helper
detailed_placement
