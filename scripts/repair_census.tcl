source [file join [file dirname [info script]] .. flow config.tcl]

set input_def  [expr {[info exists ::env(INPUT_DEF)] ? $::env(INPUT_DEF) : "build/pnr/6_final.def"}]
set output_csv [expr {[info exists ::env(CENSUS_CSV)] ? $::env(CENSUS_CSV) : "build/census/census.csv"}]

if {![file isfile $input_def]} {
  puts "FAIL input $input_def does not exist"
  exit 1
}
file mkdir [file dirname $output_csv]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $input_def
set block [ord::get_db_block]

# REPEATERS

# A repeater has one signal input and one signal output. Hold and rebuffer
# cells are known by the names that repair gives them.
proc is_repeater {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isSequential]} {
    return 0
  }
  return [regexp {^(BUF|INV|HB)} [$master getName]]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return ""
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return ""
}

proc kind {inst} {
  set name [$inst getName]
  if {[string match hold* $name]} {
    return hold
  }
  if {[string match rebuffer* $name]} {
    return rebuffer
  }
  if {[regexp {^(input|output)\d+$} $name]} {
    return port
  }
  if {[string match clk* $name]} {
    return clock
  }
  if {[string match {load_slew*} $name] || [string match {split*} $name] || [string match {wire*} $name]
      || [string match {max_cap*} $name] || [string match {max_length*} $name] || [string match {fanout*} $name]} {
    return design
  }
  return netlist
}

# GROUPS

# An end is named by what it is: a macro's input, a station flop, a port, or
# a register of a unit with its pin.
proc unit_of {name} {
  set name [string map {\\ {}} $name]
  foreach {unit pattern} $::report_units {
    if {[regexp $pattern $name]} {
      return $unit
    }
  }
  return other
}

proc end_group {iterm} {
  set inst [$iterm getInst]
  set name [$inst getName]
  set master [$inst getMaster]
  set pin [[$iterm getMTerm] getName]
  if {[$master isBlock]} {
    return "macro [$master getName]"
  }
  if {[regexp $::station_north $name]} {
    return "station 1 $pin"
  }
  if {[regexp $::station_south $name]} {
    return "station 2 $pin"
  }
  if {[$master isSequential]} {
    if {$pin eq "SI"} {
      return "scan in"
    }
    return "register [unit_of $name]"
  }
  return "logic [unit_of $name]"
}

proc start_group {net} {
  if {[llength [$net getBTerms]] > 0} {
    set port [[lindex [$net getBTerms] 0] getName]
    regsub {\[\d+\]$} $port {} port
    regsub {\d+_} $port {*_} port
    return "port $port"
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return "undriven"
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return "macro [$master getName]"
  }
  if {[regexp $::station_north [$inst getName]]} {
    return "station 1"
  }
  if {[regexp $::station_south [$inst getName]]} {
    return "station 2"
  }
  if {[$master isSequential]} {
    return "register [unit_of [$inst getName]]"
  }
  return "logic [unit_of [$inst getName]]"
}

# The start of a repeater is the first non-repeater driver up its chain, and
# its ends are the non-repeater loads down every branch.
proc chain_start {inst} {
  set net [input_net $inst]
  while {$net ne ""} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_repeater [$driver getInst]] || [llength [$net getBTerms]] > 0} {
      return [start_group $net]
    }
    set net [input_net [$driver getInst]]
  }
  return "undriven"
}

proc chain_ends {inst} {
  set ends {}
  set queue [list [output_net $inst]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {$net eq ""} {
      continue
    }
    foreach bterm [$net getBTerms] {
      set port [$bterm getName]
      regsub {\[\d+\]$} $port {} port
      regsub {\d+_} $port {*_} port
      dict set ends "port $port" 1
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[is_repeater $load]} {
        lappend queue [output_net $load]
      } else {
        dict set ends [end_group $iterm] 1
      }
    }
  }
  return [lsort [dict keys $ends]]
}

# COUNT

set counts [dict create]
set totals [dict create]
foreach inst [$block getInsts] {
  set kind [kind $inst]
  if {$kind ni {hold rebuffer} || ![is_repeater $inst]} {
    continue
  }
  set ends [chain_ends $inst]
  if {[llength $ends] > 1} {
    set ends [list "[lindex $ends 0] and [expr {[llength $ends] - 1}] more"]
  }
  set key [list $kind [chain_start $inst] [lindex $ends 0] [[$inst getMaster] getName]]
  dict incr counts $key
  dict incr totals $kind
}

set handle [open $output_csv w]
puts $handle "kind,start,end,master,cells"
dict for {key count} $counts {
  puts $handle "[join $key ,],$count"
}
close $handle

# SUMMARY

set groups [dict create]
dict for {key count} $counts {
  lassign $key kind start end master
  dict incr groups [list $kind $start $end] $count
}
set rows {}
dict for {key count} $groups {
  lappend rows [list $count {*}$key]
}
foreach row [lrange [lsort -integer -decreasing -index 0 $rows] 0 39] {
  lassign $row count kind start end
  puts [format "census: %-8s %6d  %-34s -> %s" $kind $count $start $end]
}
dict for {kind total} $totals {
  puts "census: $kind total $total"
}
