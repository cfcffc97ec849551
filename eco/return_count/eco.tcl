set flow_dir flow
set ::clock_tree_built 1
source $flow_dir/setup.tcl
source eco/eco_procs.tcl

# CORNERS

foreach lib [lrange $fast_libs 0 end-2] {
  read_liberty $lib
}
define_scene slow -liberty $slow_libs
define_scene fast -liberty $fast_libs
set slow_scene [lindex [get_scenes slow] 0]
set fast_scene [lindex [get_scenes fast] 0]

# START

source $::env(ECO_PATCH)

# The clock leaves' latencies come from the start layout's extracted wires.
# Timing reads the parasitics back from the SPEF, as in the release's stages.
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results_dir/eco_start.spef
read_spef $results_dir/eco_start.spef
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set leaves [eco_leaf_latencies $block clk [get_property [get_clocks clk] period]]

set start [eco_snapshot $block]
set start_pins [eco_net_pins $block]
remove_fillers

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
set station_run_nets [station_run_nets]
if {[info exists ::env(PRE_GLOBAL_ROUTE_TCL)]} {
  source $::env(PRE_GLOBAL_ROUTE_TCL)
}
global_route -start_incremental

# NEW CELLS
# Cone cells keep the patched netlist's masters. New registers take their
# scan twins, as the flow's scan swap gives every functional register.

set nets [dict create]
foreach entry $eco_new_registers {
  lassign $entry name master pins
  set inst [eco_create_inst $block $name [dict get $scan_map $master]]
  dict for {pin net} $pins {
    if {$pin ne "CLK" && ![dict exists $nets $net]} {
      dict set nets $net ""
    }
  }
}
foreach entry $eco_cells {
  lassign $entry name master pins
  eco_create_inst $block $name $master
}

# CONNECTIONS
# Nets inside the cones are new. A cone input is the release net of the same
# register or macro pin; an input port is taken after its port buffer.

proc eco_db_net {block net} {
  global eco_boundary eco_net_map
  if {[dict exists $eco_net_map $net]} {
    return [dict get $eco_net_map $net]
  }
  if {[dict exists $eco_boundary $net]} {
    lassign [dict get $eco_boundary $net] kind name pin
    switch $kind {
      port {
        set db_net [[$block findBTerm $name] getNet]
        set loads [$db_net getITerms]
        if {[llength $loads] == 1 && [regexp {^BUF} [[[lindex $loads 0] getInst] getMaster] getName]]} {
          set db_net [[[lindex $loads 0] getInst] findITerm Y]
          set db_net [$db_net getNet]
        }
      }
      cell - new {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
          error "eco: cone input $net comes from $name, which the database lacks"
        }
        set iterm [$inst findITerm $pin]
        set db_net [$iterm getNet]
        if {$db_net eq "NULL"} {
          set db_net [odb::dbNet_create $block "eco_net_[llength [dict keys $eco_net_map]]"]
          $iterm connect $db_net
        }
      }
    }
  } else {
    set db_net [odb::dbNet_create $block "eco_net_[llength [dict keys $eco_net_map]]"]
  }
  dict set eco_net_map $net $db_net
  return $db_net
}

set eco_net_map [dict create]
foreach entry [concat $eco_new_registers $eco_cells] {
  lassign $entry name master pins
  set inst [$block findInst $name]
  dict for {pin net} $pins {
    if {$pin eq "CLK"} {
      continue
    }
    if {[regexp {^1'} $net]} {
      error "eco: $name pin $pin is tied to a constant without a tie cell"
    }
    [$inst findITerm $pin] connect [eco_db_net $block $net]
  }
}

# CHANGED REGISTERS
# Their inputs move to the new cones, and whatever fed only the old input is
# removed.

set released {}
set changed 0
foreach entry $eco_endpoint_nets {
  lassign $entry name pin net
  if {$name eq "port"} {
    error "eco: output port $pin changes, which this script does not handle"
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: changed register $name is not in the database"
  }
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {[lsearch -exact [lmap entry $eco_new_registers {lindex $entry 0}] $name] < 0} {
    $iterm disconnect
    lappend released $old
    incr changed
  }
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect [eco_db_net $block $net]
  }
}
set removed [eco_sweep $block $released]
puts "eco: [llength $eco_cells] cone cells and [llength $eco_new_registers] registers added, $changed register inputs moved, [llength $removed] cells removed"
foreach name $removed {
  puts "eco: removed $name"
}

# PLACEMENT
# New cells start at the mean of the pins they connect to and are legalized
# into free sites with every start cell locked.

set new_insts [lmap entry [concat $eco_new_registers $eco_cells] {$block findInst [lindex $entry 0]}]
eco_initial_places $block $new_insts 30
set locked [eco_lock $block $new_insts]
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
eco_report_moves $block $start $new_insts

# CLOCK
# Each new register goes on a leaf of the clk tree near it whose latency is
# within 4 ps of the mean of the changed registers' leaves, at most four new
# sinks a leaf. Leaves of one region differ by up to 45 ps, and new registers
# spread over them lost that much setup slack to each other.

set registers [lmap entry $eco_new_registers {$block findInst [lindex $entry 0]}]
set neighbours {}
foreach entry $eco_endpoint_nets {
  set name [lindex $entry 0]
  if {[dict exists $start [eco_escape $name]]} {
    lappend neighbours $name
  }
}
eco_attach_clock $block $leaves $registers [lsort -unique $neighbours] 4 4

# SCAN
# The new registers take the scan enable of their nearest scan register and
# join the nearest clk chain as one run, ahead of the chain flop closest to
# them.

eco_connect_scan_enable $block $registers
eco_stitch_scan $block $registers $::env(SCAN_DESCRIPTION_IN) $::env(SCAN_DESCRIPTION_OUT)

# REPAIR
# Start cells and untouched nets are kept from repair, so that it sizes and
# buffers only the new cells and the nets that they use.

set touched [eco_touched_nets $block $start_pins]
set kept [eco_keep_start $block $start $touched]
estimate_parasitics -placement
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
eco_report_timing "before repair" $slow_scene $fast_scene $new_insts
repair_design
if {[info exists ::env(PRE_REPAIR_TIMING_TCL)]} {
  source $::env(PRE_REPAIR_TIMING_TCL)
}
# Placement estimates read the new paths about 20 ps better than the
# extracted wires of the routed result, so setup is repaired here with that
# much more margin. A repair after routing would reroute neighbouring nets.
set estimate_margin 30
repair_timing -setup -setup_margin [expr {$vt_setup_margin + $estimate_margin}]
repair_timing -hold -hold_margin $eco_hold_margin
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
eco_release_start $kept
set new_insts [eco_new_insts $block $start]
set locked [eco_lock $block $new_insts]
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
eco_report_timing "after repair" $slow_scene $fast_scene $new_insts

# ROUTING

set touched [eco_touched_nets $block $start_pins]
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [llength $touched] nets to route"
global_route -end_incremental -congestion_iterations $congestion_iterations -allow_congestion
detailed_route -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1] -verbose 1
global_connect

# OUTPUT

write_db  $results_dir/eco_route.odb
write_def $results_dir/eco_route.def
eco_write_names $results_dir/eco_cells.txt [eco_new_insts $block $start]
eco_report_cells $block $start
