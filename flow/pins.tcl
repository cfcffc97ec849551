proc port_names {block pattern} {
  set names {}
  foreach bterm [$block getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

# FEEDTHROUGH

# Each ft_in_ bit enters on M7 straight above its ft_out_ bit, centred on the
# middle channel, so the bus crosses the macro field on one track per bit.
set ft_tracks  [$block findTrackGrid [[ord::get_db_tech] findLayer $feedthrough_layer]]
set track_offset [expr {double([lindex [$ft_tracks getGridX] 0]) / $dbu}]
set track_pitch  [expr {double([lindex [$ft_tracks getGridX] 1] - [lindex [$ft_tracks getGridX] 0]) / $dbu}]

set ft_inputs  [port_names $block ft_in_*]
set ft_centre  [expr {([lindex $column_x 2] + $l2_width + [lindex $column_x 3]) / 2}]
set ft_span    [expr {([llength $ft_inputs] - 1) * $feedthrough_pitch}]
set ft_start   [expr {$track_offset + round(($ft_centre - $ft_span / 2 - $track_offset) / $track_pitch) * $track_pitch}]
set ft_end     [expr {$ft_start + $ft_span}]

set position 0
foreach input $ft_inputs {
  set output [string map {ft_in_ ft_out_} $input]
  set x [expr {$ft_start + $position * $feedthrough_pitch}]
  place_pin -pin_name $input  -layer $feedthrough_layer -location [list $x $die_height] -force_to_die_boundary
  place_pin -pin_name $output -layer $feedthrough_layer -location [list $x 0] -force_to_die_boundary
  incr position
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

place_pins -hor_layers $pin_layers_hor -ver_layers $pin_layers_ver \
  -exclude top:$ft_keepout -exclude bottom:$ft_keepout

puts [format "feedthrough: %d bits on %s from x %.3f to %.3f um" \
  [llength $ft_inputs] $feedthrough_layer $ft_start $ft_end]
