proc usage {} {
  puts stderr "usage: tclsh scripts/scan_description.tcl NETLIST DESCRIPTION"
  puts stderr "       tclsh scripts/scan_description.tcl -compare DESCRIPTION CHAINS"
  exit 2
}

# Reads "chain INDEX FLOP ..." lines into a dict of flop lists by index.
proc read_chains {path} {
  if {![file isfile $path] || ![file readable $path]} {
    puts "SCAN FAIL: $path can't be read"
    exit 1
  }
  set handle [open $path r]
  set chains [dict create]
  set number 0
  set faults 0
  while {[gets $handle line] >= 0} {
    incr number
    set words [regexp -all -inline {\S+} $line]
    if {[llength $words] == 0} {
      continue
    }
    lassign $words keyword index
    if {$keyword ne "chain" || ![string is digit -strict $index]} {
      puts "SCAN FAIL: $path line $number is not a chain line"
      incr faults
      continue
    }
    set index [scan $index %d]
    if {[dict exists $chains $index]} {
      puts "SCAN FAIL: chain $index is listed twice in $path"
      incr faults
      continue
    }
    dict set chains $index [lrange $words 2 end]
  }
  close $handle
  if {$faults > 0} {
    exit 1
  }
  return $chains
}

proc neighbours {flops position chain} {
  set before [expr {$position > 1 ? [lindex $flops $position-2] : "scan_in\[$chain\]"}]
  set after [expr {$position < [llength $flops] ? [lindex $flops $position] : "scan_out\[$chain\]"}]
  return "between $before and $after"
}

# Five lines a kind and chain at most, since a restitched chain would list
# every flop.
proc report {kind chain text} {
  global shown failed
  dict incr shown "$kind $chain"
  set count [dict get $shown "$kind $chain"]
  if {$count <= 5} {
    puts "SCAN FAIL: chain $chain $text"
  } elseif {$count == 6} {
    puts "SCAN FAIL: chain $chain, more $kind flops not listed"
  }
  set failed 1
}

# Maps every flop to its chain and position, counted from 1 at scan_in.
proc positions {chains} {
  set where [dict create]
  dict for {chain flops} $chains {
    set position 0
    foreach flop $flops {
      dict set where $flop [list $chain [incr position]]
    }
  }
  return $where
}

# COMPARE
# Flops that dropped out or were added are listed first, then the first
# position at which the flops common to both are out of order.
proc compare {description_file chains_file} {
  global shown failed
  set shown [dict create]
  set failed 0
  set wanted [read_chains $description_file]
  set found [read_chains $chains_file]
  set wanted_at [positions $wanted]
  set found_at [positions $found]

  if {[dict size $wanted] != [dict size $found]} {
    puts "SCAN FAIL: the netlist has [dict size $found] chains, the description [dict size $wanted]"
    set failed 1
  }

  set total 0
  foreach chain [lsort -integer -unique [concat [dict keys $wanted] [dict keys $found]]] {
    if {![dict exists $wanted $chain]} {
      report extra $chain "is not in the description"
      continue
    }
    if {![dict exists $found $chain]} {
      report missing $chain "of the description is not in the netlist"
      continue
    }
    set wanted_flops [dict get $wanted $chain]
    set found_flops [dict get $found $chain]
    if {[llength $wanted_flops] != [llength $found_flops]} {
      report length $chain "has [llength $found_flops] flops in the netlist and [llength $wanted_flops] in the description"
    }

    set position 0
    set common_wanted {}
    foreach flop $wanted_flops {
      incr position
      if {[dict exists $found_at $flop] && [lindex [dict get $found_at $flop] 0] == $chain} {
        lappend common_wanted [list $flop $position]
        continue
      }
      if {[dict exists $found_at $flop]} {
        lassign [dict get $found_at $flop] other other_position
        set now "now in chain $other at position $other_position"
      } else {
        set now "in no chain of the netlist"
      }
      report dropped $chain "position $position: $flop dropped out ([neighbours $wanted_flops $position $chain] in the description), $now"
    }

    set position 0
    set common_found {}
    foreach flop $found_flops {
      incr position
      if {[dict exists $wanted_at $flop] && [lindex [dict get $wanted_at $flop] 0] == $chain} {
        lappend common_found [list $flop $position]
        continue
      }
      if {[dict exists $wanted_at $flop]} {
        lassign [dict get $wanted_at $flop] other other_position
        set before "described in chain $other at position $other_position"
      } else {
        set before "not in the description"
      }
      report added $chain "position $position: $flop added ([neighbours $found_flops $position $chain] in the netlist), $before"
    }

    set differ 0
    foreach pair_found $common_found pair_wanted $common_wanted {
      lassign $pair_found flop position
      lassign $pair_wanted wanted_flop wanted_position
      if {$flop ne $wanted_flop} {
        if {$differ == 0} {
          set first "position $position: $flop where the description has $wanted_flop (its position $wanted_position)"
        }
        incr differ
      }
    }
    if {$differ > 0} {
      report order $chain "$first, $differ flops out of order"
    }
    incr total [llength $found_flops]
  }

  if {$failed} {
    exit 1
  }
  puts "scan order: [dict size $found] chains, $total flops as described in $description_file"
}

# DESCRIPTION FROM A NETLIST
# Written to a temporary name first, so that a failed run leaves no description.
proc describe {netlist description} {
  if {![file isfile $netlist] || ![file readable $netlist]} {
    puts "FAIL netlist $netlist can't be read"
    exit 1
  }
  set partial $description.partial
  set parser [file join [file dirname [info script]] scan_chains.tcl]
  if {[catch {exec [info nameofexecutable] $parser $netlist -flops $partial} summary]} {
    puts "FAIL chain trace: $summary"
    file delete -force $partial
    exit 1
  }

  set faults 0
  set total 0
  set lines [split [string trim $summary] \n]
  foreach line $lines {
    regexp {^(\S+) (\S+) (\S+) (.*)$} $line match chain flops inverted end
    if {$end ne "scan_out\[$chain\]"} {
      puts "FAIL chain $chain: $flops flops, then $end"
      incr faults
    }
    incr total $flops
  }
  if {$faults > 0} {
    file delete -force $partial
    exit 1
  }
  file rename -force $partial $description
  puts "scan description: [llength $lines] chains, $total flops in $description"
}

if {[lindex $argv 0] eq "-compare"} {
  if {[llength $argv] != 3} {
    usage
  }
  compare [lindex $argv 1] [lindex $argv 2]
} else {
  if {[llength $argv] != 2} {
    usage
  }
  describe {*}$argv
}
