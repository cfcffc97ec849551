#!/usr/bin/env tclsh

lassign $argv design limit
if {$design eq ""} {
  puts stderr "usage: slvt_share.tcl NETLIST.v|LAYOUT.def \[LIMIT_PERCENT\]"
  exit 2
}
if {$limit eq ""} {
  set limit 28
}

# CELL INSTANCES
# Taps, fillers and decaps are physical only and are not counted as cells.
if {[string match *.def $design]} {
  set pattern {^\s*-\s+\S+\s+([A-Za-z0-9_]+_ASAP7_75t_([A-Z]+))\M}
} else {
  set pattern {^\s*([A-Za-z0-9_]+_ASAP7_75t_([A-Z]+))\s+\S}
}
set physical {^(TAPCELL|FILLER|DECAP)}

set counts [dict create L 0 R 0 SL 0 SRAM 0]
set file [open $design]
while {[gets $file line] >= 0} {
  if {![regexp $pattern $line -> cell flavour]} {
    continue
  }
  if {[regexp $physical $cell]} {
    continue
  }
  dict incr counts $flavour
}
close $file

# SHARE
set total [tcl::mathop::+ {*}[dict values $counts]]
if {$total == 0} {
  puts "FAIL: no standard cells found in $design"
  exit 1
}
dict for {flavour count} $counts {
  puts [format "%-5s %8d  %5.1f%%" $flavour $count [expr {100.0 * $count / $total}]]
}
puts [format "%-5s %8d" all $total]

set share [expr {100.0 * [dict get $counts SL] / $total}]
if {$share > $limit} {
  puts [format "FAIL: SLVT share %.1f%% is above %s%%" $share $limit]
  exit 1
}
puts [format "PASS: SLVT share %.1f%% is at most %s%%" $share $limit]
