source [file join [file dirname [info script]] config.tcl]

set_thread_count $thread_count

# LIBRARIES AND DESIGN

if {[info exists ::env(INPUT_DB)]} {
  read_db $::env(INPUT_DB)
} else {
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
}

foreach lib $slow_libs {
  read_liberty $lib
}

if {![info exists ::env(INPUT_DB)]} {
  read_verilog $::env(NETLIST)
  link_design $design_name
}

# TIMING

read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl

# The platform's clock wire estimate (51 ohm/um) is far above M5, where the tree will run.
set_wire_rc -clock -layer M5

set_dont_use $dont_use_cells

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
