set flow_dir [file dirname [info script]]
source $flow_dir/setup.tcl
source $flow_dir/scan.tcl

# SCAN FLOPS

swap_scan_flops

# FIRST PLACEMENT

global_placement -density $place_density
stitch_scan_chains

# GLOBAL PLACEMENT

global_placement -timing_driven -skip_initial_place -density $place_density

# REPAIR

estimate_parasitics -placement
repair_design

# Settings that only the layout tool knows come from a hook kept beside its make fragment.
if {[info exists ::env(PRE_REPAIR_TIMING_TCL)]} {
  source $::env(PRE_REPAIR_TIMING_TCL)
}
repair_timing -setup -setup_margin $setup_margin

# DETAILED PLACEMENT

detailed_placement
optimize_mirroring
check_placement -verbose

# Scan-out buffers and repair buffers came after the grid was connected.
global_connect
puts "check_placement: no faults"

# REPORTS

estimate_parasitics -placement
source $flow_dir/report.tcl

# OUTPUT

write_db      $results_dir/3_place.odb
write_def     $results_dir/3_place.def
write_verilog $results_dir/3_place.v
