# The whole tile as the release draws it, and a close view of the ECO cells with their nets highlighted.
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_def $::env(STAGE_DEF)

# ECO CELLS
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set xs {}
set ys {}
foreach inst [$block getInsts] {
  if {[string match $::env(ECO_CELLS) [$inst getName]]} {
    set box [$inst getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
}
if {[llength $xs] == 0} {
  error "no cell matches $::env(ECO_CELLS)"
}
set margin [expr {3 * $dbu}]
set view [list [expr {([tcl::mathfunc::min {*}$xs] - $margin) / double($dbu)}] \
  [expr {([tcl::mathfunc::min {*}$ys] - $margin) / double($dbu)}] \
  [expr {([tcl::mathfunc::max {*}$xs] + $margin) / double($dbu)}] \
  [expr {([tcl::mathfunc::max {*}$ys] + $margin) / double($dbu)}]]

# PICTURES
gui::show {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Shape Types/*" visible true
  save_image -resolution $::env(STAGE_IMAGE_RESOLUTION) $::env(STAGE_IMAGE)
  # Close view: cells and the highlighted ECO cells and nets, without the other wires.
  gui::set_display_controls "Nets/*" visible false
  select -type Inst -name $::env(ECO_CELLS) -highlight 0
  foreach inst [$block getInsts] {
    if {[string match $::env(ECO_CELLS) [$inst getName]]} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
          select -type Net -name [$net getName] -highlight 1
        }
      }
    }
  }
  save_image -area $view -resolution 0.01 $::env(STAGE_ECO_IMAGE)
} false
