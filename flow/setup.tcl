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

# Nets from the north fence to station 2, which placement kept from repair
proc station_run_nets {} {
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp $::station_south [$inst getName]]} {
      set net [[$inst findITerm D] getNet]
      if {[$net isDoNotTouch]} {
        lappend nets [$net getName]
      }
    }
  }
  return $nets
}

# PORT HOLD MARGIN

# Hold repair takes the ports' minimum delays lower by this margin, so that
# port paths keep what flat timing at the chip may take from them. The delays
# are read back from the constraints as the timer holds them, and the
# constraints are read again after repair.
proc tighten_port_holds {margin} {
  set file $::results_dir/port_holds.sdc
  write_sdc $file
  set handle [open $file]
  set count 0
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^set_(input|output)_delay (\S+) (.* -min .*)$} $line -> kind value rest]} {
      eval [list set_${kind}_delay [expr {$value - $margin}]] $rest
      incr count
    }
  }
  close $handle
  return $count
}

# PORT SETUP MARGIN

# The threshold swaps take the ports' maximum delays higher by this margin,
# in the same way, until the constraints are read again.
proc tighten_port_setups {margin} {
  set file $::results_dir/port_setups.sdc
  write_sdc $file
  set handle [open $file]
  set count 0
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^set_(input|output)_delay (\S+) (.* -max .*)$} $line -> kind value rest]} {
      eval [list set_${kind}_delay [expr {$value + $margin}]] $rest
      incr count
    }
  }
  close $handle
  return $count
}
