# BROADCAST TRUNKS
# The bcast pins of a tile sit at the north end of its west edge, so each tile row is fed from the channel
# or margin north of it. Buffered for slew by repair, a broadcast bit became about 2.5 nets in the
# channels, parallel trees for the two rows of its copy, and the channels overflowed where they cross the
# column channels (run top-grt-05). Each bit now gets one buffer chain a tile row, built here before the
# clock tree: the chain runs along the row's own channel, with one buffer beside each tile's pin. The chains
# are kept from later repair, so the distribution stays as built.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set trunk_master [[ord::get_db] findMaster $::env(TRUNK_BUFFER)]
set head_master [[ord::get_db] findMaster $::env(TRUNK_HEAD_BUFFER)]
set trunk_offset [expr {round($::env(TRUNK_OFFSET) * $units)}]

proc ::is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

proc ::net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc ::input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc ::output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# TILE PINS BY SOURCE
# A pin's source is the first net behind it, through buffers only, whose driver is no buffer.
set tiles [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ptr_tile" && [regexp {g_row\\?\[(\d)\\?\]\.g_col\\?\[(\d)\\?\]} [$inst getName] -> row col]} {
    dict set tiles $row,$col $inst
  }
}
if {[dict size $tiles] != 16} {
  error "broadcast trunks: [dict size $tiles] tiles found"
}

set sources [dict create]
set source_pins [dict create]
set tree_buffers [dict create]
dict for {key tile} $tiles {
  lassign [split $key ,] row col
  foreach pin [$tile getITerms] {
    set name [[$pin getMTerm] getName]
    if {![string match bcast_* $name] || $name eq "bcast_credit"} continue
    set net [$pin getNet]
    set path {}
    while {$net ne "NULL"} {
      set driver [::net_driver $net]
      if {$driver eq "" || ![::is_buffer [$driver getInst]]} break
      lappend path [$driver getInst]
      set net [::input_net [$driver getInst]]
    }
    if {$net eq "NULL" || [::net_driver $net] eq ""} {
      error "broadcast trunks: [$tile getName]/$name has no driver"
    }
    set source [$net getName]
    dict set sources $source $net
    dict lappend source_pins $source [list $row $col $pin]
    foreach buffer $path {
      dict set tree_buffers [$buffer getName] $buffer
    }
  }
}

# Every source feeds one pin of each tile in two neighbouring rows, and its tree holds buffers alone.
dict for {source pins} $source_pins {
  set rows [lsort -unique -integer [lmap item $pins {lindex $item 0}]]
  if {[llength $pins] != 8 || [llength $rows] != 2 || [lindex $rows 1] != [lindex $rows 0] + 1} {
    error "broadcast trunks: source $source feeds [llength $pins] pins in rows $rows"
  }
}
# A buffer that also drives logic stays for that logic, and so do the tree buffers in front of it.
set kept 0
dict for {name buffer} $tree_buffers {
  foreach iterm [[::output_net $buffer] getITerms] {
    if {![$iterm isInputSignal]} continue
    set load [$iterm getInst]
    if {![dict exists $tree_buffers [$load getName]] && [[$load getMaster] getName] ne "ptr_tile"} {
      set upstream $buffer
      while {[dict exists $tree_buffers [$upstream getName]]} {
        dict unset tree_buffers [$upstream getName]
        incr kept
        set driver [::net_driver [::input_net $upstream]]
        if {$driver eq ""} break
        set upstream [$driver getInst]
      }
      break
    }
  }
}

# REMOVE THE REPAIR TREES
dict for {name buffer} $tree_buffers {
  set net [::output_net $buffer]
  foreach iterm [$buffer getITerms] {
    $iterm disconnect
  }
  odb::dbInst_destroy $buffer
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 || $net ne "NULL" && [::net_driver $net] eq ""} {
    foreach iterm [$net getITerms] {
      $iterm disconnect
    }
    odb::dbNet_destroy $net
  }
}

# BUILD THE CHAINS
# The chain of a row starts beside column 0 and ends at column 3. Each buffer stands west of its tile's
# pin, in the channel beside the tile, and drives the pin and the next buffer. The chain of the row whose
# pins lie away from the source starts with a head buffer halfway up the spine's east side: placed beside
# the sources, 100 heads were legalized into the broadcast region's edge and the channel mouth (run
# top-grt-05).
proc ::new_buffer {block master name x y} {
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend ::trunk_objects $inst
  return $inst
}

proc ::new_net {block name} {
  set net [odb::dbNet_create $block $name]
  $net setSigType SIGNAL
  lappend ::trunk_objects $net
  return $net
}

proc ::connect_pin {inst direction net} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    if {($direction eq "in" && [$iterm isInputSignal]) || ($direction eq "out" && [$iterm isOutputSignal])} {
      $iterm connect $net
      return
    }
  }
  error "no $direction pin on [$inst getName]"
}

set ::trunk_objects {}
set index 0
set built 0
dict for {source source_net} $sources {
  set all_pins [dict get $source_pins $source]
  set driver [[::net_driver $source_net] getInst]
  lassign [$driver getLocation] source_x source_y
  set rows [lsort -unique -integer [lmap item $all_pins {lindex $item 0}]]
  foreach row $rows {
    set pins [lsort -integer -index 1 [lmap item $all_pins {expr {[lindex $item 0] == $row ? $item : [continue]}}]]
    set feed $source_net
    lassign [[lindex $pins 0 2] getAvgXY] found first_x first_y
    if {abs($first_y - $source_y) > 40 * $units} {
      set first_tile_x [[[dict get $tiles $row,0] getBBox] xMin]
      set head_y [expr {($source_y + $first_y) / 2}]
      set head [::new_buffer $block $head_master trunk_head_$index [expr {$first_tile_x - $trunk_offset}] $head_y]
      ::connect_pin $head in $feed
      set feed [::new_net $block trunk_net_head_$index]
      ::connect_pin $head out $feed
    }
    foreach item $pins {
      lassign $item pin_row col pin
      lassign [$pin getAvgXY] found pin_x pin_y
      set tile_x [[[dict get $tiles $row,$col] getBBox] xMin]
      set buffer [::new_buffer $block $trunk_master trunk_${index}_$col [expr {$tile_x - $trunk_offset}] $pin_y]
      ::connect_pin $buffer in $feed
      set out [::new_net $block trunk_net_${index}_$col]
      ::connect_pin $buffer out $out
      $pin disconnect
      $pin connect $out
      set feed $out
      incr built
    }
    incr index
  }
}
foreach object $::trunk_objects {
  $object setDoNotTouch 1
}
utl::info FLW 910 "Broadcast trunks: [dict size $sources] sources, [dict size $tree_buffers] repair buffers removed and $kept kept for other loads, $built chain buffers in $index chains."
detailed_placement
