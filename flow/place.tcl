set flow_dir [file dirname [info script]]
source $flow_dir/setup.tcl
source $flow_dir/scan.tcl

# SCAN FLOPS

swap_scan_flops

# FIRST PLACEMENT

global_placement -density $place_density
stitch_scan_chains

# STATION TO STATION RUN

# The run between the stations crosses the macro field with no repeater, so
# that the bus keeps to its M7 tracks: repeaters could stand only in the middle
# channel, and each bit over a column would jog to them on M6. The cells behind
# each station 1 flop join the north fence, and the long net is kept from
# repair. Scan inputs and the scan-out buffers do not count as loads, since the
# chains are stitched by now.
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return ""
}

proc functional_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SI"} {
      continue
    }
    set output [output_net [$iterm getInst]]
    if {$output eq "" || [llength [$output getBTerms]] == 0} {
      lappend loads [$iterm getInst]
    }
  }
  return $loads
}

set block [ord::get_db_block]
set north_group [$block findGroup station_north]
set kept_nets 0
foreach inst [$block getInsts] {
  if {![regexp $station_north [$inst getName]]} {
    continue
  }
  set net [output_net $inst]
  for {set depth 0} {$net ne "" && $depth < 4} {incr depth} {
    set loads [functional_loads $net]
    if {[llength $loads] != 1} {
      error "station run: [$net getName] has [llength $loads] loads: [lmap load $loads {$load getName}]"
    }
    set load [lindex $loads 0]
    if {[regexp $station_south [$load getName]]} {
      $net setDoNotTouch 1
      incr kept_nets
      break
    }
    $north_group addInst $load
    set net [output_net $load]
  }
}
set station_flops [llength [lsearch -all -regexp [lmap inst [$block getInsts] {$inst getName}] $station_north]]
if {$kept_nets != $station_flops} {
  error "station run: $kept_nets of $station_flops bits reach station 2 within four cells"
}
puts "station run: $kept_nets nets from the north fence to station 2 kept from repair"

# A run driven by logic (the control bits' reset gate, a NOR2) gets a buffer
# in the north fence to drive it: the NOR2x2 of ctrl[6] read 336.9 ps of slew
# at station 2 at SS in run R16, over the kit's 320 ps. The data and ECC runs
# start at an inverter already.
set run_buffers 0
set kept_runs [lsearch -all -inline -not [lmap net [$block getNets] {expr {[$net isDoNotTouch] ? $net : ""}}] ""]
foreach net $kept_runs {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[string match BUF* $master] || [string match INV* $master] || [[$inst getMaster] isSequential]} {
    continue
  }
  set feed [odb::dbNet_create $block "[$net getName]_run_feed"]
  $net setDoNotTouch 0
  $driver disconnect
  $driver connect $feed
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $station_run_buffer] "station_run_buffer_$run_buffers"]
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $net setDoNotTouch 1
  $buffer setLocation {*}[$inst getLocation]
  $buffer setPlacementStatus PLACED
  $north_group addInst $buffer
  incr run_buffers
}
puts "station run: $run_buffers runs driven by logic get a buffer of their own"

# GLOBAL PLACEMENT

# The placer's own buffering passes are not kept. In R6 they left 12,000
# repeaters, most of them on paths with slack to spare once the tree was
# built; the repair that follows adds what timing needs.
global_placement -timing_driven -skip_initial_place -density $place_density -keep_resize_below_overflow 0

# REPAIR

estimate_parasitics -placement
repair_design

# Settings that only the layout tool knows come from a hook kept beside its make fragment.
if {[info exists ::env(PRE_REPAIR_TIMING_TCL)]} {
  source $::env(PRE_REPAIR_TIMING_TCL)
}
repair_timing -setup -setup_margin $setup_margin

# STATION COLUMNS

# Every bit stands in its own pin column: the D pins of its station flops and
# the output pin of the run's driver are put on the x of the bit's pins, so
# that the run takes the M7 track straight above them. In the north fence each
# driver lies below its station 1 flop, so the track carries the north pin
# segment down to station 1 and the run below it. Station 2 fills the south
# fence from its top row, leaving the track below each flop to the south pin
# segment. Neighbouring bits, 0.128 um apart, never share a row, so their via
# stacks do not meet. The cells are made FIRM, because later legalizing would
# otherwise shift them off their tracks.

# Register or block pin whose name matches, met going back from a pin through logic
proc source_behind {iterm pattern} {
  set nets [list [$iterm getNet]]
  for {set depth 0} {$depth < 4} {incr depth} {
    set next {}
    foreach net $nets {
      foreach bterm [$net getBTerms] {
        if {[regexp $pattern [$bterm getName]]} {
          return $bterm
        }
      }
      foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} {
          continue
        }
        set inst [$driver getInst]
        if {[[$inst getMaster] isSequential]} {
          if {[regexp $pattern [$inst getName]]} {
            return $inst
          }
          continue
        }
        foreach input [$inst getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            lappend next [$input getNet]
          }
        }
      }
    }
    set nets $next
  }
  return ""
}

proc fence_rows {block region_name} {
  set box [lindex [[$block findRegion $region_name] getBoundaries] 0]
  set rows {}
  foreach row [$block getRows] {
    set bbox [$row getBBox]
    if {[$bbox yMin] >= [$box yMin] && [$bbox yMax] <= [$box yMax] &&
        [$bbox xMin] < [$box xMax] && [$bbox xMax] > [$box xMin]} {
      lappend rows [list [$bbox yMin] $row]
    }
  }
  return [lmap entry [lsort -integer -index 0 $rows] {lindex $entry 1}]
}

proc fixed_spans {block rows} {
  set spans [dict create]
  foreach row $rows {
    dict set spans [$row getName] {}
  }
  foreach inst [$block getInsts] {
    if {![$inst isFixed]} {
      continue
    }
    set bbox [$inst getBBox]
    foreach row $rows {
      set rbox [$row getBBox]
      if {[$bbox yMin] < [$rbox yMax] && [$bbox yMax] > [$rbox yMin] &&
          [$bbox xMin] < [$rbox xMax] && [$bbox xMax] > [$rbox xMin]} {
        dict lappend spans [$row getName] [list [$bbox xMin] [$bbox xMax]]
      }
    }
  }
  return $spans
}

# Origin x at which the given pin of the cell, mirrored in y where asked, sits
# on x in the row, or "" where the row has no room there
proc track_slot {inst pin_name x row spans {mirrored 0}} {
  set master [$inst getMaster]
  set pin_box [[$master findMTerm $pin_name] getBBox]
  set pin_centre [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  if {$mirrored} {
    set pin_centre [expr {[$master getWidth] - $pin_centre}]
  }
  set rbox [$row getBBox]
  set site [[$row getSite] getWidth]
  set low [expr {[$rbox xMin] + round(double($x - $pin_centre - [$rbox xMin]) / $site) * $site}]
  set high [expr {$low + [$master getWidth]}]
  if {$low < [$rbox xMin] || $high > [$rbox xMax]} {
    return ""
  }
  foreach span [dict get $spans [$row getName]] {
    if {$low < [lindex $span 1] && $high > [lindex $span 0]} {
      return ""
    }
  }
  return $low
}

proc place_in_row {inst row low spans_name {mirrored 0}} {
  upvar $spans_name spans
  set orient [$row getOrient]
  if {$mirrored} {
    set orient [dict get {R0 MY MX R180} $orient]
  }
  $inst setOrient $orient
  $inst setLocation $low [[$row getBBox] yMin]
  $inst setPlacementStatus FIRM
  dict lappend spans [$row getName] [list $low [expr {$low + [[$inst getMaster] getWidth]}]]
}

# Each bit is found from its station 2 flop back along the run, whose net
# placement kept from repair, and its x is that of the ft_in_ pin ahead of
# station 1.
set bits {}
foreach inst [$block getInsts] {
  if {![regexp $station_south [$inst getName]]} {
    continue
  }
  set run [[$inst findITerm D] getNet]
  set driver ""
  foreach iterm [$run getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  set station1 [expr {$driver eq "" ? "" : [$driver getInst]}]
  if {$station1 ne "" && ![[$station1 getMaster] isSequential]} {
    set station1 ""
    foreach input [[$driver getInst] getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        set found [source_behind $input $station_north]
        if {$found ne ""} {
          set station1 $found
        }
      }
    }
  }
  if {![$run isDoNotTouch] || $station1 eq ""} {
    error "station columns: no run from the north fence found ahead of [$inst getName]"
  }
  set port [source_behind [$station1 findITerm D] {^ft_in_}]
  if {$port eq ""} {
    error "station columns: no ft_in_ pin found ahead of [$station1 getName]"
  }
  set pin_box [$port getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  lappend bits [list $x [$driver getInst] [[$driver getMTerm] getName] $station1 $inst]
  foreach cell [list [$driver getInst] $station1 $inst] {
    $cell setPlacementStatus PLACED
  }
}
set bits [lsort -integer -index 0 $bits]

set north_rows [fence_rows $block station_north]
set south_rows [lreverse [fence_rows $block station_south]]
set spans [fixed_spans $block [concat $north_rows $south_rows]]

# Each station 1 flop stands in the row above its driver, or a few rows up
# where a tap cell is in the way. It is mirrored in y, which brings its output
# over the driver's input and keeps the net between them to about a micron.
set north_top 0
foreach bit $bits {
  lassign $bit x driver pin station1
  set placed 0
  for {set index 0} {$index < [llength $north_rows] - 1 && !$placed} {incr index} {
    set row [lindex $north_rows $index]
    set low [track_slot $driver $pin $x $row $spans]
    if {$low eq ""} {
      continue
    }
    if {$station1 eq $driver} {
      place_in_row $driver $row $low spans
      set placed 1
      continue
    }
    for {set above [expr {$index + 1}]} {$above <= $index + 4 && $above < [llength $north_rows]} {incr above} {
      set flop_low [track_slot $station1 D $x [lindex $north_rows $above] $spans 1]
      if {$flop_low ne ""} {
        place_in_row $driver $row $low spans
        place_in_row $station1 [lindex $north_rows $above] $flop_low spans 1
        set north_top [expr {max($north_top, $above)}]
        set placed 1
        break
      }
    }
  }
  if {!$placed} {
    error "station columns: no room for [$station1 getName] and its driver on x [expr {double($x) / $dbu}] um"
  }
}

set south_top 0
foreach bit $bits {
  lassign $bit x driver pin station1 station2
  set placed 0
  for {set index 0} {$index < [llength $south_rows] && !$placed} {incr index} {
    set row [lindex $south_rows $index]
    set low [track_slot $station2 D $x $row $spans]
    if {$low ne ""} {
      place_in_row $station2 $row $low spans
      set south_top [expr {max($south_top, $index)}]
      set placed 1
    }
  }
  if {!$placed} {
    error "station columns: no room for [$station2 getName] on x [expr {double($x) / $dbu}] um"
  }
}
puts [format "station columns: %d bits, north fence rows 1 to %d, south fence top %d rows" \
  [llength $bits] [expr {$north_top + 1}] [expr {$south_top + 1}]]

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
