set block [ord::get_db_block]

# FIRST PLACEMENT
# The chains follow a quick placement without timing, so that the timing-driven placement after
# this step sees the scan wires.
if {[llength [lsearch -all -regexp [lmap inst [$block getInsts] {$inst getPlacementStatus}] {^(NONE|UNPLACED)$}]]} {
  global_placement -density $::env(SCAN_PLACE_DENSITY)
}

proc source_pin {net {through_gates 1}} {
  # The bterm or output iterm that drives a net, with buffers and inverters passed, and clock gates too
  # unless through_gates is 0, in which case the first gate is returned.
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return {}
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      if {!$through_gates} {
        return [list gate [$inst getName]]
      }
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return [list inst $inst]
    }
    if {$net eq "NULL"} {
      return {}
    }
  }
  return {}
}

# DOMAINS
set chain_clocks $::env(SCAN_CHAIN_CLOCKS)
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set root [source_pin [[$inst findITerm CLK] getNet]]
  if {[lindex $root 0] ne "port" || [lindex $root 1] ni $chain_clocks} {
    error "scan flop [$inst getName] is clocked by no scan clock ($root)"
  }
  dict lappend flops [lindex $root 1] $inst
  set clock_of($inst) [lindex $root 1]
  set ::branch_of($inst) [lindex [source_pin [[$inst findITerm CLK] getNet] 0] 1]
}

# A synchronizer's first stage takes its D from a flop of another clock or from an asynchronous input
# (the reset synchronizers), so it is found by the wrappers' register name as well. A chain must not
# end there, or scan_out would carry the unsettled value out of the block.
set first_stages {}
foreach inst [concat {*}[dict values $flops]] {
  if {[string match $::env(SCAN_FIRST_STAGE_PATTERN) [$inst getName]]} {
    lappend first_stages $inst
    continue
  }
  set data [[$inst findITerm D] getNet]
  if {$data eq "NULL"} {
    continue
  }
  set root [source_pin $data]
  if {[lindex $root 0] eq "inst" && [info exists clock_of([lindex $root 1])]
      && $clock_of([lindex $root 1]) ne $clock_of($inst)} {
    lappend first_stages $inst
  }
}

# ORDER
proc place_of {inst} {
  return [$inst getLocation]
}

# Each clock's scan flops are split into equal bands from north to south, and each band is walked in
# an even number of stripes, west to east and back, so that every chain starts and ends at the west
# edge, where its ports are.
proc serpentine {members stripes} {
  set size [llength $members]
  set order {}
  for {set stripe 0} {$stripe < $stripes} {incr stripe} {
    set part [lrange $members [expr {$stripe * $size / $stripes}] [expr {($stripe + 1) * $size / $stripes - 1}]]
    set part [lsort -integer -index 1 {*}[expr {$stripe % 2 ? "-decreasing" : ""}] $part]
    lappend order {*}[lmap item $part {lindex $item 0}]
  }
  return $order
}

# A branch's part of a band gets the even stripe count that keeps its wire shortest: n flops in a box
# W wide and H high cost about s * W across and n * H / (3 * s) up and down.
proc branch_stripes {part} {
  set xs [lmap item $part {lindex $item 1}]
  set ys [lmap item $part {lindex $item 2}]
  set width [expr {max(1, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set best [expr {sqrt([llength $part] * double($height) / (3.0 * $width))}]
  return [expr {max(2, 2 * round($best / 2.0))}]
}

# In branch order a band is walked one clock branch at a time, so that neighbours on the chain differ
# only by the leaf skew within their branch. The parts go east by their west ends and the walk turns north and south
# in turn, so that a hop runs along the band's edge from one part's end to the next part's start. The
# part with the second westmost end comes last, to bring the chain back to the west edge.
proc walk_branches {members} {
  set parts {}
  foreach item $members {
    dict lappend parts $::branch_of([lindex $item 0]) $item
  }
  set ends {}
  dict for {branch part} $parts {
    lappend ends [list $branch [tcl::mathfunc::min {*}[lmap item $part {lindex $item 1}]]]
  }
  set branches [lmap item [lsort -integer -index 1 $ends] {lindex $item 0}]
  if {[llength $branches] > 2} {
    set branches [list {*}[lreplace $branches 1 1] [lindex $branches 1]]
  }
  set order {}
  set southward 1
  foreach branch $branches {
    set part [dict get $parts $branch]
    if {!$southward} {
      set part [lreverse $part]
    }
    lappend order {*}[serpentine $part [branch_stripes $part]]
    set southward [expr {!$southward}]
  }
  return $order
}

proc walk {insts count order} {
  set sorted [lsort -decreasing -integer -index 2 [lmap inst $insts {list $inst {*}[place_of $inst]}]]
  set total [llength $sorted]
  set chains {}
  for {set band 0} {$band < $count} {incr band} {
    set members [lrange $sorted [expr {$band * $total / $count}] [expr {($band + 1) * $total / $count - 1}]]
    if {$order eq "branch"} {
      lappend chains [walk_branches $members]
      continue
    }
    set height [expr {[lindex $members 0 2] - [lindex $members end 2]}]
    set stripes [expr {max(2, 2 * round($height / (2.0 * [ord::microns_to_dbu 2.7])))}]
    lappend chains [serpentine $members $stripes]
  }
  return $chains
}

proc branch_hops {order} {
  set hops 0
  foreach previous [lrange $order 0 end-1] next [lrange $order 1 end] {
    if {$::branch_of($previous) ne $::branch_of($next)} {
      incr hops
    }
  }
  return $hops
}

# The chains take the scan ports from SCAN_FIRST_CHAIN on, in the order of SCAN_CHAIN_CLOCKS.
set first_chain [expr {[info exists ::env(SCAN_FIRST_CHAIN)] ? $::env(SCAN_FIRST_CHAIN) : 0}]
set chains {}
set max_length $::env(SCAN_MAX_LENGTH)
set scan_order [expr {[info exists ::env(SCAN_ORDER)] ? $::env(SCAN_ORDER) : "place"}]
if {$scan_order ni {place branch}} {
  error "SCAN_ORDER is $scan_order, not place or branch"
}
foreach clock [lsort -unique $chain_clocks] {
  set indexes [lmap index [lsearch -all -exact $chain_clocks $clock] {expr {$first_chain + $index}}]
  if {![dict exists $flops $clock]} {
    error "no scan flop on $clock"
  }
  foreach index $indexes order [walk [dict get $flops $clock] [llength $indexes] $scan_order] {
    if {[llength $order] > $max_length} {
      error "chain $index on $clock holds [llength $order] flops, over $max_length"
    }
    set end [expr {[llength $order] - 1}]
    for {set keep $end} {$keep >= 0 && [lindex $order $keep] in $first_stages} {incr keep -1} {}
    if {$keep < 0} {
      error "chain $index holds only synchronizer first stages"
    }
    set tail [lindex $order $keep]
    lset order $keep [lindex $order end]
    lset order end $tail
    dict set chains $index [list $clock $order]
  }
}

# STITCH
# SDFH has only QN, so every stage of a chain inverts.
proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

set record [open $::env(SCAN_ORDER_FILE) w]
puts $record "\{\"inverting\": true, \"chains\": \["
set separator ""
foreach index [lsort -integer [dict keys $chains]] {
  lassign [dict get $chains $index] clock order
  set input "$::env(SCAN_IN)\[$index\]"
  set output "$::env(SCAN_OUT)\[$index\]"
  set net [port_net $block $input]
  foreach flop $order {
    [$flop findITerm SI] connect $net
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$flop getName]_scan"]
      [$flop findITerm QN] connect $net
    }
  }

  # The RTL ties the scan output low until it is stitched: the tie goes, the last QN drives the port.
  set bterm [$block findBTerm $output]
  set old [$bterm getNet]
  $bterm disconnect
  if {$old ne "NULL"} {
    set loads [lsearch -all [lmap iterm [$old getITerms] {$iterm isInputSignal}] 1]
    if {![llength $loads] && ![llength [$old getBTerms]]} {
      foreach iterm [$old getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $old
    }
  }
  $bterm connect $net

  # The record names each flop as the netlist does, without the database's escapes.
  set names [lmap flop $order {format {"%s"} [string map {\\ {} \" \\\"} [$flop getName]]}]
  puts $record "$separator \{\"index\": $index, \"clock\": \"$clock\", \"scan_in\": \"$input\", \"scan_out\": \"$output\","
  set hops [branch_hops $order]
  puts $record "  \"length\": [llength $order], \"hops\": $hops, \"flops\": \[[join $names {, }]\]\}"
  set separator ","
  utl::info FLW 902 "Chain $index on $clock: [llength $order] flops, $hops branch hops, $input to $output."
}
puts $record "\]\}"
close $record
