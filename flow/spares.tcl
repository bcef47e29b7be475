set block [ord::get_db_block]
set prefix $::env(SPARE_PREFIX)
set suffix $::env(SPARE_MASTER_SUFFIX)

# FIRST PLACEMENT
# The units' regions are read from a quick placement without timing, the same one that the chain
# stitcher makes when it finds cells unplaced.
if {[llength [lsearch -all -regexp [lmap inst [$block getInsts] {$inst getPlacementStatus}] {^(NONE|UNPLACED)$}]]} {
  global_placement -density $::env(SCAN_PLACE_DENSITY)
}

# REGIONS
# Each pattern of SPARE_WEIGHTS, with its weight, names units by the first part of their instance names,
# and the first pattern that matches takes the unit. The registers of a pattern's units give its share
# of the clusters and mark its region, because synthesis keeps the unit's name on registers only. The
# three evaluators form one region, since their cells lie mixed.
set registers [dict create]
set weight_of [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential] || ![regexp {^[^./]+} [string map {\\ {}} [$inst getName]] unit]} {
    continue
  }
  foreach {pattern weight} $::env(SPARE_WEIGHTS) {
    if {[string match $pattern $unit]} {
      if {$weight > 0} {
        dict lappend registers $pattern [list {*}[$inst getLocation] $unit]
        dict set weight_of $pattern $weight
      }
      break
    }
  }
}
if {![dict size $registers]} {
  error "no register matches SPARE_WEIGHTS"
}

# SHARES
# Largest remainder, so the counts add up to SPARE_CLUSTERS exactly.
set clusters $::env(SPARE_CLUSTERS)
set total 0.0
dict for {region places} $registers {
  set total [expr {$total + [dict get $weight_of $region] * [llength $places]}]
}
set counts [dict create]
set remainders {}
dict for {region places} $registers {
  set exact [expr {$clusters * [dict get $weight_of $region] * [llength $places] / $total}]
  dict set counts $region [expr {int($exact)}]
  lappend remainders [list $region [expr {$exact - int($exact)}]]
}
set left [expr {$clusters - [tcl::mathop::+ {*}[dict values $counts]]}]
foreach item [lrange [lsort -real -decreasing -index 1 $remainders] 0 [expr {$left - 1}]] {
  dict incr counts [lindex $item 0]
}

# TARGETS
# Each region's registers are cut in two across their longer side, in proportion to the clusters on
# either side, until every part holds one cluster. The cluster goes to the part's median and is named
# after the unit that owns most of the part's registers.
proc median {values} {
  set sorted [lsort -integer $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

proc split_places {places count} {
  set xs [lmap place $places {lindex $place 0}]
  set ys [lmap place $places {lindex $place 1}]
  if {$count == 1} {
    set owners [dict create]
    foreach place $places {
      dict incr owners [lindex $place 2]
    }
    set owner [lindex [lsort -stride 2 -index 1 -integer -decreasing $owners] 0]
    return [list [list [median $xs] [median $ys] $owner]]
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $places]
  set first [expr {$count / 2}]
  set cut [expr {round([llength $sorted] * double($first) / $count)}]
  return [concat [split_places [lrange $sorted 0 [expr {$cut - 1}]] $first] \
    [split_places [lrange $sorted $cut end] [expr {$count - $first}]]]
}

set targets {}
dict for {region count} $counts {
  if {$count == 0} {
    continue
  }
  foreach target [split_places [dict get $registers $region] $count] {
    lappend targets [list $region {*}$target]
  }
}

# ROWS
# Rows are single height, and macros cut one row line into several rows, so keep-outs are kept by line.
set rows [lsort -integer -index 2 [lmap row [$block getRows] {list $row {*}[$row getOrigin]}]]
set row_y0 [lindex $rows 0 2]
set row_height [[[lindex $rows 0 0] getSite] getHeight]
set site_width [[[lindex $rows 0 0] getSite] getWidth]
foreach item $rows {
  set row [lindex $item 0]
  if {[[$row getSite] getHeight] != $row_height || ([lindex $item 2] - $row_y0) % $row_height} {
    error "row [$row getName] is off the single-height grid"
  }
}
set lines [expr {([lindex $rows end 2] - $row_y0) / $row_height + 1}]
set blocked [lrepeat $lines {}]

proc block_box {x1 y1 x2 y2} {
  upvar lines lines row_y0 row_y0 row_height row_height blocked blocked
  set first [expr {max(0, ($y1 - $row_y0) / $row_height)}]
  set last [expr {min($lines - 1, ($y2 - $row_y0 - 1) / $row_height)}]
  for {set line $first} {$line <= $last} {incr line} {
    lset blocked $line [linsert [lindex $blocked $line] end [list $x1 $x2]]
  }
}

# KEEP-OUTS
# Fixed cells with their halos, every blockage, soft or partial, and every region, fences and the
# units' own regions alike. The keep-out masters (the tile array) are taken with the channels between
# them as one box.
foreach inst [$block getInsts] {
  if {![$inst isFixed]} {
    continue
  }
  set box [$inst getBBox]
  set halo [$inst getHalo]
  if {$halo eq "NULL"} {
    block_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  } else {
    block_box [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
      [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  block_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    block_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}
set array {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $::env(SPARE_KEEP_OUT_MASTERS)} {
    set box [$inst getBBox]
    set halo [$inst getHalo]
    set margin [expr {$halo eq "NULL" ? 0 : [$halo xMin]}]
    set corners [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    if {![llength $array]} {
      set array $corners
    } else {
      set array [list [expr {min([lindex $array 0], [lindex $corners 0])}] [expr {min([lindex $array 1], [lindex $corners 1])}] \
        [expr {max([lindex $array 2], [lindex $corners 2])}] [expr {max([lindex $array 3], [lindex $corners 3])}]]
    }
  }
}
if {[llength $array]} {
  block_box {*}$array
}

# SEARCH
# The row run nearest to a target, by x and y distance together, that holds the whole width between
# keep-outs, on the site grid.
proc find_run {x y width} {
  upvar rows rows blocked blocked row_y0 row_y0 row_height row_height site_width site_width
  set best {}
  foreach item $rows {
    lassign $item row row_x row_y
    set distance_y [expr {abs($row_y + $row_height / 2 - $y)}]
    if {[llength $best] && $distance_y >= [lindex $best 0]} {
      continue
    }
    set line [expr {($row_y - $row_y0) / $row_height}]
    set row_end [expr {$row_x + [$row getSiteCount] * $site_width}]
    set start $row_x
    foreach span [concat [lsort -integer -index 0 [lindex $blocked $line]] [list [list $row_end $row_end]]] {
      lassign $span span_x1 span_x2
      set end [expr {min($span_x1, $row_end)}]
      set low [expr {$row_x + (($start - $row_x + $site_width - 1) / $site_width) * $site_width}]
      set high [expr {$row_x + (($end - $width - $row_x) / $site_width) * $site_width}]
      if {$low <= $high} {
        set wanted [expr {$row_x + round(double($x - $width / 2 - $row_x) / $site_width) * $site_width}]
        set place [expr {min(max($wanted, $low), $high)}]
        set distance [expr {$distance_y + abs($place + $width / 2 - $x)}]
        if {![llength $best] || $distance < [lindex $best 0]} {
          set best [list $distance $row $place]
        }
      }
      set start [expr {max($start, $span_x2)}]
    }
  }
  if {![llength $best]} {
    error "no free row run of $width for spare cells near $x $y"
  }
  return [lrange $best 1 2]
}

# Cells of one run go side by side from the west end, in the row's orientation, and are fixed.
proc place_run {insts x y} {
  upvar rows rows blocked blocked row_y0 row_y0 row_height row_height site_width site_width
  set width 0
  foreach inst $insts {
    incr width [[$inst getMaster] getWidth]
  }
  lassign [find_run $x $y $width] row place
  set row_y [lindex [$row getOrigin] 1]
  set line [expr {($row_y - $row_y0) / $row_height}]
  lset blocked $line [linsert [lindex $blocked $line] end [list $place [expr {$place + $width}]]]
  foreach inst $insts {
    $inst setOrient [$row getOrient]
    $inst setLocation $place $row_y
    $inst setPlacementStatus FIRM
    incr place [[$inst getMaster] getWidth]
  }
  return [list [$row getName] [lindex [[lindex $insts 0] getLocation] 0] $row_y]
}

proc find_master {name} {
  set found [[ord::get_db] findMaster $name]
  if {$found eq "NULL"} {
    error "no cell $name for the spares"
  }
  return $found
}

proc find_inst {block name} {
  set found [$block findInst $name]
  if {$found eq "NULL"} {
    error "no spare cell $name in the netlist"
  }
  return $found
}

# SPARE CLOCK GATE
# Synthesis adds the gate, its tie and each cluster's flop and low tie, all kept through the dead-logic
# removal of the floorplan. The gate sits on the core clock with its enable tied low and its test enable
# on scan_en, so the spare flops shift with their chains and their clock is still in functional mode.
lassign $::env(SPARE_TIE_LOW) tie_low_master tie_low_pin
lassign $::env(SPARE_TIE_HIGH) tie_high_master tie_high_pin
set gate [find_inst $block ${prefix}_gate]
set gate_tie [find_inst $block ${prefix}_gate_tielo]
set spare_clock [[$gate findITerm GCLK] getNet]
set kept [list ${prefix}_gate_tielo]
set kept_nets [list [[[$gate_tie findITerm $tie_low_pin] getNet] getName]]

# CLUSTERS
# NAND and AOI inputs are tied high and all others low, so that both constants stay in every cluster
# for a later change. The flop's SI and QN are left to the chain stitcher.
set record [open $::env(SPARE_RECORD) w]
puts $record "cluster\tregion\tunit\trow\tx_um\ty_um\tcells"
set units [$block getDbUnitsPerMicron]
set index 0
set cluster_places {}
set flops {}
foreach target $targets {
  lassign $target region x y unit
  set name [format %s_%02d $prefix $index]
  set tie_low [find_inst $block ${name}_tielo]
  set low [[$tie_low findITerm $tie_low_pin] getNet]
  set high [odb::dbNet_create $block ${name}_high]
  set tie_high [odb::dbInst_create $block [find_master $tie_high_master$suffix] ${name}_tiehi]
  [$tie_high findITerm $tie_high_pin] connect $high
  set insts [list $tie_low]
  lappend kept ${name}_tielo ${name}_tiehi
  lappend kept_nets [$low getName] ${name}_high

  foreach {cell count} $::env(SPARE_CELLS) {
    regexp {^[A-Z]+[0-9]*} $cell kind
    set kind [string tolower $kind]
    for {set copy 0} {$copy < $count} {incr copy} {
      set inst_name ${name}_$kind[expr {$count > 1 ? "_$copy" : ""}]
      if {[[find_master $cell$suffix] isSequential]} {
        set inst [find_inst $block $inst_name]
        lappend flops $inst_name
      } else {
        set inst [odb::dbInst_create $block [find_master $cell$suffix] $inst_name]
        set tie [expr {[regexp {^(NAND|AOI)} $cell] ? $high : $low}]
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            $iterm connect $tie
          }
        }
        lappend kept $inst_name
      }
      lappend insts $inst
    }
  }
  lappend insts $tie_high

  lassign [place_run $insts $x $y] row place_x place_y
  lappend cluster_places [list $place_x $place_y]
  puts $record [format "%s\t%s\t%s\t%s\t%.3f\t%.3f\t%d" $name $region $unit $row [expr {double($place_x) / $units}] \
    [expr {double($place_y) / $units}] [llength $insts]]
  utl::info FLW 905 [format "Spare cluster %s for %s at (%.2f, %.2f) um, %d cells." $name $unit \
    [expr {double($place_x) / $units}] [expr {double($place_y) / $units}] [llength $insts]]
  incr index
}

# The gate goes to the middle of the clusters, so that its tree reaches them all alike.
set middle_x [expr {round([tcl::mathop::+ {*}[lmap place $cluster_places {lindex $place 0}]] / double($index))}]
set middle_y [expr {round([tcl::mathop::+ {*}[lmap place $cluster_places {lindex $place 1}]] / double($index))}]
lassign [place_run [list $gate_tie $gate] $middle_x $middle_y] row place_x place_y
puts $record [format "%s\t%s\t%s\t%s\t%.3f\t%.3f\t%d" ${prefix}_gate - - $row [expr {double($place_x) / $units}] \
  [expr {double($place_y) / $units}] 2]
close $record

# KEEP
# The flops, the gate and the spare clock net go free again, because the tree builder cannot hang kept
# cells on its tree (ODB-0370). Their places stay fixed.
unset_dont_touch [get_cells [list ${prefix}_gate {*}$flops]]
unset_dont_touch [get_nets [$spare_clock getName]]
set_dont_touch [get_cells $kept]
set_dont_touch [get_nets $kept_nets]
global_connect
utl::info FLW 906 "Placed $index spare clusters and the spare clock gate ${prefix}_gate."
