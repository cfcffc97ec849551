set flow_dir [file dirname [info script]]
set ::clock_tree_built 1
source $flow_dir/setup.tcl

# CORNERS

foreach lib [lrange $fast_libs 0 end-2] {
  read_liberty $lib
}
define_scene slow -liberty $slow_libs
define_scene fast -liberty $fast_libs
set slow_scene [lindex [get_scenes slow] 0]
set fast_scene [lindex [get_scenes fast] 0]

# PARASITICS

set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results_dir/7_eco_before.spef
read_spef $results_dir/7_eco_before.spef
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# VIOLATIONS

set setup_slack [expr {1e12 * [sta::worst_slack_scene $slow_scene max]}]
set hold_slack  [expr {1e12 * [sta::worst_slack_scene $fast_scene min]}]
tighten_port_holds $port_hold_margin
set port_hold_slack [expr {1e12 * [sta::worst_slack_scene $fast_scene min] + $port_hold_margin}]
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Slew and load limits are counted and repaired with the case analysis holds
# lifted, so that the scan_en tree is judged as well. The constraints are
# read again before timing repair.
foreach port [all_inputs] {
  if {[sta::pin_case_logic_value [sta::get_port_pin $port]] ne "X"} {
    unset_case_analysis $port
  }
}
set limit_count [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts [format "eco: before, setup %.1f ps, hold %.1f ps, %d slew and load violations" \
  $setup_slack $hold_slack $limit_count]

# PORTS WITHOUT A BUFFER

# Logic that repair rebuilt can land on a port's net beside its buffer, so
# that the port meets logic directly. Such a port gets a buffer of its own.
proc unbuffered_ports {block} {
  set names {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set side [expr {[$bterm getIoType] eq "INPUT" ? "isInputSignal" : "isOutputSignal"}]
    foreach iterm [$net getITerms] {
      if {[$iterm $side] && ![regexp {^(BUF|INV|TIE)} [[[$iterm getInst] getMaster] getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}
set unbuffered [unbuffered_ports $block]
puts "eco: [llength $unbuffered] ports meet logic with no buffer: $unbuffered"

# Port paths are judged with their own margin on top.
set repair [expr {$setup_slack < $eco_setup_margin || $hold_slack < $eco_hold_margin
                  || $port_hold_slack < $eco_hold_margin + $port_hold_margin || $limit_count > 0
                  || [llength $unbuffered] > 0}]
if {!$repair} {
  puts "eco: nothing to repair"
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
}

# Pins of each net with the place of their cells, to find the nets that an
# edit touched.
proc net_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set entries {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend entries "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
    }
    dict set pins [$net getName] [lsort $entries]
  }
  return $pins
}

if {$repair} {
  set before [net_pins $block]
  set kept {}
  foreach inst [$block getInsts] {
    dict set kept [$inst getName] [[$inst getMaster] getName]
  }

  # EDITS

  set station_run_nets [station_run_nets]
  if {[info exists ::env(PRE_GLOBAL_ROUTE_TCL)]} {
    source $::env(PRE_GLOBAL_ROUTE_TCL)
  }
  global_route -start_incremental
  foreach name $unbuffered {
    set bterm [$block findBTerm $name]
    set box [$bterm getBBox]
    insert_buffer -net [[$bterm getNet] getName] -buffer_cell $port_buffer_cell \
      -buffer_name port_buffer -net_name port_net \
      -location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    foreach iterm [[$bterm getNet] getITerms] {
      [$iterm getInst] setDoNotTouch 1
    }
  }
  repair_design
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  if {[info exists ::env(PRE_REPAIR_TIMING_TCL)]} {
    source $::env(PRE_REPAIR_TIMING_TCL)
  }
  repair_timing -setup -setup_margin $eco_setup_margin
  set hold_args [expr {[info exists ::env(HOLD_ARGS)] ? $::env(HOLD_ARGS) : ""}]
  puts "port holds: [tighten_port_holds $port_hold_margin] port delays $port_hold_margin ps lower for hold repair"
  repair_timing -hold -hold_margin $eco_hold_margin {*}$hold_args
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]

  # Cells that the edits left alone are locked, so that legalizing moves only
  # the new and resized ones.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $kept $name] && [dict get $kept $name] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # TOUCHED NETS

  set after [net_pins $block]
  set touched 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial] || ([dict exists $before $name] && [dict get $before $name] eq [dict get $after $name])} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr touched
  }
  set added 0
  set resized 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $kept $name]} {
      incr added
    } elseif {[dict get $kept $name] ne [[$inst getMaster] getName]} {
      incr resized
    }
  }
  set removed [expr {[dict size $kept] + $added - [llength [$block getInsts]]}]
  puts "eco: $touched nets touched, $added cells added, $resized resized, $removed removed"
  global_route -end_incremental -congestion_iterations $congestion_iterations

  # DETAILED ROUTE

  detailed_route -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer [lindex [split $signal_layers -] 1] -verbose 1
}

# CHECKS

drt::check_drc -output_file $results_dir/7_eco_drc.rpt
set handle [open $results_dir/7_eco_drc.rpt]
set violations [regexp -all -line {^violation type} [read $handle]]
close $handle

# OUTPUT

write_db  $results_dir/7_eco.odb
write_def $results_dir/7_eco.def

# REPORTS

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results_dir/7_eco.spef
read_spef $results_dir/7_eco.spef
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $flow_dir/report.tcl

# FIGURES

puts [format "figure 7_eco setup_ws_ps %.1f" [expr {1e12 * [sta::worst_slack_scene $slow_scene max]}]]
puts [format "figure 7_eco setup_tns_ps %.1f" [expr {1e12 * [sta::total_negative_slack_scene_cmd $slow_scene max]}]]
puts [format "figure 7_eco hold_ws_ps %.1f" [expr {1e12 * [sta::worst_slack_scene $fast_scene min]}]]
puts [format "figure 7_eco hold_tns_ps %.1f" [expr {1e12 * [sta::total_negative_slack_scene_cmd $fast_scene min]}]]
foreach port [all_inputs] {
  if {[sta::pin_case_logic_value [sta::get_port_pin $port]] ne "X"} {
    unset_case_analysis $port
  }
}
puts [format "figure 7_eco limit_violations %d" [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]]
puts [format "figure 7_eco drc %d" $violations]
puts [format "figure 7_eco cells %d" $cell_count]
puts [format "figure 7_eco cell_area_um2 %.1f" $cell_area]
