lassign $argv top source target
set ports [lrange $argv 3 end]

set input [open $source r]
set text [read $input]
close $input

# MODULE HEADER
set start [string first "module $top" $text]
if {$start < 0} {
  error "no module $top in $source"
}
set open [string first "(" $text $start]
set close [string first ");" $text $open]
set names {}
set dropped {}
foreach name [split [string range $text [expr {$open + 1}] [expr {$close - 1}]] ","] {
  set name [string trim $name]
  if {[lsearch -exact $ports $name] < 0} {
    lappend names $name
  } else {
    lappend dropped $name
  }
}
if {[llength $dropped] != [llength $ports]} {
  error "$top lacks one of the ports $ports"
}
set header [join $names ",\n    "]
set text [string replace $text [expr {$open + 1}] [expr {$close - 1}] "\n    $header"]

# DECLARATIONS
set body [string first ");" $text $open]
set end [string first "endmodule" $text $body]
set module [string range $text $body $end]
foreach port $ports {
  set pattern [format {\moutput(?:\s+wire)?((?:\s*\[[^\]]+\])?\s+%s\s*;)} $port]
  if {![regsub $pattern $module {wire\1} module]} {
    error "no output $port in module $top"
  }
}
set text [string replace $text $body $end $module]

set output [open $target w]
puts -nonewline $output $text
close $output
