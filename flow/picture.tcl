source [file join [file dirname [info script]] config.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(INPUT_DEF)

# The supply mesh would hide the cells, and save_image takes one display
# option only, so the supply wires and pins are dropped from this session.
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial]} {
    foreach wire [$net getSWires] {
      odb::dbSWire_destroy $wire
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
      }
    }
  }
}

if {[info exists ::env(IMAGE_WIDTH)]} {
  set image_width $::env(IMAGE_WIDTH)
}

save_image -width $image_width -display_option {{Misc/Instances/Names} false} $::env(IMAGE)
