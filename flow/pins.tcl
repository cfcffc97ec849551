proc port_names {block pattern} {
  set names {}
  foreach bterm [$block getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

# POWER SHAPES ON THE BUS LAYER

# Each core M5 strap pair gets a via stack to M8 with pads on M7, and the middle
# column pair gets M7 straps like the outer columns, centred on every second M5
# pair. The bus tracks keep clear of both, so the grid reaches M8 inside the band.
set m5_pair_width [expr {2 * $m5_width + $m5_spacing}]
set m7_pair_width [expr {2 * $m7_width + $m7_spacing}]

set middle_columns [list [lindex $column_x 2] [lindex $column_x 3]]
set middle_m7_offsets {}
set ft_obstacles {}
for {set x [expr {$core_llx + $m5_offset - $m5_width / 2}]} {$x < $core_urx} {set x [expr {$x + $m5_pitch}]} {
  lappend ft_obstacles [list $x [expr {$x + $m5_pair_width}]]
}
foreach column $middle_columns {
  set pair_centre [expr {$core_llx + $m5_offset - $m5_width / 2 + $m5_pair_width / 2}]
  set pair_centre [expr {$pair_centre + ceil(($column - $pair_centre) / $m5_pitch + 1e-6) * $m5_pitch}]
  set offset [expr {$pair_centre - $m7_pair_width / 2 + $m7_width / 2 - $column}]
  lappend middle_m7_offsets $offset
  for {set centre [expr {$column + $offset}]} {$centre < $column + $l2_width} {set centre [expr {$centre + $m7_pitch}]} {
    set low [expr {$centre - $m7_width / 2}]
    lappend ft_obstacles [list $low [expr {$low + $m7_pair_width}]]
  }
}

# FEEDTHROUGH

# Each ft_in_ bit enters on M7 straight above its ft_out_ bit. The bits take
# every second track in groups between the power shapes, and the 300 slots
# nearest the middle channel's centre are used.
set ft_tracks  [$block findTrackGrid [[ord::get_db_tech] findLayer $feedthrough_layer]]
set track_offset [expr {double([lindex [$ft_tracks getGridX] 0]) / $dbu}]
set track_pitch  [expr {double([lindex [$ft_tracks getGridX] 1] - [lindex [$ft_tracks getGridX] 0]) / $dbu}]

proc track_is_clear {x obstacles clearance} {
  foreach obstacle $obstacles {
    if {$x > [lindex $obstacle 0] - $clearance && $x < [lindex $obstacle 1] + $clearance} {
      return 0
    }
  }
  return 1
}

set ft_inputs  [port_names $block ft_in_*]
set ft_centre  [expr {([lindex $column_x 2] + $l2_width + [lindex $column_x 3]) / 2}]
set ft_slots {}
set last -1e9
for {set x [expr {$track_offset + ceil(([lindex $column_x 2] - $track_offset) / $track_pitch) * $track_pitch}]} \
    {$x < [lindex $column_x 3] + $l2_width} {set x [expr {$x + $track_pitch}]} {
  if {$x - $last > $feedthrough_pitch - 1e-6 && [track_is_clear $x $ft_obstacles $feedthrough_clearance]} {
    lappend ft_slots $x
    set last $x
  }
}
set ft_bits [llength $ft_inputs]
if {[llength $ft_slots] < $ft_bits} {
  error "feedthrough: [llength $ft_slots] clear slots over the middle columns for $ft_bits bits"
}
set first 0
for {set index 0} {$index + $ft_bits <= [llength $ft_slots]} {incr index} {
  set middle [expr {([lindex $ft_slots $index] + [lindex $ft_slots [expr {$index + $ft_bits - 1}]]) / 2}]
  if {$index == 0 || abs($middle - $ft_centre) < $best} {
    set best [expr {abs($middle - $ft_centre)}]
    set first $index
  }
}
set ft_slots [lrange $ft_slots $first [expr {$first + $ft_bits - 1}]]
set ft_start [lindex $ft_slots 0]
set ft_end   [lindex $ft_slots end]

foreach input $ft_inputs x $ft_slots {
  set output [string map {ft_in_ ft_out_} $input]
  place_pin -pin_name $input  -layer $feedthrough_layer -location [list $x $die_height] -force_to_die_boundary
  place_pin -pin_name $output -layer $feedthrough_layer -location [list $x 0] -force_to_die_boundary
}

set ft_keepout [format "%.3f-%.3f" [expr {$ft_start - $feedthrough_margin}] [expr {$ft_end + $feedthrough_margin}]]

# EDGES

set agu_low  [expr {$die_height / 2 - $agu_span / 2}]
set agu_high [expr {$die_height / 2 + $agu_span / 2}]
set_io_pin_constraint -pin_names [port_names $block agu*] -region [format "left:%.3f-%.3f" $agu_low $agu_high]
set_io_pin_constraint -pin_names [port_names $block dc_*] -region top:*
set_io_pin_constraint -pin_names [port_names $block ptw_*] -region right:*

set south_pins {}
foreach name [port_names $block *] {
  if {![string match agu* $name] && ![string match dc_* $name] &&
      ![string match ptw_* $name] && ![string match ft_* $name]} {
    lappend south_pins $name
  }
}
set_io_pin_constraint -pin_names $south_pins -region bottom:*

# Release 1.3 keeps the pins of release 1.1: every pin but the feedthrough's
# stands where that release's LEF abstract put it (flow/pin_plan.txt, written
# by scripts/pin_plan.py). Without the plan, the pins are placed afresh in
# their edge regions, as in releases 1.0 and 1.1.
set pin_plan [file join $flow_dir pin_plan.txt]
if {[file exists $pin_plan]} {
  set planned 0
  set handle [open $pin_plan]
  while {[gets $handle line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} {
      continue
    }
    lassign $line name layer x0 y0 x1 y1
    if {[$block findBTerm $name] eq "NULL"} {
      error "pin plan: $name is not a port of the block"
    }
    # The rectangle is made as given; place_pin would round a 0.069 um pin
    # to 0.07 um.
    set bterm [$block findBTerm $name]
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer] \
      [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
    $bpin setPlacementStatus PLACED
    incr planned
  }
  close $handle
  set unplaced {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] eq "SIGNAL" && [llength [$bterm getBPins]] == 0} {
      lappend unplaced [$bterm getName]
    }
  }
  if {[llength $unplaced] > 0} {
    error "pin plan: [llength $unplaced] ports have no pin, such as [lrange $unplaced 0 4]"
  }
  puts "pin plan: $planned pins placed from $pin_plan"
} else {
  place_pins -hor_layers $pin_layers_hor -ver_layers $pin_layers_ver \
    -exclude top:$ft_keepout -exclude bottom:$ft_keepout
}

set ft_groups 1
foreach previous [lrange $ft_slots 0 end-1] next [lrange $ft_slots 1 end] {
  if {$next - $previous > $feedthrough_pitch + 1e-6} {
    incr ft_groups
  }
}
puts [format "feedthrough: %d bits on %s from x %.3f to %.3f um in %d groups" \
  $ft_bits $feedthrough_layer $ft_start $ft_end $ft_groups]
