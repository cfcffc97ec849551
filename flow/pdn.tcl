# SUPPLY NETS

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset $mesh_offset
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset $mesh_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch $v6_cut_pitch -max_rows $stack_max_rows
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $v8_cut_pitch

# MACRO FIELD GRID

# Macros under the feedthrough get M6 only. Their M6 joins the M7 straps of
# the neighbouring columns across the back-to-back gaps.
set ft_low  [expr {$ft_start - $feedthrough_margin}]
set ft_high [expr {$ft_end + $feedthrough_margin}]
set outer_macros  {}
set middle_macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pattern "^[regsub -all {[][\\.*+?(){}^$|]} [$inst getName] {\\&}]\$"
  set box [$inst getBBox]
  if {[$box xMax] > $ft_low * $dbu && [$box xMin] < $ft_high * $dbu} {
    lappend middle_macros $pattern
  } else {
    lappend outer_macros $pattern
  }
}

set field_halo [expr {$macro_spacing / 2}]

define_pdn_grid -name field_outer -macro -instances $outer_macros -grid_over_boundary -halo $field_halo
add_pdn_stripe -grid field_outer -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid field_outer -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset $m7_offset
add_pdn_connect -grid field_outer -layers {M4 M5}
add_pdn_connect -grid field_outer -layers {M5 M6}
add_pdn_connect -grid field_outer -layers {M6 M7} -cut_pitch $v6_cut_pitch
add_pdn_connect -grid field_outer -layers {M7 M8}

define_pdn_grid -name field_middle -macro -instances $middle_macros -grid_over_boundary -halo $field_halo
add_pdn_stripe -grid field_middle -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset
add_pdn_connect -grid field_middle -layers {M4 M5}
add_pdn_connect -grid field_middle -layers {M5 M6}

# BUILD

# A temporary M7 blockage over the feedthrough keeps the core grid's M5 to M8
# via stacks, and their M7 landing pads, off the bus tracks.
set ft_blockage [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $feedthrough_layer] \
  [expr {round($ft_low * $dbu)}] 0 [expr {round($ft_high * $dbu)}] [expr {round($die_height * $dbu)}]]
pdngen
odb::dbObstruction_destroy $ft_blockage

puts [format "power grid: %d macros with M6 and M7, %d under the feedthrough with M6" \
  [llength $outer_macros] [llength $middle_macros]]
