# VIEWS
foreach lef $::env(HANDOFF_LEFS) {
  read_lef $lef
}
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_verilog $::env(HANDOFF_WRAPPER)
link_design $::env(HANDOFF_WRAPPER_TOP)
set blocks [get_cells *]
if {[llength $blocks] != 1} {
  error "the wrapper holds [llength $blocks] instances, not one"
}
set block [lindex $blocks 0]
set block_name [get_full_name $block]
foreach port [get_ports *] {
  if {[llength [get_pins -quiet -of_objects [get_nets -of_objects $port]]] != 1} {
    error "port [get_full_name $port] of the wrapper reaches no pin of the view"
  }
}

# CLOCKS, DRIVERS AND LOADS
read_sdc $::env(HANDOFF_WRAPPER_SDC)
set_propagated_clock [all_clocks]
set clock_of_port [dict create]
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set clock_of_port [get_full_name $source] [get_name $clock]
  }
}

# ARCS OF THE VIEW
# Each data pin of the block takes the clocks of its setup, hold and clock-to-output arcs.
proc wrapper_port {pin} {
  set ports [get_ports -quiet -of_objects [get_nets -of_objects $pin]]
  if {[llength $ports] != 1} {
    error "[get_full_name $pin] reaches [llength $ports] ports of the wrapper"
  }
  return [get_full_name [lindex $ports 0]]
}

set clocks_of_pin [dict create]
foreach edge [get_timing_edges -of_objects $block] {
  if {![regexp {^(\S+) -> (\S+) (.+)$} [get_property $edge full_name] -> from to role]} {
    error "cannot read the arc [get_property $edge full_name]"
  }
  if {$role in {setup hold {Reg Clk to Q}}} {
    set port [wrapper_port [get_pins $from]]
    if {![dict exists $clock_of_port $port]} {
      error "$from clocks $to, but its port $port has no clock"
    }
    set clock [dict get $clock_of_port $port]
    if {![dict exists $clocks_of_pin $to] || $clock ni [dict get $clocks_of_pin $to]} {
      dict lappend clocks_of_pin $to $clock
    }
  } elseif {$role ni {period width}} {
    puts "Arc $from -> $to ($role) is not judged"
  }
}

# PORT DELAYS
# Every port gets a zero delay on each of its clocks and no uncertainty, so that the slack gives the
# arc itself. The budgets, the clocks' insertion and the margins are applied to these figures later.
dict for {pin clocks} $clocks_of_pin {
  set port [get_ports [wrapper_port [get_pins $pin]]]
  foreach clock $clocks {
    if {[get_property [get_pins $pin] direction] eq "input"} {
      set_input_delay 0 -clock $clock -add_delay $port
    } else {
      set_output_delay 0 -clock $clock -add_delay $port
    }
  }
}

# FIGURES
# An input gives its setup and hold requirements and an output its latest and earliest clock to
# output, each counted from the clock edge at the block's clock pin, as the view's insertion is.
proc figure {value} {
  if {![string is double -strict $value] || abs($value) > 1e29} {
    return none
  }
  return [format %.2f $value]
}

set figures [open $::env(HANDOFF_FIGURES) w]
set arrival [dict create]
dict for {port clock} $clock_of_port {
  set pins [get_pins -quiet -of_objects [get_nets -of_objects [get_ports $port]] -filter "full_name =~ $block_name/*"]
  if {[llength $pins] != 1} {
    error "clock port $port reaches [llength $pins] pins of the block"
  }
  set pin [lindex $pins 0]
  dict set arrival $clock [list [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
  puts $figures "clock $clock [get_property $pin lib_pin_name] [figure [get_property $pin slew_min]]\
    [figure [get_property $pin slew_max]]"
}
foreach pin [get_pins -of_objects $block] {
  set name [get_property $pin lib_pin_name]
  set direction [get_property $pin direction]
  set full_name [get_full_name $pin]
  if {[dict exists $clock_of_port [wrapper_port $pin]]} {
    continue
  }
  if {![dict exists $clocks_of_pin $full_name]} {
    puts $figures "pin $name $direction none none none"
    continue
  }
  set clocks [dict get $clocks_of_pin $full_name]
  set period [get_property [get_clocks [lindex $clocks 0]] period]
  lassign [dict get $arrival [lindex $clocks 0]] clock_early clock_late
  set late [figure [get_property $pin slack_max]]
  set early [figure [get_property $pin slack_min]]
  if {$direction eq "input"} {
    set late [expr {$late eq "none" ? "none" : [figure [expr {$period - $late + $clock_early}]]}]
    set early [expr {$early eq "none" ? "none" : [figure [expr {-$early - $clock_late}]]}]
  } else {
    set late [expr {$late eq "none" ? "none" : [figure [expr {$period - $late - $clock_late}]]}]
    set early [expr {$early eq "none" ? "none" : [figure [expr {$early - $clock_early}]]}]
  }
  puts $figures "pin $name $direction [join $clocks ,] $late $early"
}
close $figures

# REPORT
set report [open $::env(HANDOFF_REPORT) w]
puts $report "Paths through the ports with zero port delays and no uncertainty: the slacks are the views' arcs.\n"
close $report
report_checks -path_delay max -group_path_count 4 -digits 1 >> $::env(HANDOFF_REPORT)
report_checks -path_delay min -group_path_count 4 -digits 1 >> $::env(HANDOFF_REPORT)
