source [file join [file dirname [info script]] .. flow config.tcl]

set sdc_file [expr {[info exists ::env(SDC_FILE)] ? $::env(SDC_FILE) : "constraints/func.sdc"}]
set corner   [expr {[info exists ::env(CLOCK_CORNER)] ? $::env(CLOCK_CORNER) : "typical"}]

# LIMITS

set port_share     0.05                 ;# of the period, port registers against the mean
set port_floor     30.0                 ;# ps, the least allowance
set slew_limit     60.0                 ;# ps at clock pins, typical corner

# DESIGN

if {[info exists ::env(INPUT_DB)]} {
  read_db $::env(INPUT_DB)
} else {
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  read_def [expr {[info exists ::env(INPUT_DEF)] ? $::env(INPUT_DEF) : "build/pnr/6_final.def"}]
}
set block [ord::get_db_block]

# One corner a session, as sign-off times them.
foreach lib [dict get [dict create typical $typical_libs slow $slow_libs fast $fast_libs] $corner] {
  read_liberty $lib
}

source $platform_dir/setRC.tcl

# PARASITICS

set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  set_layer_rc -layer M8 -resistance $m8_resistance
  set_layer_rc -layer M9 -resistance $m9_resistance
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  # Timed straight after extraction, the clock arrivals of the release 1.3
  # layout read station 1 at -43.7 ps from the mean at SS, against 23.1 ps of
  # port skew in sign-off; written to SPEF and read back, as every stage of
  # the flow does, they agree with it.
  set spef_file [file join [expr {[info exists ::env(CLOCK_REPORT_DIR)] ? $::env(CLOCK_REPORT_DIR) : "."}] clock_report_$corner.spef]
  write_spef $spef_file
  read_spef $spef_file
  puts "parasitics: extracted from the routed wires, through $spef_file"
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  puts "parasitics: estimated from the placement"
}
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# PORT REGISTERS

# Registers reached from an input port, or reaching an output port, through
# logic alone. Inputs held by case analysis time no path and are left out.
proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master isSequential] && ![$master isBlock] && [$inst findITerm D] ne "NULL"}]
}

proc port_registers {block} {
  set found [dict create]
  set seen  [dict create]
  set queue {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL" || [$net getSigType] eq "CLOCK"} {
      continue
    }
    set port [sta::get_port_pin [get_ports [$bterm getName]]]
    if {[$bterm getIoType] eq "INPUT"} {
      if {[sta::is_clock_src $port] || [sta::pin_case_logic_value $port] ne "X"} {
        continue
      }
      lappend queue [list forward $net]
    } else {
      lappend queue [list backward $net]
    }
  }
  while {[llength $queue] > 0} {
    set queue [lassign $queue entry]
    lassign $entry direction net
    if {[dict exists $seen $direction,[$net getId]]} {
      continue
    }
    dict set seen $direction,[$net getId] 1
    if {$direction eq "forward"} {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[is_register $inst]} {
          dict set found [$inst getName] $inst
        } elseif {![[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend queue [list forward [$output getNet]]
            }
          }
        }
      }
    } else {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        continue
      }
      set inst [$driver getInst]
      if {[is_register $inst]} {
        dict set found [$inst getName] $inst
      } elseif {![[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
        foreach input [$inst getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            lappend queue [list backward [$input getNet]]
          }
        }
      }
    }
  }
  return $found
}

set port_insts [port_registers $block]

# CLOCK ARRIVALS

# Arrival of the rising edge at a clock pin, midway between early and late.
proc arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late  [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e20} {
    return ""
  }
  return [expr {($early + $late) / 2}]
}

set failures 0

proc item {passed text} {
  global failures
  if {!$passed} {
    incr failures
  }
  puts [format "%-4s %s" [expr {$passed ? "PASS" : "FAIL"}] $text]
}

foreach clock [all_clocks] {
  set name   [get_name $clock]
  set period [get_property $clock period]
  set allowance [expr {max($port_share * $period, $port_floor)}]
  set pins {}
  set macro_pins {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock]} {
      lappend macro_pins $pin
    } elseif {[is_register $inst]} {
      lappend pins [list $pin [dict exists $port_insts [$inst getName]]]
    }
  }
  puts [format "clock %s: period %.1f ps, %d registers (%d at ports), %d macros" $name $period \
    [llength $pins] [llength [lsearch -all -index 1 $pins 1]] [llength $macro_pins]]

  set times {}
  set port_times {}
  foreach entry $pins {
    lassign $entry pin at_port
    set time [arrival $pin]
    if {$time eq ""} {
      continue
    }
    lappend times $time
    if {$at_port} {
      lappend port_times [list $time [get_full_name $pin]]
    }
  }
  set macro_times {}
  foreach pin $macro_pins {
    set time [arrival $pin]
    if {$time ne ""} {
      lappend macro_times $time
    }
  }
  if {[llength $times] == 0} {
    item 0 "$name $corner: no register arrivals"
    continue
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set low  [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  puts [format "  %s %s: insertion %.1f to %.1f ps, mean %.1f ps, skew %.1f ps" \
    $name $corner $low $high $mean [expr {$high - $low}]]
  if {[llength $macro_times] > 0} {
    puts [format "  %s %s: macro clock pins %.1f to %.1f ps" $name $corner \
      [tcl::mathfunc::min {*}$macro_times] [tcl::mathfunc::max {*}$macro_times]]
  }
  set worst 0.0
  set worst_pin ""
  foreach entry $port_times {
    lassign $entry time pin_name
    if {abs($time - $mean) > abs($worst)} {
      set worst [expr {$time - $mean}]
      set worst_pin $pin_name
    }
  }
  item [expr {abs($worst) <= $allowance}] [format "%s %s port registers: worst %+.1f ps from the mean (%s), allowed %.1f ps" \
    $name $corner $worst $worst_pin $allowance]
}

# CLOCK PIN SLEW

if {$corner eq "typical"} {
  set worst_slew 0.0
  set worst_pin ""
  set clock_pins [concat [all_registers -clock_pins] [get_pins -hierarchical */CLK]]
  foreach pin [lsort -unique $clock_pins] {
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_pin [get_full_name $pin]
    }
  }
  item [expr {$worst_slew <= $slew_limit}] [format "clock pin slew at typical: worst %.1f ps (%s), limit %.1f ps" \
    $worst_slew $worst_pin $slew_limit]
}

# VERDICT

puts "clock_report: $corner, $failures failed"
exit [expr {$failures > 0}]
