set flow_dir [file dirname [info script]]
source $flow_dir/setup.tcl

# CORNERS

foreach lib [lrange $fast_libs 0 end-2] {
  read_liberty $lib
}
define_scene slow -liberty $slow_libs
define_scene fast -liberty $fast_libs

# PORT BUFFERS

buffer_ports

# MACRO CLOCK PINS OFF

# The tree builder would give the SRAMs a tree of their own that arrives well
# ahead of the registers, and every macro input would then need hold buffers.
# Their clock pins leave the net now and join the register tree afterwards.
set macro_clock_nets {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm $macro_clock_pin]
    lappend macro_clock_nets $pin [$pin getNet]
    $pin disconnect
  }
}

# CLOCK TREE

# The tree's own slew aim covers the register clock pins only. This limit
# also holds the clock gates' pins to about 55 ps at the typical corner.
set_max_transition $clock_slew_limit -clock_path [all_clocks]
estimate_parasitics -placement
set tree_args [expr {[info exists ::env(CTS_ARGS)] ? $::env(CTS_ARGS) : ""}]
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_size $clock_cluster_size {*}$tree_args

# GATED BRANCHES IN LVT

# Each clock gate gets a tree of its own, rooted in the root buffer, for 8 to
# 64 registers. Those branches took the clock network's leakage at SS from
# 314 to 524 uW in SLVT (trial T11). Their buffers move to LVT, of the same
# size and footprint; the free tree keeps SLVT, whose latency the port
# budgets and the hold of the ports rest on.
set gated_buffers 0
set queue {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set gclk [$inst findITerm GCLK]
    if {$gclk ne "NULL" && [$gclk getNet] ne "NULL"} {
      lappend queue [$gclk getNet]
    }
  }
}
while {[llength $queue] > 0} {
  set queue [lassign $queue net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set name [[$inst getMaster] getName]
    if {![string match BUF*_ASAP7_75t_SL $name]} {
      continue
    }
    set lvt [[ord::get_db] findMaster [string range $name 0 end-2]L]
    if {$lvt ne "NULL"} {
      $inst swapMaster $lvt
      incr gated_buffers
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend queue [$output getNet]
      }
    }
  }
}
puts "clock gates: $gated_buffers buffers behind the gates moved to LVT"

# MACRO CLOCK PINS ON

proc is_buffer {master} {
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    switch [$mterm getIoType] {
      INPUT  { incr inputs }
      OUTPUT { incr outputs }
    }
  }
  return [expr {$inputs == 1 && $outputs == 1 && ![$master isSequential]
                && [string match BUF* [$master getName]]}]
}

# Nets of the ungated tree below a root, with the place of each driver, for
# those that reach flop clock pins. Clock gates are left out, since their
# branches start early.
proc leaf_nets {root} {
  set leaves {}
  set queue [list $root]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    set registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[is_buffer $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      } elseif {[$master isSequential] && ![$master isBlock] && [$inst findITerm D] ne "NULL"} {
        incr registers
      }
    }
    set driver [$net getFirstOutput]
    if {$registers > 0 && $driver ne "NULL"} {
      lassign [$driver getAvgXY] found x y
      lappend leaves [list $net $x $y]
    }
  }
  return $leaves
}

proc driver_arrival {net} {
  set driver [$net getFirstOutput]
  set pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
  return [get_property $pin arrival_max_rise]
}

# The earliest clock arrival of the registers that drive a macro's inputs,
# through buffers and inverters. Registers behind a clock gate count too:
# their branch can start well ahead of the free leaves near the macro.
proc is_single_input {master} {
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    switch [$mterm getIoType] {
      INPUT  { incr inputs }
      OUTPUT { incr outputs }
    }
  }
  return [expr {$inputs == 1 && $outputs == 1 && ![$master isSequential] && ![$master isBlock]}]
}

proc input_register_arrival {macro clock_pin} {
  set earliest ""
  foreach iterm [$macro getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq $clock_pin || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    for {set depth 0} {$depth < 4} {incr depth} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        break
      }
      set inst [$driver getInst]
      set master [$inst getMaster]
      if {[$master isSequential] && ![$master isBlock] && [$inst findITerm CLK] ne "NULL"} {
        set time [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
        if {$time ne "" && ($earliest eq "" || $time < $earliest)} {
          set earliest $time
        }
        break
      }
      if {![is_single_input $master]} {
        break
      }
      set next ""
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          set next [$input getNet]
        }
      }
      if {$next eq "" || $next eq "NULL"} {
        break
      }
      set net $next
    }
  }
  return $earliest
}

# The first net up the tree from a net whose edge comes at or before a time,
# short of the root.
proc upstream_net_by {net time} {
  while {[driver_arrival $net] > $time} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_buffer [[$driver getInst] getMaster]]} {
      return $net
    }
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal]} {
        set input [$iterm getNet]
      }
    }
    if {[llength [$input getBTerms]] > 0} {
      return $net
    }
    set net $input
  }
  return $net
}

# Each macro gets a buffer of its own, fed from the tree some way above the
# nearest register leaf. Its 25 fF clock pin would otherwise slow that leaf,
# and the earlier edge takes most of the 50 ps macro hold off the data paths.
# The lead counts from the nearest leaf or from the earliest register that
# drives the macro, whichever comes first: the ways' write-data registers sit
# behind clock gates, whose branches can arrive 40 ps or more before the free
# leaves around them. Paths into the macros have over 300 ps of setup slack to
# give.
estimate_parasitics -placement
set leaves_by_root {}
foreach {pin root} $macro_clock_nets {
  if {![dict exists $leaves_by_root $root]} {
    dict set leaves_by_root $root [leaf_nets $root]
  }
  lassign [$pin getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 1e12
  foreach leaf [dict get $leaves_by_root $root] {
    lassign $leaf net x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no leaf of [$root getName] for [[$pin getInst] getName]"
  }
  set reference [driver_arrival $best]
  set drivers [input_register_arrival [$pin getInst] $macro_clock_pin]
  if {$drivers ne "" && $drivers < $reference} {
    set reference $drivers
  }
  set feed [upstream_net_by $best [expr {$reference - $macro_clock_lead}]]
  $pin connect $feed
  set macro [[$pin getInst] getName]
  set box [[$pin getInst] getBBox]
  set side [expr {[[$pin getInst] getOrient] eq "MY" ? [$box xMax] + $macro_halo * $dbu : [$box xMin] - $macro_halo * $dbu}]
  insert_buffer -buffer_cell $macro_clock_buffer -load_pins [get_pins $macro/$macro_clock_pin] \
    -buffer_name clkbuf_macro -net_name clknet_macro \
    -location [list [expr {$side / double($dbu)}] [expr {$pin_y / double($dbu)}]]
  puts [format "macro clock: %s from %s, %.1f um from the nearest leaf, %.1f ps ahead of it, %.1f ps ahead of its earliest driving register" \
    $macro [$feed getName] [expr {$best_distance / double($dbu)}] \
    [expr {[driver_arrival $best] - [driver_arrival $feed]}] \
    [expr {$drivers eq "" ? 0.0 : $drivers - [driver_arrival $feed]}]]
}
puts "macro clock: [expr {[llength $macro_clock_nets] / 2}] pins on the register tree"

# STATION 1 AHEAD OF THE PORT REGISTERS

# The north feedthrough pins have no minimum input delay, and the early
# reference edge against a late station clock left every bit about 30 ps short
# of hold at the fast corner. The leaf buffers of station 1 are fed from higher
# up the tree, so that its flops are clocked ahead of the other port registers.
# Each leaf goes up as far as it can without coming more than
# station_clock_offset ahead of the registers' mean arrival at SS, which keeps
# it inside the 41.7 ps port skew. A fixed lead of 50 ps took station 1 to
# 51.6 ps ahead in one tree. The run to station 2 has 400 ps of setup to give.
proc farthest_upstream_net {net most} {
  set start [driver_arrival $net]
  set best $net
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_buffer [[$driver getInst] getMaster]]} {
      return $best
    }
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal]} {
        set input [$iterm getNet]
      }
    }
    if {[llength [$input getBTerms]] > 0} {
      return $best
    }
    set net $input
    if {$start - [driver_arrival $net] > $most} {
      return $best
    }
    set best $net
  }
}

set arrivals {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock] && [$inst findITerm D] ne "NULL"} {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin ne "NULL" && [$clock_pin getNet] ne "NULL"} {
      lappend arrivals [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
    }
  }
}
set register_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]

set station_leaves {}
foreach inst [$block getInsts] {
  if {[regexp $station_north [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
    set leaf [[$inst findITerm CLK] getNet]
    dict set station_leaves [$leaf getName] $leaf
  }
}
set moved 0
set moved_others 0
foreach leaf [dict values $station_leaves] {
  set latest 0
  foreach iterm [$leaf getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
  }
  set earliest_allowed [expr {$register_mean - $station_clock_offset}]
  set most [expr {min($station_clock_lead, $latest - $earliest_allowed)}]
  set buffer [[$leaf getFirstOutput] getInst]
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} {
      set input_pin $iterm
    }
  }
  set input [$input_pin getNet]
  set input_arrival [driver_arrival $input]
  set feed [farthest_upstream_net $input $most]

  # Where the next net up is already too far ahead, the leaf is fed from it
  # through delay buffers until it comes back within the bound.
  if {$feed eq $input && $most > $station_clock_least} {
    set driver [[$input getFirstOutput] getInst]
    if {[is_buffer [$driver getMaster]]} {
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal]} {
          set feed [$iterm getNet]
        }
      }
    }
  }
  set padding 0
  if {$feed ne $input} {
    $input_pin disconnect
    $input_pin connect $feed
    lassign [$input_pin getAvgXY] found pin_x pin_y
    for {set padding 0} {$padding < 3} {incr padding} {
      estimate_parasitics -placement
      set now [get_property [get_pins [$buffer getName]/[[$input_pin getMTerm] getName]] arrival_max_rise]
      if {$input_arrival - $now <= $most} {
        break
      }
      insert_buffer -buffer_cell $station_delay_buffer -load_pins [get_pins [$buffer getName]/[[$input_pin getMTerm] getName]] \
        -buffer_name clkbuf_station -net_name clknet_station \
        -location [list [expr {$pin_x / double($dbu)}] [expr {$pin_y / double($dbu)}]]
    }
    incr moved
    foreach iterm [$leaf getITerms] {
      if {[$iterm isInputSignal] && ![regexp $station_north [[$iterm getInst] getName]]} {
        incr moved_others
      }
    }
  }
  estimate_parasitics -placement
  set gain [expr {$input_arrival - [get_property [get_pins [$buffer getName]/[[$input_pin getMTerm] getName]] arrival_max_rise]}]
  puts [format "station clock: %s from %s through %d delay buffers, %.1f ps earlier, at most %.1f" \
    [$buffer getName] [$feed getName] $padding $gain $most]
}
puts [format "station clock: %d of %d leaf buffers of station 1 moved up the tree, %d other loads with them, register mean %.1f ps" \
  $moved [dict size $station_leaves] $moved_others $register_mean]

# SMALL CLOCKS

# A clock of a few registers can be left with no tree at all. Such a net gets
# one buffer, so that it is a built tree.
foreach clock [all_clocks] {
  foreach source [get_ports -quiet [get_property $clock sources]] {
    set net [[$block findBTerm [get_full_name $source]] getNet]
    set sinks [llength [$net getITerms]]
    if {$sinks > 0 && $sinks <= $small_clock_limit} {
      set driven 1
      foreach iterm [$net getITerms] {
        if {[is_buffer [[$iterm getInst] getMaster]]} {
          set driven 0
        }
      }
      if {$driven} {
        insert_buffer -net [$net getName] -buffer_cell $small_clock_buffer -buffer_name [$net getName]_root
        puts "small clock: [get_name $clock] buffered at its port"
      }
    }
  }
}

# PORT BUDGETS ON THE TREE

# The reference register of each port budget is chosen from the arrivals at
# hand, so the constraints are read after the parasitics, here and later.
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# REPAIR

# The functional constraints hold scan_en by case analysis, which hides its
# buffer tree from repair. The holds on inputs are lifted while the slew and
# load limits are repaired, and the constraints are read again after.
foreach port [all_inputs] {
  if {[sta::pin_case_logic_value [sta::get_port_pin $port]] ne "X"} {
    unset_case_analysis $port
  }
}
repair_design
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
if {[info exists ::env(PRE_REPAIR_TIMING_TCL)]} {
  source $::env(PRE_REPAIR_TIMING_TCL)
}
repair_timing -setup -setup_margin $tree_setup_margin

# DETAILED PLACEMENT

detailed_placement
optimize_mirroring
check_placement -verbose
puts "check_placement: no faults"

# REPORTS

estimate_parasitics -placement
report_clock_latency -digits 1
report_clock_skew -digits 1
source $flow_dir/report.tcl

# FIGURES

set slow_scene [lindex [get_scenes slow] 0]
set fast_scene [lindex [get_scenes fast] 0]
puts [format "figure 4_cts setup_ws_ps %.1f" [expr {1e12 * [sta::worst_slack_scene $slow_scene max]}]]
puts [format "figure 4_cts setup_tns_ps %.1f" [expr {1e12 * [sta::total_negative_slack_scene_cmd $slow_scene max]}]]
puts [format "figure 4_cts hold_ws_ps %.1f" [expr {1e12 * [sta::worst_slack_scene $fast_scene min]}]]
puts [format "figure 4_cts hold_tns_ps %.1f" [expr {1e12 * [sta::total_negative_slack_scene_cmd $fast_scene min]}]]
puts [format "figure 4_cts cells %d" $cell_count]
puts [format "figure 4_cts cell_area_um2 %.1f" $cell_area]

# OUTPUT

write_db  $results_dir/4_cts.odb
write_def $results_dir/4_cts.def
