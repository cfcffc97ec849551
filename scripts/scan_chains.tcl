set netlist [lindex $argv 0]
set flop_file ""
if {[lindex $argv 1] eq "-flops"} {
  set flop_file [lindex $argv 2]
}
set handle [open $netlist r]
set text [read $handle]
close $handle

# INSTANCES
# Every instance is "CELL NAME (.PIN(NET), ...);" and may span several lines.
set loads [dict create]
set cell_of [dict create]
set pins_of [dict create]

set pattern {\n\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(\s*(\.[^;]*?)\);}
foreach {match cell name body} [regexp -all -inline -- $pattern $text] {
  if {$cell in {module input output wire inout assign}} {
    continue
  }
  set pins [dict create]
  foreach {pin_match pin net} [regexp -all -inline {\.([A-Za-z0-9_]+)\s*\(\s*([^()]*?)\s*\)} $body] {
    dict set pins $pin $net
    dict lappend loads $net [list $name $pin]
  }
  dict set cell_of $name $cell
  dict set pins_of $name $pins
}

# CHAINS
# Between a QN and the next SI a chain may pass through buffers and
# inverters (hold fixing, repair, the output buffer), which also drive
# functional logic, so the search goes breadth first through that tree.
# Repair can hang an SI eleven stages deep in the fanout tree of a register
# that feeds all 80 L1 entries, so the search goes 24 stages deep.
proc next_stage {net} {
  global loads cell_of pins_of
  set steps {}
  set frontier [list [list $net 0]]
  for {set depth 0} {$depth < 24 && [llength $frontier] > 0} {incr depth} {
    set wider {}
    foreach item $frontier {
      lassign $item here inversions
      if {[string match scan_out* $here]} {
        lappend steps [list $here $inversions ""]
        continue
      }
      if {![dict exists $loads $here]} {
        continue
      }
      foreach load [dict get $loads $here] {
        lassign $load name pin
        set cell [dict get $cell_of $name]
        if {$pin eq "SI" && [string match SDF* $cell]} {
          lappend steps [list [dict get $pins_of $name QN] [expr {$inversions + 1}] $name]
        }
        if {$pin eq "A" && [regexp {^(BUF|HB|INV)} $cell]} {
          lappend wider [list [dict get $pins_of $name Y] [expr {$inversions + [string match INV* $cell]}]]
        }
      }
    }
    set frontier $wider
  }
  return $steps
}

# A net that feeds more than one SI forks the chain. The shift goes on along
# the branch that reaches a scan output, so each branch is followed in turn,
# and a flop on a dead branch is in no chain.
proc follow {net {visited {}}} {
  set flops {}
  set inversions 0
  while {![string match scan_out* $net]} {
    if {[dict exists $visited $net]} {
      return [list $flops $inversions "loop at $net"]
    }
    dict set visited $net 1
    set steps [next_stage $net]
    if {[llength $steps] == 0} {
      return [list $flops $inversions "open at $net"]
    }
    if {[llength $steps] > 1} {
      set first {}
      foreach step $steps {
        lassign $step next stage_inversions flop
        lassign [follow $next $visited] rest rest_inversions end
        if {$flop ne ""} {
          set rest [linsert $rest 0 $flop]
        }
        set branch [list [concat $flops $rest] [expr {$inversions + $stage_inversions + $rest_inversions}] $end]
        if {[string match scan_out* $end]} {
          return $branch
        }
        if {$first eq ""} {
          set first $branch
        }
      }
      return $first
    }
    lassign [lindex $steps 0] net stage_inversions flop
    if {$flop ne ""} {
      lappend flops $flop
    }
    incr inversions $stage_inversions
  }
  return [list $flops $inversions $net]
}

# CHAIN SUMMARY AND FLOP ORDER
# With -flops FILE each chain is also written as "chain INDEX FLOP ...",
# from scan_in to scan_out, with the instance names as the netlist spells them.
if {$flop_file ne ""} {
  set flop_handle [open $flop_file w]
}
for {set chain 0} {$chain < 16} {incr chain} {
  lassign [follow "scan_in\[$chain\]"] flops inversions end
  puts "$chain [llength $flops] [expr {$inversions % 2}] $end"
  if {$flop_file ne ""} {
    puts $flop_handle [join [list chain $chain {*}$flops]]
  }
}
if {$flop_file ne ""} {
  close $flop_handle
}
