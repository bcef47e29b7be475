read_db $::env(STAGE_DB)

# GCELLS
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
  error "$::env(STAGE_DB) holds no global route"
}
set xs [$grid getGridX]
set ys [$grid getGridY]
set columns [llength $xs]
set rows [llength $ys]
set step [expr {([lindex $xs 1] - [lindex $xs 0]) / double($units)}]

# LAYERS
# Usage counts the wires, the supply straps and the 25% that the global route holds back, so an empty
# gcell shows about a quarter of its tracks taken.
lassign $::env(STAGE_LAYERS) bottom top
set tech [[ord::get_db] getTech]
set bottom_level [[$tech findLayer $bottom] getRoutingLevel]
set top_level [[$tech findLayer $top] getRoutingLevel]
set layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= $bottom_level
      && [$layer getRoutingLevel] <= $top_level} {
    lappend layers $layer
  }
}

# MACROS
# Gcells under a tile or a memory are drawn grey: the macros close the lower layers there.
set covered [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  for {set i [$grid getXIdx [$box xMin]]} {$i <= [$grid getXIdx [expr {[$box xMax] - 1}]]} {incr i} {
    for {set j [$grid getYIdx [$box yMin]]} {$j <= [$grid getYIdx [expr {[$box yMax] - 1}]]} {incr j} {
      dict set covered $i,$j 1
    }
  }
}

# SHARE OF TRACKS TAKEN
# Each gcell takes the fuller of its two directions, summed over the layers of that direction.
set colours {
  0.50 {247 247 247}
  0.70 {254 224 139}
  0.85 {253 174 97}
  0.95 {244 109 67}
  1.00 {215 48 39}
}
set full {120 0 20}
set grey {190 190 190}
set overflow_cells {}
set overflow_by_layer [dict create]
set pixels {}
for {set j [expr {$rows - 1}]} {$j >= 0} {incr j -1} {
  set line {}
  for {set i 0} {$i < $columns} {incr i} {
    if {[dict exists $covered $i,$j]} {
      lappend line {*}$grey
      continue
    }
    set used(HORIZONTAL) 0.0
    set used(VERTICAL) 0.0
    set capacity(HORIZONTAL) 0.0
    set capacity(VERTICAL) 0.0
    set over 0
    foreach layer $layers {
      set direction [$layer getDirection]
      set layer_capacity [$grid getCapacity $layer $i $j]
      set layer_usage [$grid getUsage $layer $i $j]
      set used($direction) [expr {$used($direction) + $layer_usage}]
      set capacity($direction) [expr {$capacity($direction) + $layer_capacity}]
      if {$layer_usage > $layer_capacity} {
        set over 1
        dict incr overflow_by_layer [$layer getName]
      }
    }
    if {$over} {
      lappend overflow_cells [list $i $j]
      lappend line 0 0 0
      continue
    }
    set share 0.0
    foreach direction {HORIZONTAL VERTICAL} {
      if {$capacity($direction) > 0} {
        set share [expr {max($share, $used($direction) / $capacity($direction))}]
      }
    }
    set colour $full
    foreach {limit rgb} $colours {
      if {$share < $limit} {
        set colour $rgb
        break
      }
    }
    lappend line {*}$colour
  }
  lappend pixels [binary format c* $line]
}

# RASTER
# One pixel a gcell, north up, as a binary PPM for the drawing step.
set raster [file tempfile work .ppm]
fconfigure $raster -translation binary
puts -nonewline $raster "P6\n$columns $rows\n255\n"
puts -nonewline $raster [join $pixels ""]
close $raster

# PICTURE
# The die on the left, the area of STAGE_AREA (x1 y1 x2 y2 in um) enlarged on the right, overflowing
# gcells in black and ringed in both.
lassign $::env(STAGE_AREA) x1 y1 x2 y2
set scale 3
set crop_x [expr {int($x1 / $step)}]
set crop_y [expr {$rows - int(ceil($y2 / $step))}]
set crop_w [expr {int(ceil(($x2 - $x1) / $step))}]
set crop_h [expr {int(ceil(($y2 - $y1) / $step))}]
set die_marks [list -fill none -stroke blue -strokewidth 2 \
  -draw "rectangle $crop_x,$crop_y [expr {$crop_x + $crop_w}],[expr {$crop_y + $crop_h}]" -stroke black]
set area_marks [list -fill none -stroke black -strokewidth 2]
foreach cell $overflow_cells {
  lassign $cell i j
  set x [expr {$i + 0.5}]
  set y [expr {$rows - $j - 0.5}]
  lappend die_marks -draw "circle $x,$y [expr {$x + 7}],$y"
  set x [expr {($i - $crop_x + 0.5) * $scale}]
  set y [expr {($rows - $j - $crop_y - 0.5) * $scale}]
  lappend area_marks -draw "circle $x,$y [expr {$x + 9}],$y"
}
set counts [lmap name [lsort [dict keys $overflow_by_layer]] {
  string cat $name " " [dict get $overflow_by_layer $name]
}]
set summary [expr {[llength $overflow_cells] ? "overflow in [llength $overflow_cells] gcells ([join $counts {, }])"
                   : "no overflow"}]

# LEGEND
set legend {}
set x 10
set low 0
foreach {limit rgb} $colours {
  set high [expr {int($limit * 100)}]
  lappend legend -fill "rgb([join $rgb ,])" -draw "rectangle $x,8 [expr {$x + 18}],26"
  lappend legend -fill black -annotate +[expr {$x + 24}]+8 "$low-$high%"
  set low $high
  incr x 105
}
lappend legend -fill "rgb([join $full ,])" -draw "rectangle $x,8 [expr {$x + 18}],26" \
  -fill black -annotate +[expr {$x + 24}]+8 "full"
incr x 105
lappend legend -fill black -draw "rectangle $x,8 [expr {$x + 18}],26" -annotate +[expr {$x + 24}]+8 "over"
incr x 105
lappend legend -fill "rgb([join $grey ,])" -draw "rectangle $x,8 [expr {$x + 18}],26" \
  -fill black -annotate +[expr {$x + 24}]+8 "macro"

# DRAWING
set font [list -stroke none -fill black -font DejaVu-Sans -pointsize 15]
set die_title "die, [format %.0f [expr {$columns * $step}]] x [format %.0f [expr {$rows * $step}]] um"
exec convert \
  ( $work {*}$die_marks -background white -gravity north -splice 0x28 {*}$font -annotate +0+5 $die_title +repage ) \
  ( $work -gravity northwest -crop ${crop_w}x${crop_h}+${crop_x}+${crop_y} +repage -scale [expr {$scale * 100}]% \
    {*}$area_marks -background white -gravity north -splice 0x28 {*}$font \
    -annotate +0+5 "x $x1 to $x2 um, y $y1 to $y2 um" +repage ) \
  -background white -gravity north +append +repage \
  ( -size 900x34 xc:white -gravity northwest {*}$font {*}$legend ) \
  -gravity northwest -append +repage -splice 0x30 {*}$font -pointsize 17 \
  -annotate +10+6 "$::env(STAGE_TITLE): share of routing tracks taken, $summary" \
  -colors 32 $::env(STAGE_IMAGE)
file delete $work
puts "$::env(STAGE_IMAGE): $summary"
