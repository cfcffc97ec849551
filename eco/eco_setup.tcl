set flow_dir flow
set ::clock_tree_built 1
source $flow_dir/setup.tcl
source eco/eco_procs.tcl

# SLOW CORNER ALONE
# Setup is repaired in a session that holds the slow libraries only, as
# sign-off times it, on extracted wires read back from the SPEF.

set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results_dir/eco_setup_before.spef
read_spef $results_dir/eco_setup_before.spef
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
puts [format "eco: setup before, %.1f ps at the slow corner" [expr {1e12 * [sta::worst_slack_cmd max]}]]
report_checks -path_delay max -format end -group_path_count 10

# REPAIR OF THE ECO'S CELLS
# Only where a path through the ECO's cells misses the margin. Rerouting
# also reroutes nets around the change, such as the feedthrough's run.

set new [eco_read_names $::env(ECO_CELLS)]
set missed [eco_paths_through $new max $vt_setup_margin]
puts "eco: $missed paths through the ECO's cells below $vt_setup_margin ps"
set start_pins [eco_net_pins $block]
set names_before [eco_inst_names $block]
if {$missed > 0} {
  set_routing_layers -signal $signal_layers -clock $clock_layers
  set_global_routing_layer_adjustment $signal_layers $layer_adjustment
  set station_run_nets [station_run_nets]
  if {[info exists ::env(PRE_GLOBAL_ROUTE_TCL)]} {
    source $::env(PRE_GLOBAL_ROUTE_TCL)
  }
  global_route -start_incremental
  set kept [eco_keep_old $block $new]
  repair_design
  if {[info exists ::env(PRE_REPAIR_TIMING_TCL)]} {
    source $::env(PRE_REPAIR_TIMING_TCL)
  }
  repair_timing -setup -setup_margin $vt_setup_margin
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

# THRESHOLD GIVE-BACK
# Paths through the ECO's cells, or through nets that they drive or load,
# get their start cells' threshold back, on the extracted wires of the routed
# result; no other path is changed. The swaps change no wire, so
# they come after routing.

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results_dir/eco_setup_routed.spef
read_spef $results_dir/eco_setup_routed.spef
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
puts [format "eco: setup routed, %.1f ps at the slow corner" [expr {1e12 * [sta::worst_slack_cmd max]}]]
set moves [eco_give_back $block $vt_setup_margin 200 $new]
set handle [open $results_dir/eco_give_back.txt w]
foreach move $moves {
  puts $handle [join $move " "]
}
close $handle
puts [format "eco: %d cells one threshold faster, setup %.1f ps" [llength $moves] [expr {1e12 * [sta::worst_slack_cmd max]}]]
report_checks -path_delay max -format end -group_path_count 10

write_db $results_dir/eco_setup.odb
eco_write_names $results_dir/eco_cells_setup.txt [lmap name [dict keys $new] {$block findInst $name}]
