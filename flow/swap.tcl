# Each move records the master it left, so that it can be taken back.
set lib_cells [dict create]
set earlier   [dict create]

proc swap {name master} {
  global lib_cells
  if {![dict exists $lib_cells $master]} {
    dict set lib_cells $master [lindex [get_lib_cells */$master] 0]
  }
  replace_cell $name [dict get $lib_cells $master]
}

proc move_to {name master} {
  global block earlier
  dict lappend earlier $name [[[$block findInst $name] getMaster] getName]
  swap $name $master
}

proc move_down {name} {
  global earlier
  set masters [dict get $earlier $name]
  swap $name [lindex $masters end]
  if {[llength $masters] > 1} {
    dict set earlier $name [lrange $masters 0 end-1]
  } else {
    dict unset earlier $name
  }
}

# Cells on a path, and the other loads of its nets, whose pin capacitance
# the path also sees
proc path_cells {end} {
  set names {}
  foreach point [get_property $end points] {
    set pin [get_property $point pin]
    lappend names [get_full_name [$pin instance]]
    if {[get_property $pin direction] eq "output" && [get_property $pin net] ne ""} {
      foreach load [get_pins -of_objects [get_property $pin net]] {
        lappend names [get_full_name [$load instance]]
      }
    }
  }
  return [lsort -unique $names]
}

proc worst_slack {side} {
  return [expr {1e12 * [sta::worst_slack_cmd $side]}]
}
