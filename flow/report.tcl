proc cells_matching {cells pattern} {
  set matched {}
  foreach cell $cells {
    if {[regexp $pattern [string map {\\ {}} [get_full_name $cell]]]} {
      lappend matched $cell
    }
  }
  return $matched
}

# SLACK AT THE SLOW CORNER

report_worst_slack -max -digits 1
report_wns -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

# WORST PATH BY UNIT

set registers [all_registers -cells]
foreach {unit pattern} $report_units {
  set unit_registers [cells_matching $registers $pattern]
  puts "unit $unit: [llength $unit_registers] registers"
  if {[llength $unit_registers] > 0} {
    report_checks -path_delay max -to $unit_registers -format end
  }
}
puts "unit outputs"
report_checks -path_delay max -to [all_outputs] -format end

# LOOKUP CYCLE PER PORT

set l1_registers [cells_matching $registers $l1_pattern]
for {set port 0} {$port < 3} {incr port} {
  set port_registers [cells_matching $registers [format $lookup_port_pattern $port]]
  puts "lookup cycle of port $port, from its request registers and the L1 entries"
  if {[llength $port_registers] == 0} {
    puts "  no registers match"
    continue
  }
  report_checks -path_delay max -from [concat $port_registers $l1_registers] -to $port_registers \
    -fields {fanout cap slew} -digits 1
}

# L2 CONVERGENCE

set capture_registers {}
foreach cell [cells_matching $registers $l2_capture_pattern] {
  if {[get_property $cell ref_name] ni [list $sram_l2_master $sram_wc_master]} {
    lappend capture_registers $cell
  }
}
puts "L2 convergence from [llength $capture_registers] way capture registers"
if {[llength $capture_registers] > 0} {
  report_checks -path_delay max -from $capture_registers -fields {fanout cap slew} -digits 1
}

# CRITICAL PATH

report_checks -path_delay max -group_path_count 1 -fields {fanout cap slew} -digits 1

# CELLS

set cell_count 0
set slvt_count 0
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  incr cell_count
  if {[string match *_SL [$master getName]]} {
    incr slvt_count
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
puts [format "cells %d, SLVT %.1f%%, cell area %.1f um2, utilization %.1f%% with macros (taps excluded)" \
  $cell_count [expr {100.0 * $slvt_count / $cell_count}] $cell_area \
  [expr {100 * ($cell_area + $macro_area) / $core_area}]]
