set flow_dir flow
set ::clock_tree_built 1
source $flow_dir/config.tcl
set_thread_count $thread_count
source eco/eco_procs.tcl

# FAST CORNER ALONE
# Hold is repaired in a session that holds the fast libraries only, as
# sign-off times it, on extracted wires read back from the SPEF.

read_db $::env(INPUT_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
foreach lib $fast_libs {
  read_liberty $lib
}
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $dont_use_cells
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results_dir/eco_hold_before.spef
read_spef $results_dir/eco_hold_before.spef
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
puts [format "eco: hold before, %.1f ps at the fast corner" [expr {1e12 * [sta::worst_slack_cmd min]}]]
report_checks -path_delay min -format end -group_path_count 10

# REPAIR OF THE ECO'S CELLS

set new [eco_read_names $::env(ECO_CELLS)]
set missed [eco_paths_through $new min $eco_hold_margin]
puts "eco: $missed paths through the ECO's cells below $eco_hold_margin ps"
set start_pins [eco_net_pins $block]
set names_before [eco_inst_names $block]
if {$missed > 0} {
  set_routing_layers -signal $signal_layers -clock $clock_layers
  set_global_routing_layer_adjustment $signal_layers $layer_adjustment
  set station_run_nets [eco_station_run_nets $block]
  if {[info exists ::env(PRE_GLOBAL_ROUTE_TCL)]} {
    source $::env(PRE_GLOBAL_ROUTE_TCL)
  }
  global_route -start_incremental
  set kept [eco_keep_old $block $new]
  set hold_args [expr {[info exists ::env(HOLD_ARGS)] ? $::env(HOLD_ARGS) : ""}]
  repair_timing -hold -hold_margin $eco_hold_margin {*}$hold_args
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  eco_release_start $kept
  set new [eco_add_new $block $new $names_before]

  # ROUTING

  eco_legalize_and_open $block $new $start_pins
  global_route -end_incremental -congestion_iterations $congestion_iterations -allow_congestion
  detailed_route -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer [lindex [split $signal_layers -] 1] -verbose 1
  global_connect
}

write_db $results_dir/eco_hold.odb
write_def $results_dir/eco_hold.def
eco_write_names $results_dir/eco_cells_hold.txt [lmap name [dict keys $new] {$block findInst $name}]

# REPORT

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results_dir/eco_hold.spef
read_spef $results_dir/eco_hold.spef
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
puts [format "eco: hold after, %.1f ps at the fast corner" [expr {1e12 * [sta::worst_slack_cmd min]}]]
report_checks -path_delay min -format end -group_path_count 10
