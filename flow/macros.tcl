# Orders macros by way, tag before data, from the way index and word kind in their names.
proc macros_by_way {block master_name expected} {
  set slots {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} {
      continue
    }
    set name [$inst getName]
    if {![regexp {way\D{0,2}(\d+)} $name -> way] || ![regexp -nocase {(tag|data)} $name -> kind]} {
      error "macro $name: no way index or tag/data in its name"
    }
    lappend slots [list $way [expr {[string tolower $kind] eq "tag" ? 0 : 1}] $inst]
  }
  if {[llength $slots] != $expected} {
    error "found [llength $slots] $master_name, expected $expected"
  }
  return [lmap slot [lsort -integer -index 0 [lsort -integer -index 1 $slots]] {lindex $slot 2}]
}

proc snap_down {value origin grid} {
  return [expr {$origin + floor(($value - $origin) / $grid + 1e-6) * $grid}]
}

# MACRO LISTS

set l2_macros [macros_by_way $block $sram_l2_master $sram_l2_count]
set wc_macros [macros_by_way $block $sram_wc_master $sram_wc_count]

set l2_master  [[lindex $l2_macros 0] getMaster]
set wc_master  [[lindex $wc_macros 0] getMaster]
set l2_width   [expr {double([$l2_master getWidth]) / $dbu}]
set l2_height  [expr {double([$l2_master getHeight]) / $dbu}]
set wc_width   [expr {double([$wc_master getWidth]) / $dbu}]
set wc_height  [expr {double([$wc_master getHeight]) / $dbu}]

# COLUMN POSITIONS

# Columns are laid out from the east. Every edge that faces logic sits on the
# site grid, so the rows cut around it keep their full width. Backs of columns
# are kept just far enough apart for the wide-metal spacing of the M4 blockages.
set channel_gap [expr {$channel_rows + 2 * $macro_halo}]
set wc_pin_edge [snap_down [expr {$core_urx - $east_band_rows - $macro_halo}] $core_llx $site_width]
set wc_x        [expr {$wc_pin_edge - $wc_width}]

set column_x {}
set back_edge $wc_x
for {set pair 2} {$pair >= 0} {incr pair -1} {
  set right_x [snap_down [expr {$back_edge - $macro_spacing - $l2_width}] $core_llx $site_width]
  set left_x  [expr {$right_x - $channel_gap - $l2_width}]
  set column_x [linsert $column_x 0 $left_x $right_x]
  set back_edge $left_x
}

set field_llx  [lindex $column_x 0]
set west_band  [expr {[snap_down [expr {$field_llx - $macro_halo}] $core_llx $site_width] - $core_llx}]
set east_band  [expr {$core_urx - $wc_pin_edge - $macro_halo}]
if {$west_band < $min_band_rows} {
  error "west band of $west_band um leaves no room for the lookup logic"
}

set field_height [expr {4 * $l2_height + 3 * $macro_spacing}]
set field_lly    [snap_down [expr {$core_lly + ($core_height - $field_height) / 2}] 0 $macro_y_grid]
set wc_lly       [snap_down [expr {$core_lly + ($core_height - 8 * $wc_height - 7 * $macro_spacing) / 2}] 0 $macro_y_grid]

# L2 TLB COLUMNS

# Column c holds ways 2c and 2c+1 from the top, tag above data. The west column
# of each pair is mirrored so that both face their channel with the pin edge.
for {set index 0} {$index < $sram_l2_count} {incr index} {
  set column [expr {$index / 4}]
  set row    [expr {3 - $index % 4}]
  set orient [expr {$column % 2 == 0 ? "MY" : "R0"}]
  set inst   [lindex $l2_macros $index]
  place_macro -macro_name [$inst getName] \
    -location [list [lindex $column_x $column] [expr {$field_lly + $row * ($l2_height + $macro_spacing)}]] \
    -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

# WALK-CACHE COLUMN

# Mirrored, so the pins face the east band and the walk sequencer.
for {set index 0} {$index < $sram_wc_count} {incr index} {
  set inst [lindex $wc_macros $index]
  place_macro -macro_name [$inst getName] \
    -location [list $wc_x [expr {$wc_lly + (7 - $index) * ($wc_height + $macro_spacing)}]] \
    -orientation MY -exact
  $inst setPlacementStatus FIRM
}

puts [format "macro field: x %.3f to %.3f, y %.3f to %.3f um" \
  $field_llx [expr {$wc_x + $wc_width}] $field_lly [expr {$field_lly + $field_height}]]
puts [format "bands: west %.2f um, east %.2f um, channels %.2f um between halos" \
  $west_band $east_band $channel_rows]
