set flow_dir [file dirname [info script]]
set ::clock_tree_built 1
source $flow_dir/setup.tcl

# The session holds the slow libraries alone, so that every cell takes its
# delay and leakage from them, as sign-off times the corner.

# SETUP

set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
set stage [file rootname [file tail $::env(INPUT_DB)]]
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results_dir/${stage}_slow.spef
read_spef $results_dir/${stage}_slow.spef
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
puts [format "figure %s setup_slow_ps %.1f" $stage [expr {1e12 * [sta::worst_slack_cmd max]}]]
puts [format "figure %s setup_tns_slow_ps %.1f" $stage [expr {1e12 * [sta::total_negative_slack_cmd max]}]]

# LEAKAGE

# Leakage needs no activity.
set report $results_dir/${stage}_power_slow.rpt
report_power -digits 4 > $report
set handle [open $report]
set text [read $handle]
close $handle
puts $text

set leakage [dict create]
foreach group {Sequential Combinational Clock Macro Total} {
  if {![regexp -line "^$group\\s+\\S+\\s+\\S+\\s+(\\S+)" $text -> watts] || ![string is double -strict $watts]} {
    error "no $group leakage in $report"
  }
  dict set leakage $group $watts
}
set cells [expr {[dict get $leakage Sequential] + [dict get $leakage Combinational] + [dict get $leakage Clock]}]
puts [format "figure %s leakage_slow_uw %.1f" $stage [expr {1e6 * [dict get $leakage Total]}]]
puts [format "figure %s cell_leakage_slow_uw %.1f" $stage [expr {1e6 * $cells}]]
puts [format "figure %s macro_leakage_slow_uw %.1f" $stage [expr {1e6 * [dict get $leakage Macro]}]]
