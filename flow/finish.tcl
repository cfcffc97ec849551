set flow_dir [file dirname [info script]]
set ::clock_tree_built 1
source $flow_dir/setup.tcl

# CORNERS

foreach lib [lrange $fast_libs 0 end-2] {
  read_liberty $lib
}
define_scene slow -liberty $slow_libs
define_scene fast -liberty $fast_libs

# FILL

# Decap cells are left out, since their metal can break spacing to the wires
# that are already routed.
filler_placement $fill_cells
global_connect
check_placement -verbose
puts "check_placement: no faults"

# CHECKS

puts "check_antennas: [check_antennas] violations"
drt::check_drc -output_file $results_dir/6_final_drc.rpt
set handle [open $results_dir/6_final_drc.rpt]
set markers [regexp -all -line {^violation type} [read $handle]]
close $handle
puts "check_drc: $markers markers"
foreach net {VDD VSS} {
  check_power_grid -net $net
  puts "check_power_grid: $net connected"
}

# SCAN ENABLE TREE

set queue   [list [[$block findBTerm scan_en] getNet]]
set stages  0
set loads   0
set widest  0
while {[llength $queue] > 0} {
  set queue [lassign $queue net]
  set fanout 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    incr fanout
    set inst [$iterm getInst]
    set inputs 0
    set output NULL
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal]} {
        incr inputs
      } elseif {[$pin isOutputSignal]} {
        set output [$pin getNet]
      }
    }
    if {$inputs == 1 && $output ne "NULL" && ![[$inst getMaster] isSequential]} {
      incr stages
      lappend queue $output
    } else {
      incr loads
    }
  }
  set widest [expr {max($widest, $fanout)}]
}
puts "check_scan_enable: $stages buffers and inverters, $loads loads, largest fanout $widest"

# OUTPUT

# Written before extraction, which drops the router's patches.
write_db      $results_dir/6_final.odb
write_def     $results_dir/6_final.def
write_verilog -remove_cells $physical_cells $results_dir/6_final.v

# REPORTS

set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results_dir/6_final.spef
read_spef $results_dir/6_final.spef
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $flow_dir/report.tcl

# FIGURES

set slow_scene [lindex [get_scenes slow] 0]
set fast_scene [lindex [get_scenes fast] 0]
puts [format "figure 6_final setup_ws_ps %.1f" [expr {1e12 * [sta::worst_slack_scene $slow_scene max]}]]
puts [format "figure 6_final setup_tns_ps %.1f" [expr {1e12 * [sta::total_negative_slack_scene_cmd $slow_scene max]}]]
puts [format "figure 6_final hold_ws_ps %.1f" [expr {1e12 * [sta::worst_slack_scene $fast_scene min]}]]
puts [format "figure 6_final hold_tns_ps %.1f" [expr {1e12 * [sta::total_negative_slack_scene_cmd $fast_scene min]}]]
foreach port [all_inputs] {
  if {[sta::pin_case_logic_value [sta::get_port_pin $port]] ne "X"} {
    unset_case_analysis $port
  }
}
puts [format "figure 6_final limit_violations %d" [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]]
puts [format "figure 6_final drc %d" $markers]
set fill_count 0
set fill_area  0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    incr fill_count
    set fill_area [expr {$fill_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  }
}
puts [format "figure 6_final cells %d" [expr {$cell_count - $fill_count}]]
puts [format "figure 6_final cell_area_um2 %.1f" [expr {$cell_area - $fill_area}]]
puts [format "figure 6_final fill_cells %d" $fill_count]
