source $::env(BROADCAST_TRUNKS_TCL)

# MEMORY CLOCKS
# The tree builder would put the memories on the macro tree with the tiles, ahead of the spine registers
# that read and write them. Their clock pins leave the clock net for the build and join the register
# tree afterwards.
# Each pin keeps the name of the clock port behind it, so that it returns to a tree of that clock.
proc ::clock_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV|CKINV)} [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
    if {$net eq "NULL"} {
      return ""
    }
  }
  return ""
}

set ::memory_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ni $::env(TOP_MEMORIES)} continue
  set pin [$inst findITerm clk]
  set root [::clock_root [$pin getNet]]
  if {$root eq ""} {
    error "the clock pin of [$inst getName] traces to no clock port"
  }
  lappend ::memory_clock_pins [list $pin $root]
  $pin disconnect
}
