lassign $argv out_dir l1_entries threads
set rtl_files [lrange $argv 3 end]
set top axbridge_tlb
set platform $env(FLOW_HOME)/platforms/asap7

# LIBRARIES
# Slow corner. The cells come first because the first library sets the units (ps, fF).
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $platform/lib/NLDM/fakeram7_128x64.lib

# The layout swaps every flop for its scan twin, so flops without one (DFFHQx4, DFFLQx4, the set/reset
# flop) and latches are barred. Scan flops come from the layout, and clock gates from the RTL and from
# the enables below, in the smallest gate.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx*}

# Wires by the technology's layers and the kit's layer values
foreach lef {asap7_tech_1x_201209 asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_R_1x_220121a
             asap7sc7p5t_28_SL_1x_220121a fakeram_256x64 fakeram7_128x64} {
  read_lef $platform/lef/$lef.lef
}
flow_source $platform/setRC.tcl

# SETTINGS
# Registers keep their names and values, so that the sign-off RTL check can pair them before the outline
# is frozen. Each tied output gets its own tie cell, which scan stitching replaces on scan_out.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_tie_cells -per_port
set_thread_count $threads

# Registers that share an enable of eight bits or more get a clock gate in place of their hold
# multiplexers (the clock-gating plan of the specification). The layout joins each gate's test enable
# to scan_en.
set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits 8

# DESIGN
read_rtl -top $top -parameter L1_ENTRIES=$l1_entries $rtl_files
read_sdc -read_dir /opt/signoff constraints/func.sdc

# The port budgets count from the registers' mean clock arrival, but on a real clock without latency the
# estimate moves inputs later and outputs earlier by its whole tree. A token latency on both clocks puts
# the ports at the registers' edge and keeps the estimate of the tree behind the clock gates.
set_clock_latency 1 [get_clocks {clk pclk}]

# SYNTHESIS
synthesize -stages $out_dir/stages

# REPORTS
report_results > $out_dir/$top.results.rpt
report_cell_usage -flat > $out_dir/$top.cells.rpt
report_estimate -path_count 4 > $out_dir/$top.estimate.rpt
report_checks -group_path_count 400 -format end > $out_dir/$top.endpoints.rpt
report_checks -path_count 20 > $out_dir/$top.paths.rpt
report_self_check > $out_dir/$top.self_check.rpt

# Worst register endpoint of each unit, by its instance name (port[1].u_lookup_port, u_l1_dtlb)
set worst [dict create]
foreach pin [all_registers -data_pins] {
  if {![regexp {^(.*?u_[^.]+)\.} [get_full_name $pin] -> unit]} {
    set unit top
  }
  set slack [get_property $pin slack_max]
  if {![dict exists $worst $unit] || $slack < [lindex [dict get $worst $unit] 0]} {
    dict set worst $unit [list $slack $pin]
  }
}
set units [open $out_dir/$top.units.rpt w]
foreach unit [lsort [dict keys $worst]] {
  lassign [dict get $worst $unit] slack pin
  puts $units [format "%-34s %10.1f  %s" $unit $slack [get_full_name $pin]]
}
close $units
foreach unit [lsort [dict keys $worst]] {
  report_checks -to [lindex [dict get $worst $unit] 1] >> $out_dir/$top.units.rpt
}

# Cell summary, with buffers and ties apart as in the sign-off size check
set macros [llength [get_cells -filter {is_macro == 1} *]]
set cells [expr {[llength [get_cells *]] - $macros}]
set buffers [llength [get_cells -filter {is_buffer == 1} *]]
set ties [llength [get_cells -filter {ref_name =~ TIE*} *]]
set flops [llength [get_cells -filter {ref_name =~ DFF*} *]]
set gates [llength [get_cells -filter {ref_name =~ ICG*} *]]
set slvt [llength [get_cells -filter {ref_name =~ *_ASAP7_75t_SL} *]]
set summary [open $out_dir/$top.summary.rpt w]
puts $summary [format "%-22s %8d" "L1_ENTRIES" $l1_entries]
puts $summary [format "%-22s %8d" "cells" $cells]
puts $summary [format "%-22s %8d" "logic cells" [expr {$cells - $buffers - $ties}]]
puts $summary [format "%-22s %8d" "buffers" $buffers]
puts $summary [format "%-22s %8d" "ties" $ties]
puts $summary [format "%-22s %8d" "flops" $flops]
puts $summary [format "%-22s %8d" "clock gates" $gates]
puts $summary [format "%-22s %8d" "macros" $macros]
puts $summary [format "%-22s %8.1f%%" "SLVT share" [expr {$cells ? 100.0 * $slvt / $cells : 0}]]
set slack [worst_slack]
puts $summary [format "%-22s %8s" "unbuffered slack (ps)" [expr {$slack > 1e29 ? "none" : [format %.1f $slack]}]]
close $summary

write_netlist $out_dir/$top.v
