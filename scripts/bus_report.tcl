source [file join [file dirname [info script]] .. flow config.tcl]

# DESIGN AT THE SLOW CORNER

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty $lib
}
read_def [expr {[info exists ::env(INPUT_DEF)] ? $::env(INPUT_DEF) : "build/pnr/6_final.def"}]
read_spef [expr {[info exists ::env(INPUT_SPEF)] ? $::env(INPUT_SPEF) : "build/pnr/6_final.spef"}]
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

# SEGMENTS
# Each bus of the plan, split at its register stations: name, start points, end points.
proc cells {pattern} {
  get_cells -quiet -hierarchical $pattern
}
proc pins {pattern} {
  get_pins -quiet -hierarchical $pattern
}

set segments [list \
  "feedthrough north pins to station 1"   [get_ports ft_in_*]                  [cells u_feedthrough.station1_*] \
  "feedthrough station 1 to station 2"    [cells u_feedthrough.station1_*]     [cells u_feedthrough.station2_*] \
  "feedthrough station 2 to south pins"   [cells u_feedthrough.station2_*]     [get_ports ft_out_*] \
  "L2 macro address and enables"          [cells u_l2_tlb.way*.addr*]          [pins u_l2_tlb.way*.u_*.u_macro/addr_in*] \
  "L2 macro read data to capture"         [cells u_l2_tlb.way*.u_*.u_macro]    [cells u_l2_tlb.way*_q*] \
  "L2 capture to result"                  [cells u_l2_tlb.way*_q*]             [cells u_l2_tlb.result_*] \
  "walker requests out"                   [all_registers]                      [get_ports ptw_req_*] \
  "walker responses in"                   [get_ports ptw_resp_*]               [all_registers] \
  "data-cache return in"                  [get_ports dc_ret_*]                 [all_registers] \
  "data-cache responses in"               [get_ports dc_resp_*]                [all_registers] \
]

puts [format "%-40s %10s %10s" segment "setup (ps)" "paths"]
set failures 0
foreach {name from to} $segments {
  if {[llength $from] == 0 || [llength $to] == 0} {
    puts [format "%-40s %10s" $name "no objects"]
    incr failures
    continue
  }
  set paths [find_timing_paths -from $from -to $to -path_delay max -group_path_count 1]
  if {[llength $paths] == 0} {
    puts [format "%-40s %10s" $name "no path"]
    incr failures
    continue
  }
  set slack [expr {1e12 * [[lindex $paths 0] slack]}]
  puts [format "%-40s %10.1f %10d" $name $slack [llength $paths]]
  if {$slack < 0} {
    incr failures
  }
}
puts "bus_report: $failures segments failed"
exit [expr {$failures > 0}]
