set flow_dir [file dirname [info script]]
set ::clock_tree_built 1
source $flow_dir/config.tcl
set_thread_count $thread_count

# FAST CORNER ALONE

# Hold is timed in a session of its own on the fast libraries, as sign-off
# times it. The routed database before threshold recovery is read with the
# parasitics that the slow session extracted, and its moves are made here.
read_db $::env(INPUT_DB)
set block [ord::get_db_block]
foreach lib $fast_libs {
  read_liberty $lib
}
source $platform_dir/setRC.tcl
read_spef $results_dir/8_vt_before.spef
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $flow_dir/swap.tcl

# Hold slack of every endpoint of a port path
proc port_hold {} {
  set slacks [dict create]
  foreach ends [list [find_timing_paths -from [all_inputs -no_clocks] -path_delay min \
                        -group_path_count 100000 -endpoint_path_count 1] \
                     [find_timing_paths -to [all_outputs] -path_delay min \
                        -group_path_count 100000 -endpoint_path_count 1]] {
    foreach end $ends {
      dict set slacks [get_full_name [get_property $end endpoint]] [get_property $end slack]
    }
  }
  return $slacks
}

proc lowered_ports {before after} {
  set lowered {}
  dict for {endpoint slack} $before {
    if {[dict exists $after $endpoint] && [dict get $after $endpoint] < $slack - 0.01} {
      lappend lowered $endpoint
    }
  }
  return $lowered
}

set hold_before [worst_slack min]
set port_before [port_hold]
puts [format "vt: before, hold %.1f ps, port path hold %.1f ps at %d endpoints" \
  $hold_before [tcl::mathfunc::min {*}[dict values $port_before]] [dict size $port_before]]

# MOVES

set handle [open $results_dir/8_vt_moves.txt]
set count 0
while {[gets $handle line] >= 0} {
  lassign [split $line] name from to
  move_to $name $to
  incr count
}
close $handle
set hold_target [expr {min($hold_before, $eco_hold_margin)}]
set port_after [port_hold]
puts [format "vt: %d moves made, hold %.1f ps, port path hold %.1f ps" \
  $count [worst_slack min] [tcl::mathfunc::min {*}[dict values $port_after]]]

# PORT PATH HOLD

# A port path whose hold fell, through a load that moved up beside it, gets
# the cells on its path and the loads of its nets back down. So does every
# path below the hold margin.
foreach endpoint [lowered_ports $port_before $port_after] {
  puts [format "vt: port path hold at %s fell from %.2f to %.2f ps" $endpoint \
    [dict get $port_before $endpoint] [dict get $port_after $endpoint]]
}
set reverted 0
while {1} {
  set ends [find_timing_paths -path_delay min -slack_max [expr {$hold_target - 0.01}] \
    -group_path_count 100000 -endpoint_path_count 1]
  foreach endpoint [lowered_ports $port_before $port_after] {
    set target [get_pins -quiet $endpoint]
    if {$target eq ""} {
      set target [get_ports $endpoint]
    }
    lappend ends {*}[find_timing_paths -to $target -path_delay min -endpoint_path_count 1]
  }
  if {[llength $ends] == 0} {
    break
  }
  set undone 0
  foreach end $ends {
    foreach name [path_cells $end] {
      if {[dict exists $earlier $name]} {
        move_down $name
        incr undone
      }
    }
  }
  if {$undone == 0} {
    break
  }
  incr reverted $undone
  set port_after [port_hold]
}
set lowered [lowered_ports $port_before $port_after]
puts [format "vt: hold %.1f ps, port path hold %.1f ps, %d of %d endpoints lower than before, %d moves taken back" \
  [worst_slack min] [tcl::mathfunc::min {*}[dict values $port_after]] [llength $lowered] [dict size $port_after] $reverted]

# OUTPUT

write_db  $results_dir/8_vt.odb
write_def $results_dir/8_vt.def

# FIGURES

puts [format "figure 8_vt hold_fast_ps %.1f" [worst_slack min]]
puts [format "figure 8_vt port_hold_fast_ps %.1f" [tcl::mathfunc::min {*}[dict values $port_after]]]
puts [format "figure 8_vt port_hold_lowered %d" [llength $lowered]]
puts [format "figure 8_vt moves %d" [dict size $earlier]]
