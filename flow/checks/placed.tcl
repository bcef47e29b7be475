# LIBRARIES AND DESIGN
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach lef [split [string trim [expr {[info exists ::env(STAGE_LEFS)] ? $::env(STAGE_LEFS) : ""}]]] {
  if {$lef ne ""} {
    read_lef $lef
  }
}
foreach vt {LVT SLVT} {
  foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_*.lib*]] {
    if {![string match *FAKE* $lib]} {
      read_liberty $lib
    }
  }
}
foreach lib [split [string trim [expr {[info exists ::env(STAGE_LIBS)] ? $::env(STAGE_LIBS) : ""}]]] {
  if {$lib ne ""} {
    read_liberty $lib
  }
}
read_db $::env(STAGE_DB)

set failures {}

# CONSTRAINTS THAT MATCH NOTHING
# Every object query of the SDC is counted; one that finds nothing fails the stage.
set unmatched 0
foreach command {get_ports get_pins get_cells get_nets get_clocks} {
  rename $command _sdc_$command
  proc $command {args} [format {
    set found [_sdc_%s {*}$args]
    if {[llength $found] == 0} {
      puts "unmatched: %s $args"
      incr ::unmatched
    }
    return $found
  } $command $command]
}
read_sdc $::env(STAGE_SDC)
foreach command {get_ports get_pins get_cells get_nets get_clocks} {
  rename $command {}
  rename _sdc_$command $command
}
if {$unmatched > 0} {
  lappend failures "$unmatched constraint queries match nothing"
}

# UNCONSTRAINED ENDPOINTS
source $platform/setRC.tcl
estimate_parasitics -placement
set setup_report [file rootname $::env(STAGE_DB)].check_setup.rpt
check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks > $setup_report
set report [open $setup_report]
set findings [string trim [read $report]]
close $report
if {$findings ne ""} {
  puts $findings
  lappend failures "unconstrained or unclocked endpoints (check_setup)"
}

# MACROS AND PLACEMENT
set block [ord::get_db_block]
set die [$block getDieArea]
set illegal 0
foreach inst [$block getInsts] {
  if {![$inst isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {![$inst isFixed] || [$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] \
      || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    puts "illegal macro: [$inst getName]"
    incr illegal
  }
}
if {$illegal > 0} {
  lappend failures "$illegal macros unfixed or outside the die"
}
if {[catch {check_placement -verbose} message]} {
  lappend failures "placement: $message"
}

# SUPPLIES
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      if {$open_supplies < 10} {
        puts "unconnected supply: [$inst getName]/[[$iterm getMTerm] getName]"
      }
      incr open_supplies
    }
  }
}
if {$open_supplies > 0} {
  lappend failures "$open_supplies supply pins unconnected"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "grid $net: $message"
  }
}

# VERDICT
if {[llength $failures] > 0} {
  foreach failure $failures {
    puts "FAIL $failure"
  }
  exit 1
}
puts "PASS placed design: constraints, endpoints, macros and supplies"
