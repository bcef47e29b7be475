read_db $::env(COUNT_DB)
set block [ord::get_db_block]
set record [open $::env(COUNT_RECORD) w]
puts $record "level [$block getName]"

proc plain {name} {
  return [string map {\\ {}} $name]
}

# KINDS
# Masters decide fill, taps, blocks, ties and clock gates. Everything else is named by the step that
# made it: synthesis names its cells _N_ and its registers after the RTL with a $ suffix, and each
# repair step of the layout tool uses its own prefix. The memory clock buffers come from the top's own
# clock tree hook, and the broadcast chains from its broadcast hook. A name outside these patterns is unknown.
set name_kinds {
  {^hold[0-9]+$} hold
  {^(clkbuf_|clkload[0-9]+$)} clock_tree
  {^(input|output)[0-9]+$} port_buffer
  {^(rebuffer|load_slew|max_length|max_cap|split|wire)[0-9]+$} repair_buffer
  {^trunk_(head_)?[0-9]+(_[0-9]+)?$} broadcast_trunk
  {^remap[0-9]+$} rebuilt_logic
  {^_[0-9]+_$} logic
  {\$} logic
}

proc kind_of {inst} {
  set master [$inst getMaster]
  set type [$master getType]
  set cell [$master getName]
  if {$type eq "CORE_SPACER" || [regexp {^(FILLER|DECAP)} $cell]} {
    return fill
  }
  if {$type eq "CORE_WELLTAP" || [string match TAPCELL* $cell]} {
    return tap
  }
  if {[string match BLOCK* $type]} {
    return block
  }
  # The spare clusters, their ties and their gate count apart from the cells in use.
  if {[regexp {^spare_} [lindex [split [plain [$inst getName]] /] end]]} {
    return spare
  }
  if {$type in {CORE_TIEHIGH CORE_TIELOW} || [regexp {^TIE(HI|LO)} $cell]} {
    return tie
  }
  if {[string match ICG* $cell]} {
    return clock_gate
  }
  set leaf [lindex [split [plain [$inst getName]] /] end]
  foreach {pattern kind} $::name_kinds {
    if {[regexp $pattern $leaf]} {
      if {$kind eq "logic" && [$master isSequential]} {
        return register
      }
      return $kind
    }
  }
  return unknown
}

set holds {}
foreach inst [$block getInsts] {
  set kind [kind_of $inst]
  set kind_of_inst($inst) $kind
  if {$kind in {fill tap block}} {
    incr count($kind)
    continue
  }
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    incr count(unplaced)
  } else {
    incr count($kind)
  }
  if {$kind eq "unknown"} {
    puts $record "unknown [plain [$inst getName]] [[$inst getMaster] getName]"
  }
  if {$kind eq "hold"} {
    lappend holds $inst
  }
}
foreach kind [lsort [array names count]] {
  puts $record "kind $kind $count($kind)"
}

# CLOCK BRANCHES
# A register's branch is the clock gate or the clock port that reaches its clock pin through the tree's
# buffers and inverters. A gate's own enable is timed on the branch that clocks the gate.
proc single_input {inst} {
  set inputs [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  return [expr {[llength $inputs] == 1 ? [lindex $inputs 0] : ""}]
}

proc branch_of_net {net} {
  if {$net eq "NULL"} {
    return none
  }
  set id [$net getId]
  if {[info exists ::branch($id)]} {
    return $::branch($id)
  }
  set result none
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set result [plain [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set input [single_input $inst]
    if {$::kind_of_inst($inst) eq "clock_gate"} {
      regsub {\.u_cell$} [plain [$inst getName]] {} result
    } elseif {$input ne ""} {
      set result [branch_of_net [$input getNet]]
    }
  }
  set ::branch($id) $result
  return $result
}

proc clock_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc domain_of {branch} {
  while {[info exists ::gate_parent($branch)]} {
    set branch $::gate_parent($branch)
  }
  return $branch
}

foreach inst [$block getInsts] {
  if {$kind_of_inst($inst) eq "clock_gate"} {
    regsub {\.u_cell$} [plain [$inst getName]] {} gate
    set gate_parent($gate) [branch_of_net [clock_input $inst]]
  }
}

proc unit_of {inst} {
  set name [plain [$inst getName]]
  if {![regexp {^([^./]+)[./]} $name -> unit]} {
    return -
  }
  regsub -all {\[[0-9]+\]} $unit {} unit
  return $unit
}

proc pin_base {name} {
  regsub {\[[0-9]+\]$} [plain $name] {} base
  return $base
}

# LAUNCH AND CAPTURE
# Each net keeps the set of points that start a path into it and the set that end a path out of it,
# found through every combinational cell. A label is TYPE:NAME:BRANCH:UNIT, with - for a field that
# does not apply. TYPE is port, reg (a register output) or block (a macro pin), and for ends also the
# register pin (D, SI, SE) or the gate pin (ENA, gate_SE). NAME is the port or pin, or for an SI the
# flop itself. An end reached through a cell other than a buffer or inverter starts with ~ and names
# no flop, so that the sets of wide cones stay small.
proc starts_of {net} {
  if {$net eq "NULL"} {
    return {}
  }
  set id [$net getId]
  if {[info exists ::start_memo($id)]} {
    return $::start_memo($id)
  }
  set ::start_memo($id) {}
  set labels {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      lappend labels "port:[pin_base [$bterm getName]]:-:-"
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    switch $::kind_of_inst($inst) {
      block {
        lappend labels "block:[pin_base [[$iterm getMTerm] getName]]:-:[$master getName]"
      }
      register {
        lappend labels "reg:-:[branch_of_net [clock_input $inst]]:[unit_of $inst]"
      }
      tie - clock_gate {
      }
      default {
        foreach input [$inst getITerms] {
          if {[$input isInputSignal]} {
            lappend labels {*}[starts_of [$input getNet]]
          }
        }
      }
    }
  }
  set ::start_memo($id) [lsort -unique $labels]
  return $::start_memo($id)
}

proc ends_of {net} {
  if {$net eq "NULL"} {
    return {}
  }
  set id [$net getId]
  if {[info exists ::end_memo($id)]} {
    return $::end_memo($id)
  }
  set ::end_memo($id) {}
  set labels {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend labels "port:[pin_base [$bterm getName]]:-:-"
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    switch $::kind_of_inst($inst) {
      block {
        lappend labels "block:[pin_base $pin]:-:[$master getName]"
      }
      register {
        set flop [expr {$pin eq "SI" ? [plain [$inst getName]] : "-"}]
        lappend labels "$pin:$flop:[branch_of_net [clock_input $inst]]:[unit_of $inst]"
      }
      clock_gate {
        set gate_pin [expr {$pin eq "SE" ? "gate_SE" : $pin}]
        lappend labels "$gate_pin:-:[branch_of_net [clock_input $inst]]:[unit_of $inst]"
      }
      default {
        set buffer [regexp {^(BUF|INV|HB|CKINV)} [$master getName]]
        foreach output [$inst getITerms] {
          if {![$output isOutputSignal]} {
            continue
          }
          foreach label [ends_of [$output getNet]] {
            if {!$buffer && [string index $label 0] ne "~"} {
              regsub {^SI:[^:]+:} $label {SI:-:} label
              set label ~$label
            }
            lappend labels $label
          }
        }
      }
    }
  }
  set ::end_memo($id) [lsort -unique $labels]
  return $::end_memo($id)
}

# HOLD BUFFERS
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

foreach inst $holds {
  set input [single_input $inst]
  set starts [expr {$input eq "" ? {} : [starts_of [$input getNet]]}]
  set ends [ends_of [output_net $inst]]
  puts $record "hold [plain [$inst getName]]\t[join $starts { }]\t[join $ends { }]"
}

# GATES AND SCAN FLOPS
foreach gate [lsort [array names gate_parent]] {
  puts $record "gate $gate $gate_parent($gate) [domain_of $gate]"
}
foreach inst [$block getInsts] {
  if {$kind_of_inst($inst) in {register spare} && [$inst findITerm SI] ne "NULL"} {
    puts $record "flop [plain [$inst getName]] [branch_of_net [clock_input $inst]]"
  }
}
puts $record "end"
close $record
