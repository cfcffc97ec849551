set flow_dir [file dirname [info script]]
set ::clock_tree_built 1
source $flow_dir/setup.tcl

# CORNERS

foreach lib [lrange $fast_libs 0 end-2] {
  read_liberty $lib
}
define_scene slow -liberty $slow_libs
define_scene fast -liberty $fast_libs

# ROUTING LAYERS

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment

# STATION TO STATION RUN

# The run keeps to the bus layer. The per-net layer setting is the router's
# own, so it comes from a hook.
set station_run_nets [station_run_nets]
if {[llength $station_run_nets] == 0} {
  error "station run: no net from the north fence to station 2 is kept from repair"
}
if {[info exists ::env(PRE_GLOBAL_ROUTE_TCL)]} {
  source $::env(PRE_GLOBAL_ROUTE_TCL)
}

# GLOBAL ROUTE

global_route -congestion_iterations $congestion_iterations -verbose \
  -congestion_report_file $results_dir/5_route_congestion.rpt
estimate_parasitics -global_routing
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# REPAIR ON GLOBAL ROUTES

global_route -start_incremental
repair_design
if {[info exists ::env(PRE_REPAIR_TIMING_TCL)]} {
  source $::env(PRE_REPAIR_TIMING_TCL)
}
repair_timing -setup -setup_margin $tree_setup_margin
set hold_args [expr {[info exists ::env(HOLD_ARGS)] ? $::env(HOLD_ARGS) : ""}]
puts "port holds: [tighten_port_holds $port_hold_margin] port delays $port_hold_margin ps lower for hold repair"
repair_timing -hold -hold_margin $hold_margin {*}$hold_args
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_iterations $congestion_iterations

# SECOND REPAIR ROUND
# Hold buffers and the rerouted nets can take setup slack back, so setup is
# repaired once more on the new global routes.
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -setup_margin $tree_setup_margin
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_iterations $congestion_iterations

estimate_parasitics -global_routing
set slow_scene [lindex [get_scenes slow] 0]
set fast_scene [lindex [get_scenes fast] 0]
set setup_slack [expr {1e12 * [sta::worst_slack_scene $slow_scene max]}]
puts [format "figure 5_grt setup_ws_ps %.1f" $setup_slack]
puts [format "figure 5_grt setup_tns_ps %.1f" [expr {1e12 * [sta::total_negative_slack_scene_cmd $slow_scene max]}]]
puts [format "figure 5_grt hold_ws_ps %.1f" [expr {1e12 * [sta::worst_slack_scene $fast_scene min]}]]
puts [format "figure 5_grt hold_tns_ps %.1f" [expr {1e12 * [sta::total_negative_slack_scene_cmd $fast_scene min]}]]

# Overflow counts the tracks used beyond the capacity less the layer
# adjustment, which is kept for detailed routing.
set overflow 0
if {[file exists $results_dir/5_route_congestion.rpt]} {
  set handle [open $results_dir/5_route_congestion.rpt]
  foreach {match tracks} [regexp -all -inline {congestion:(\d+)} [read $handle]] {
    incr overflow $tracks
  }
  close $handle
}
puts "figure 5_grt overflow $overflow"

report_checks -path_delay max -group_path_count 3 -digits 1 -fields {fanout cap}

# Timing far from met at this point would only grow worse in detailed
# routing, so the stage stops here.
if {$setup_slack < -$route_setup_limit} {
  error [format "setup slack %.1f ps at global route, more than %.1f ps short" $setup_slack $route_setup_limit]
}

# ANTENNAS

# The platform's technology LEF has no antenna rules, so this check is a formality.
check_antennas

# DETAILED ROUTE

detailed_route -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1] \
  -output_drc $results_dir/5_route_drc.rpt -verbose 1
set violations [drt::detailed_route_num_drvs]

# OUTPUT

# Written before extraction, which drops the router's patches.
write_db  $results_dir/5_route.odb
write_def $results_dir/5_route.def

# REPORTS

set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results_dir/5_route.spef
read_spef $results_dir/5_route.spef
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $flow_dir/report.tcl

# FIGURES

puts [format "figure 5_route setup_ws_ps %.1f" [expr {1e12 * [sta::worst_slack_scene $slow_scene max]}]]
puts [format "figure 5_route setup_tns_ps %.1f" [expr {1e12 * [sta::total_negative_slack_scene_cmd $slow_scene max]}]]
puts [format "figure 5_route hold_ws_ps %.1f" [expr {1e12 * [sta::worst_slack_scene $fast_scene min]}]]
puts [format "figure 5_route hold_tns_ps %.1f" [expr {1e12 * [sta::total_negative_slack_scene_cmd $fast_scene min]}]]
puts [format "figure 5_route drc %d" $violations]
puts [format "figure 5_route cells %d" $cell_count]
puts [format "figure 5_route cell_area_um2 %.1f" $cell_area]
