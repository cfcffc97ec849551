set flow_dir [file dirname [info script]]
set ::clock_tree_built 1
source $flow_dir/setup.tcl
source $flow_dir/swap.tcl

# PARASITICS

# The session holds the slow corner alone, as sign-off times it. With both
# corners loaded the port budgets take another reference register, and output
# paths then read up to 8 ps better. Timing reads the parasitics back from
# the SPEF, because straight after extraction the slacks come out far too
# good (83.8 ps against 55.2 ps on the R6 database).
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results_dir/8_vt_before.spef
read_spef $results_dir/8_vt_before.spef
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Slew and load are counted with the case analysis lifted, as in the ECO
# stage, so that the scan_en tree counts too.
proc lift_case {} {
  foreach port [all_inputs] {
    if {[sta::pin_case_logic_value [sta::get_port_pin $port]] ne "X"} {
      unset_case_analysis $port
    }
  }
}
proc limit_count {} {
  return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}

set setup_before [worst_slack max]
lift_case
set limit_before [limit_count]
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
puts [format "vt: before, setup %.1f ps, %d slew and load violations" $setup_before $limit_before]

# Port paths keep a further margin through the swaps: sign-off extracts the
# long wires at the pins slower than this stage reads them (run R24:
# scan_in[6] at +6.2 ps against +27.9 ps here), and its goal is 10 ps.
puts "port setups: [tighten_port_setups $port_setup_margin] port delays $port_setup_margin ps higher for the swaps"

# MASTER PAIRS

# A cell goes one step up (SLVT to LVT, LVT to RVT) only where both masters
# have the same size, pins and routing obstructions, so the routed wires stay
# as they are. The threshold implants differ and are left out of the compare.
proc routing_shape {master} {
  set shape [list [$master getWidth] [$master getHeight]]
  foreach mterm [$master getMTerms] {
    set boxes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    lappend shape [$mterm getName] [lsort $boxes]
  }
  set boxes {}
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getType] in {ROUTING CUT}} {
      lappend boxes [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  lappend shape [lsort $boxes]
  return $shape
}

set db [ord::get_db]
set next_vt [dict create SL L L R]
set higher [dict create]
set mismatched {}
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    if {![regexp {^(.*)_ASAP7_75t_(SL|L)$} [$master getName] -> base vt] || [$master getType] ne "CORE"} {
      continue
    }
    set other [$db findMaster ${base}_ASAP7_75t_[dict get $next_vt $vt]]
    if {$other eq "NULL"} {
      continue
    }
    if {[routing_shape $master] eq [routing_shape $other]} {
      dict set higher [$master getName] [$other getName]
    } else {
      lappend mismatched [$master getName]
    }
  }
}
puts "vt: [dict size $higher] master pairs alike in size, pins and routing obstructions, [llength $mismatched] differ"
foreach name $mismatched {
  puts "vt: $name differs from its next threshold, left as it is"
}

# CANDIDATES

# Clock buffers, clock gates, the macro clock buffers and every register keep
# their threshold, so insertion delays and port skew stay as routed. So do the
# drivers of nets kept from repair (the feedthrough's station-to-station run):
# nothing can buffer such a net, and the slew at its end is the sign-off
# timer's to judge. On one of them a move from SLVT to LVT read 329 ps against
# the 320 ps limit in sign-off while the router's timer read it within.
set candidates [dict create]
set kept_clock 0
set kept_runs 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![dict exists $higher [$master getName]] || [$master isSequential] || [$inst isDoNotTouch]} {
    continue
  }
  set outputs {}
  set kept ""
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
    if {[[$iterm getNet] getSigType] eq "CLOCK" || [llength [get_property $pin clocks]] > 0} {
      set kept clock
      break
    }
    if {[$iterm isOutputSignal] && [[$iterm getNet] isDoNotTouch]} {
      set kept run
      break
    }
    if {[$iterm isOutputSignal]} {
      lappend outputs $pin
    }
  }
  switch $kept {
    clock   { incr kept_clock }
    run     { incr kept_runs }
    default { dict set candidates [$inst getName] $outputs }
  }
}
puts "vt: [dict size $candidates] logic cells can move up, $kept_clock clock network cells and $kept_runs drivers of kept nets stay"

# Worst setup slack through a cell's outputs, in ps
proc cell_slack {outputs} {
  set worst 1e30
  foreach pin $outputs {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# The batch is taken back path by path until every end meets the margin again.
proc revert_failing {batch margin} {
  upvar $batch moved
  set reverted 0
  while {1} {
    set ends [find_timing_paths -path_delay max -slack_max [expr {$margin - 0.01}] \
      -group_path_count 100000 -endpoint_path_count 1]
    if {[llength $ends] == 0} {
      break
    }
    set undone 0
    foreach end $ends {
      foreach name [path_cells $end] {
        if {[dict exists $moved $name]} {
          move_down $name
          dict unset moved $name
          incr undone
        }
      }
    }
    if {$undone == 0} {
      puts [format "vt: %d ends below %.1f ps with none of the batch on their paths" [llength $ends] $margin]
      break
    }
    incr reverted $undone
  }
  return $reverted
}

# SWAPS

# Each step takes the cells with the most slack first, in batches, and takes
# back those on paths that then miss the margin. Cells taken back are not
# tried again at that step.
set setup_target [expr {min($setup_before, $vt_setup_margin)}]
foreach from {SL L} {
  set tried [dict create]
  while {1} {
    set ranked {}
    dict for {name outputs} $candidates {
      if {[dict exists $tried $name] || ![string match *_ASAP7_75t_$from [[[$block findInst $name] getMaster] getName]]} {
        continue
      }
      set slack [cell_slack $outputs]
      if {$slack > $setup_target + $vt_slack_floor} {
        lappend ranked [list $name $slack]
      }
    }
    if {[llength $ranked] == 0} {
      break
    }
    set batch [dict create]
    foreach entry [lrange [lsort -real -decreasing -index 1 $ranked] 0 [expr {$vt_batch_size - 1}]] {
      set name [lindex $entry 0]
      move_to $name [dict get $higher [[[$block findInst $name] getMaster] getName]]
      dict set batch $name 1
      dict set tried $name 1
    }
    set count [dict size $batch]
    set reverted [revert_failing batch $setup_target]
    puts [format "vt: %s batch of %d, %d taken back, setup %.1f ps" $from $count $reverted [worst_slack max]]
  }
}

# LIMITS

# The scan_en tree times no path under the case analysis, so its cells were
# moved first. The driver of each new violation steps back down until no more
# are left than before.
proc limit_drivers {report} {
  report_check_types -max_slew -max_capacitance -violators > $report
  set handle [open $report]
  set drivers {}
  foreach line [split [read $handle] \n] {
    if {![regexp {^\s*(\S+)\s.*\(VIOLATED\)} $line -> name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq "" || [get_property $pin net] eq ""} {
      continue
    }
    foreach driver [get_pins -of_objects [get_property $pin net] -filter "direction == output"] {
      lappend drivers [get_full_name [$driver instance]]
    }
  }
  close $handle
  return [lsort -unique $drivers]
}

lift_case
set limit_after [limit_count]
set limit_reverted 0
while {$limit_after > $limit_before} {
  set undone 0
  foreach name [limit_drivers $results_dir/8_vt_limits.rpt] {
    if {[dict exists $earlier $name]} {
      move_down $name
      incr undone
    }
  }
  if {$undone == 0} {
    break
  }
  incr limit_reverted $undone
  set limit_after [limit_count]
}
puts "vt: $limit_after slew and load violations, $limit_before before, $limit_reverted moves taken back"
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
if {[worst_slack max] < $setup_target} {
  set all_moved [dict create]
  foreach name [dict keys $earlier] {
    dict set all_moved $name 1
  }
  revert_failing all_moved $setup_target
}

# MOVES

set slvt_moves 0
set lvt_moves 0
dict for {name masters} $earlier {
  set master [[[$block findInst $name] getMaster] getName]
  if {[string match *_SL [lindex $masters 0]]} {
    incr slvt_moves
  }
  if {[string match *_R $master]} {
    incr lvt_moves
  }
}
puts "vt: $slvt_moves cells moved up from SLVT, $lvt_moves now RVT that were lower"

# OUTPUT

# The moves go to the hold stage, which makes them on the fast corner.
set handle [open $results_dir/8_vt_moves.txt w]
dict for {name masters} $earlier {
  puts $handle "$name [lindex $masters 0] [[[$block findInst $name] getMaster] getName]"
}
close $handle

# FIGURES

puts [format "figure 8_vt setup_slow_ps %.1f" [worst_slack max]]
puts [format "figure 8_vt moved_from_slvt %d" $slvt_moves]
puts [format "figure 8_vt moved_to_rvt %d" $lvt_moves]
