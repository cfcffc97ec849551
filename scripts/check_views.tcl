source [file join [file dirname [info script]] .. flow config.tcl]

proc setting {name default} {
  expr {[info exists ::env($name)] ? $::env($name) : $default}
}

set views_dir  [setting VIEWS_DIR build/views]
set check_dir  [setting CHECK_DIR build/views_check]
set routed_def [setting ROUTED_DEF build/pnr/6_final.def]
set eq_netlist [setting EQ_NETLIST build/pnr/6_final.v]
set gds_file   [setting GDS_FILE build/pnr/6_final.gds]
set rtl_top    rtl/$design_name.sv
set modes      {func shift}
set corners    {slow fast}

# Model against flat timing, whichever is larger
set tolerance_ps    5.0
set tolerance_share 0.02

set failures 0
set checked  0

proc item {part name passed detail} {
  global failures checked
  incr checked
  if {!$passed} {
    incr failures
  }
  puts [format "%-4s %-8s %-16s %s" [expr {$passed ? "PASS" : "FAIL"}] $part $name $detail]
}

# A part that stops on an error or an unparsed line fails and the next goes on.
proc part {name body} {
  if {[catch {uplevel 1 $body} message]} {
    item $name run 0 $message
  }
}

proc read_text {path} {
  if {![file exists $path]} {
    error "missing $path"
  }
  set handle [open $path]
  fconfigure $handle -translation binary
  set text [read $handle]
  close $handle
  return $text
}

proc unparsed {path number line} {
  error "unparsed line $number of $path: [string range [string trim $line] 0 80]"
}

# Count of a list and its first few entries
proc counted {items {count 4}} {
  if {![llength $items]} {
    return 0
  }
  set shown [lrange $items 0 [expr {$count - 1}]]
  if {[llength $items] > $count} {
    lappend shown "and [expr {[llength $items] - $count}] more"
  }
  return "[llength $items] ([join $shown {, }])"
}

# RTL PORTS AND PIN PLAN

# Bit-blasted ports of the top module, name to direction
proc rtl_ports {path top} {
  set lines [split [read_text $path] \n]
  set start [lsearch -regexp $lines "^\\s*module\\s+$top\\M"]
  if {$start < 0} {
    error "no module $top in $path"
  }
  set ports [dict create]
  set inside [regexp {\(\s*$} [lindex $lines $start]]
  set inside [expr {$inside && ![regexp {#\(\s*$} [lindex $lines $start]]}]
  for {set index [expr {$start + 1}]} {$index < [llength $lines]} {incr index} {
    # Line comments and one-line block comments (lint waivers) are dropped.
    set line [regsub {//.*$} [regsub -all {/\*.*?\*/} [lindex $lines $index] ""] ""]
    if {!$inside} {
      if {[regexp {^\s*\)\s*\(\s*$} $line]} {
        set inside 1
      } elseif {![regexp {^\s*(parameter\M.*)?$} $line]} {
        unparsed $path [expr {$index + 1}] $line
      }
      continue
    }
    if {[regexp {^\s*\);\s*$} $line]} {
      return $ports
    }
    if {[regexp {^\s*$} $line]} {
      continue
    }
    if {![regexp {^\s*(input|output)\s+(?:logic\s+|wire\s+)?(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*,?\s*$} \
          $line -> direction msb lsb name]} {
      unparsed $path [expr {$index + 1}] $line
    }
    if {$msb eq ""} {
      dict set ports $name $direction
    } else {
      for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
        dict set ports $name\[$bit\] $direction
      }
    }
  }
  error "port list of $top in $path has no end"
}

# Edge and layers of the pin plan
proc planned_edge {name} {
  switch -glob -- $name {
    agu*     {return west}
    dc_*     {return north}
    ft_in_*  {return north}
    ptw_*    {return east}
    ft_out_* - apb_* - scan_* - clk - rst_n - pclk - presetn {return south}
  }
  return ""
}

proc planned_layers {name edge} {
  global pin_layers_hor pin_layers_ver feedthrough_layer
  if {[string match ft_* $name]} {
    return [list $feedthrough_layer]
  }
  return [expr {$edge in {west east} ? $pin_layers_hor : $pin_layers_ver}]
}

# ROUTED DEF READER

# Die, core rows and pin shapes, read up to the end of the pins
proc read_def_pins {path} {
  if {![file exists $path]} {
    error "missing $path"
  }
  set handle [open $path]
  set dbu 0
  set die {}
  set rows {}
  set pins [dict create]
  set number 0
  set section ""
  set name ""
  set shapes {}
  while {[gets $handle line] >= 0} {
    incr number
    if {$section eq ""} {
      if {[regexp {^UNITS DISTANCE MICRONS (\d+) ;} $line -> dbu]} {
      } elseif {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;} $line -> x1 y1 x2 y2]} {
        set die [list $x1 $y1 $x2 $y2]
      } elseif {[regexp {^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+) ;} $line -> x y nx ny sx sy]} {
        lappend rows [list $x $y [expr {$x + $nx * $sx}]]
      } elseif {[regexp {^PINS \d+ ;} $line]} {
        set section pins
      }
      continue
    }
    set line [string trim $line]
    if {$line eq "END PINS"} {
      break
    } elseif {[regexp {^- (\S+) \+ NET \S+ (?:\+ SPECIAL )?\+ DIRECTION (\S+) \+ USE (\S+)$} $line -> name direction use]} {
      dict set pins $name [dict create direction [string tolower $direction] use $use shapes {}]
      set shapes {}
    } elseif {$line eq "+ PORT"} {
    } elseif {[regexp {^\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)$} $line -> layer x1 y1 x2 y2]} {
      lappend shapes [list $layer $x1 $y1 $x2 $y2]
    } elseif {[regexp {^\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+) ;$} $line -> x y orient]} {
      set placed [dict get $pins $name shapes]
      foreach shape $shapes {
        lassign $shape layer x1 y1 x2 y2
        lassign [orient_point $orient $x1 $y1] ax ay
        lassign [orient_point $orient $x2 $y2] bx by
        lappend placed [list $layer [expr {$x + min($ax, $bx)}] [expr {$y + min($ay, $by)}] \
          [expr {$x + max($ax, $bx)}] [expr {$y + max($ay, $by)}]]
      }
      dict set pins $name shapes $placed
      set shapes {}
    } else {
      close $handle
      unparsed $path $number $line
    }
  }
  close $handle
  if {$dbu == 0 || $die eq "" || $rows eq "" || $section eq ""} {
    error "$path lacks units, die area, rows or pins"
  }

  # Rows give the core. Each is one site high, which is the row pitch.
  set ys [lsort -integer -unique [lmap row $rows {lindex $row 1}]]
  set height [expr {[llength $ys] > 1 ? [lindex $ys 1] - [lindex $ys 0] : 0}]
  set core [list [tcl::mathfunc::min {*}[lmap row $rows {lindex $row 0}]] [lindex $ys 0] \
    [tcl::mathfunc::max {*}[lmap row $rows {lindex $row 2}]] [expr {[lindex $ys end] + $height}]]
  return [dict create dbu $dbu die $die core $core pins $pins]
}

proc orient_point {orient x y} {
  switch -- $orient {
    N  {return [list $x $y]}
    S  {return [list [expr {-$x}] [expr {-$y}]]}
    W  {return [list [expr {-$y}] $x]}
    E  {return [list $y [expr {-$x}]]}
    FN {return [list [expr {-$x}] $y]}
    FS {return [list $x [expr {-$y}]]}
    FW {return [list [expr {-$y}] [expr {-$x}]]}
    FE {return [list $y $x]}
  }
  error "unknown orientation $orient"
}

# Edge of a shape on the die boundary
proc shape_edge {shape box} {
  lassign $shape layer x1 y1 x2 y2
  lassign $box bx1 by1 bx2 by2
  if {$x1 <= $bx1} {
    return west
  } elseif {$x2 >= $bx2} {
    return east
  } elseif {$y2 >= $by2} {
    return north
  } elseif {$y1 <= $by1} {
    return south
  }
  return inside
}

# LEF READER

proc read_lef_abstract {path} {
  set lines [split [read_text $path] \n]
  set macro ""
  set size {}
  set dbu 0
  set pins [dict create]
  set obs {}
  set pin ""
  set layer ""
  set in_obs 0
  set number 0
  foreach line $lines {
    incr number
    set line [regsub -all {\s+} [string trim $line] " "]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    if {[regexp {^(VERSION \S+|BUSBITCHARS "\S+"|DIVIDERCHAR "\S+"|CLASS BLOCK|FOREIGN \S+ \S+ \S+|SYMMETRY [XY R90 ]+) ;$} $line]} {
    } elseif {$line in {UNITS {END UNITS} {END LIBRARY} PORT}} {
    } elseif {[regexp {^DATABASE MICRONS (\d+) ;$} $line -> dbu]} {
    } elseif {[regexp {^MACRO (\S+)$} $line -> macro]} {
    } elseif {[regexp {^ORIGIN (\S+) (\S+) ;$} $line -> ox oy]} {
      if {$ox != 0 || $oy != 0} {
        error "$path has origin $ox $oy, which this check does not shift"
      }
    } elseif {[regexp {^SIZE (\S+) BY (\S+) ;$} $line -> width height]} {
      set size [list 0.0 0.0 $width $height]
    } elseif {[regexp {^PIN (\S+)$} $line -> pin]} {
      dict set pins $pin [dict create direction "" use "" shapes {}]
    } elseif {$pin ne "" && [regexp {^DIRECTION (\S+) ;$} $line -> direction]} {
      dict set pins $pin direction [string tolower $direction]
    } elseif {$pin ne "" && [regexp {^USE (\S+) ;$} $line -> use]} {
      dict set pins $pin use $use
    } elseif {$pin ne "" && [regexp {^SHAPE (\S+) ;$} $line]} {
    } elseif {[regexp {^LAYER (\S+) ;$} $line -> layer]} {
    } elseif {[regexp {^RECT (\S+) (\S+) (\S+) (\S+) ;$} $line -> x1 y1 x2 y2]} {
      if {$layer eq ""} {
        unparsed $path $number $line
      }
      set shape [list $layer [expr {min($x1, $x2)}] [expr {min($y1, $y2)}] [expr {max($x1, $x2)}] [expr {max($y1, $y2)}]]
      if {$in_obs} {
        lappend obs $shape
      } elseif {$pin ne ""} {
        dict with pins $pin {
          lappend shapes $shape
        }
      } else {
        unparsed $path $number $line
      }
    } elseif {$line eq "OBS"} {
      set in_obs 1
      set layer ""
    } elseif {$line eq "END"} {
      set layer ""
      set in_obs 0
    } elseif {[regexp {^END (\S+)$} $line -> closed]} {
      if {$closed eq $pin} {
        set pin ""
      } elseif {$closed ne $macro} {
        unparsed $path $number $line
      }
      set layer ""
    } else {
      unparsed $path $number $line
    }
  }
  if {$macro eq "" || $size eq "" || $dbu == 0} {
    error "$path lacks a macro, its size or units"
  }
  return [dict create macro $macro size $size dbu $dbu pins $pins obs $obs]
}

# Area of the union of rectangles within a box, by vertical slabs
proc covered_area {rects box} {
  lassign $box bx1 by1 bx2 by2
  set clipped {}
  set xs [list $bx1 $bx2]
  foreach rect $rects {
    lassign $rect x1 y1 x2 y2
    set x1 [expr {max($x1, $bx1)}]
    set y1 [expr {max($y1, $by1)}]
    set x2 [expr {min($x2, $bx2)}]
    set y2 [expr {min($y2, $by2)}]
    if {$x2 > $x1 && $y2 > $y1} {
      lappend clipped [list $x1 $y1 $x2 $y2]
      lappend xs $x1 $x2
    }
  }
  set xs [lsort -real -unique $xs]
  set area 0.0
  foreach left [lrange $xs 0 end-1] right [lrange $xs 1 end] {
    set spans [lsort -real -index 0 [lmap rect $clipped {
      lassign $rect x1 y1 x2 y2
      if {$x1 <= $left && $x2 >= $right} { list $y1 $y2 } else continue
    }]]
    set top -1e30
    set length 0.0
    foreach span $spans {
      lassign $span low high
      set low [expr {max($low, $top)}]
      if {$high > $low} {
        set length [expr {$length + $high - $low}]
        set top $high
      }
    }
    set area [expr {$area + $length * ($right - $left)}]
  }
  return $area
}

# LIBERTY READER

# Templates and pins of the one cell, with each timing group's tables
proc read_liberty_model {path} {
  set lines [split [read_text $path] \n]
  set stack {}
  set templates [dict create]
  set pins [dict create]
  set cell ""
  set number 0
  set pending ""
  foreach line $lines {
    incr number
    set line [string trim $line]
    if {[string index $line end] eq "\\"} {
      append pending [string range $line 0 end-1]
      continue
    }
    set line $pending$line
    set pending ""
    if {$line eq "" || [regexp {^/\*.*\*/$} $line]} {
      continue
    }
    if {[regexp {^(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{$} $line -> group argument]} {
      lappend stack [list $group $argument]
      switch -- $group {
        lu_table_template {
          dict set templates $argument [dict create]
        }
        cell {
          set cell $argument
        }
        pin {
          set pin $argument
          dict set pins $pin [dict create direction "" capacitance 0.0 arcs {}]
        }
        timing {
          set arc [dict create related_pin "" timing_type "" sdf_cond "" tables {}]
        }
        default {
          set table [dict create template $argument values {} index_1 {} index_2 {}]
        }
      }
      continue
    }
    if {$line eq "\}"} {
      if {![llength $stack]} {
        unparsed $path $number $line
      }
      lassign [lindex $stack end] group argument
      set stack [lrange $stack 0 end-1]
      set parent [lindex $stack end 0]
      if {$group eq "timing"} {
        dict with pins $pin {
          lappend arcs $arc
        }
      } elseif {$parent eq "timing"} {
        dict set arc tables $group $table
      }
      continue
    }
    set group [lindex $stack end 0]
    if {[regexp {^(\w+)\s*:\s*"?([^";]*)"?\s*;$} $line -> key value]} {
      if {$group eq "pin" && $key in {direction capacitance}} {
        dict set pins $pin $key $value
      } elseif {$group eq "timing" && $key in {related_pin timing_type sdf_cond}} {
        dict set arc $key $value
      } elseif {$group eq "lu_table_template" && [string match variable_* $key]} {
        dict set templates [lindex $stack end 1] $key $value
      }
    } elseif {[regexp {^(\w+)\s*\((.*)\)\s*;$} $line -> key arguments]} {
      set numbers [lmap row [regexp -all -inline {"[^"]*"} $arguments] {
        split [string trim $row \"] ,
      }]
      if {$group eq "lu_table_template" && [string match index_* $key]} {
        dict set templates [lindex $stack end 1] $key [lindex $numbers 0]
      } elseif {[lindex $stack end-1 0] eq "timing" && $key eq "values"} {
        dict set table values $numbers
      } elseif {[lindex $stack end-1 0] eq "timing" && [string match index_* $key]} {
        dict set table $key [lindex $numbers 0]
      }
    } else {
      unparsed $path $number $line
    }
  }
  if {[llength $stack] || $cell eq ""} {
    error "$path ends inside a group or has no cell"
  }
  return [dict create cell $cell templates $templates pins $pins]
}

# Linear in each index, and straight on past the ends
proc interpolate {axis values x} {
  if {[llength $axis] < 2} {
    return [lindex $values 0]
  }
  set last [expr {[llength $axis] - 2}]
  for {set index 0} {$index < $last && $x > [lindex $axis $index+1]} {incr index} {}
  set x1 [lindex $axis $index]
  set x2 [lindex $axis $index+1]
  set v1 [lindex $values $index]
  set v2 [lindex $values $index+1]
  return [expr {$v1 + ($v2 - $v1) * ($x - $x1) / double($x2 - $x1)}]
}

proc table_value {model table inputs} {
  set template [dict get $table template]
  set rows [dict get $table values]
  if {$template eq "scalar"} {
    return [lindex $rows 0 0]
  }
  set variables [dict get $model templates $template]
  foreach axis {1 2} {
    set index($axis) [dict get $table index_$axis]
    if {$index($axis) eq "" && [dict exists $variables index_$axis]} {
      set index($axis) [dict get $variables index_$axis]
    }
    set input($axis) 0.0
    if {[dict exists $variables variable_$axis]} {
      set input($axis) [dict get $inputs [dict get $variables variable_$axis]]
    }
  }
  if {[llength $rows] == 1} {
    return [interpolate $index(1) [lindex $rows 0] $input(1)]
  }
  set column [lmap row $rows {interpolate $index(2) $row $input(2)}]
  return [interpolate $index(1) $column $input(1)]
}

# FLAT TIMING READER

proc read_flat {path} {
  set flat [dict create clocks {} slews {} loads {} values {} unread {}]
  set number 0
  foreach line [split [string trimright [read_text $path] \n] \n] {
    incr number
    if {[regexp {^corner (\S+)$} $line -> corner]} {
      dict set flat corner $corner
    } elseif {[regexp {^clock (\S+) (\S+) (\S+)$} $line -> clock period source]} {
      dict set flat clocks $clock [dict create period $period source $source]
    } elseif {[regexp {^slew (\S+) (\S+) (\S+)$} $line -> port rise fall]} {
      dict set flat slews $port [dict create rise $rise fall $fall]
    } elseif {[regexp {^load (\S+) (\S+)$} $line -> port load]} {
      dict set flat loads $port $load
    } elseif {[regexp {^(input|output) (\S+) (\S+) (rise|fall) (max|min) (\S+)$} $line -> direction port clock rf side value]} {
      dict set flat values [list $port $clock $rf $side] $value
    } elseif {[regexp {^unclocked \S+ \S+ \S+$} $line]} {
    } elseif {[regexp {^unread (\S+)$} $line -> port]} {
      dict lappend flat unread $port
    } else {
      unparsed $path $number $line
    }
  }
  return $flat
}

# Port groups of the model comparison
proc port_group {name} {
  switch -glob -- $name {
    agu*  {return agu}
    dc_*  {return dc}
    ptw_* {return ptw}
    ft_*  {return ft}
    apb_* {return apb}
    clk - pclk - rst_n - presetn - scan_* {return control}
  }
  return ""
}

# Cell delay derates of the SDC, which the chip applies to the model's
# delay arcs. The constraint arcs already contain the block's own.
proc sdc_derates {path} {
  set derates [dict create]
  foreach line [split [read_text $path] \n] {
    if {[regexp {^\s*set_timing_derate\s+-(early|late)\s+(\S+)\s+-cell_delay\s*$} $line -> side value]} {
      dict set derates $side $value
    }
  }
  if {[dict size $derates] != 2} {
    error "no global early and late cell derates in $path"
  }
  return $derates
}

# NETLIST READER

# Instances by name, statement text with blanks collapsed, and the other
# statements (ports, wires, assignments) as a sorted list
proc netlist_statements {path} {
  set text [read_text $path]
  set text [regsub -all {//[^\n]*} $text ""]
  set text [regsub -all {/\*.*?\*/} $text ""]
  set instances [dict create]
  set others {}
  set modules 0
  foreach statement [split $text ";"] {
    set statement [string trim [regsub -all {\s+} $statement " "]]
    if {[regexp {^endmodule\s*(.*)$} $statement -> statement]} {
      if {$statement eq ""} {
        continue
      }
    }
    if {$statement eq ""} {
      continue
    }
    if {[regexp {^module } $statement]} {
      incr modules
      lappend others $statement
    } elseif {[regexp {^(input|output|inout|wire|assign|supply0|supply1) } $statement]} {
      lappend others $statement
    } elseif {[regexp {^(\S+) (\\\S+ |\S+ ?)\((.*)\)$} $statement -> master name connections]} {
      dict set instances [string trim $name] [list $master $connections]
    } else {
      error "unparsed statement in $path: [string range $statement 0 80]"
    }
  }
  if {$modules != 1} {
    error "$path holds $modules modules, where one flat module is expected"
  }
  return [list $instances [lsort $others]]
}

proc physical {master} {
  foreach pattern $::physical_cells {
    if {[string match $pattern $master]} {
      return 1
    }
  }
  return 0
}

# RTL PORTS

set ports [dict create]
part rtl {
  set ports [rtl_ports $rtl_top $design_name]
  item rtl ports 1 "[dict size $ports] port bits in $rtl_top"
}

# FILES

set view_files [list $views_dir/$design_name.lef $views_dir/$design_name.v $views_dir/$design_name.spef \
  $views_dir/$design_name.pins $gds_file]
foreach corner $corners {
  lappend view_files $views_dir/${design_name}_$corner.lib
}
foreach mode $modes {
  lappend view_files $views_dir/$design_name.$mode.sdc
}
set missing [lmap path $view_files {
  if {[file exists $path] && [file size $path] > 0} continue
  set path
}]
item files present [expr {![llength $missing]}] \
  [expr {[llength $missing] ? "missing or empty [counted $missing 8]" : "[llength $view_files] views"}]

set def [dict create]
part def {
  set def [read_def_pins $routed_def]
}

# LEF ABSTRACT

part lef {
  set lef [read_lef_abstract $views_dir/$design_name.lef]
  set def_dbu [dict get $def dbu]
  set lef_pins [dict get $lef pins]
  set def_pins [dict get $def pins]
  set size [dict get $lef size]
  set die [lmap value [dict get $def die] {expr {double($value) / $def_dbu}}]
  lassign $die die_x die_y

  item lef macro [expr {[dict get $lef macro] eq $design_name}] "macro [dict get $lef macro]"
  set die_size [list [expr {[lindex $die 2] - $die_x}] [expr {[lindex $die 3] - $die_y}]]
  item lef size [expr {abs([lindex $size 2] - [lindex $die_size 0]) < 0.001 && abs([lindex $size 3] - [lindex $die_size 1]) < 0.001}] \
    "[lindex $size 2] x [lindex $size 3] um, die [join $die_size { x }] um"

  # Ports against the RTL
  set absent {}
  set wrong_direction {}
  dict for {name direction} $ports {
    if {![dict exists $lef_pins $name]} {
      lappend absent $name
    } elseif {[dict get $lef_pins $name direction] ne $direction} {
      lappend wrong_direction "$name [dict get $lef_pins $name direction]"
    }
  }
  set extra [lmap name [dict keys $lef_pins] {
    if {[dict exists $ports $name] || $name in {VDD VSS}} continue
    set name
  }]
  item lef ports [expr {![llength $absent] && ![llength $extra] && ![llength $wrong_direction]}] \
    "[dict size $ports] RTL port bits; absent [counted $absent], extra [counted $extra], wrong direction [counted $wrong_direction]"

  # Shapes against the routed DEF, in the die's frame
  set moved {}
  dict for {name direction} $ports {
    if {![dict exists $lef_pins $name] || ![dict exists $def_pins $name]} {
      continue
    }
    set from_lef [lsort [lmap shape [dict get $lef_pins $name shapes] {
      lassign $shape layer x1 y1 x2 y2
      format "%s %.3f %.3f %.3f %.3f" $layer $x1 $y1 $x2 $y2
    }]]
    set from_def [lsort [lmap shape [dict get $def_pins $name shapes] {
      lassign $shape layer x1 y1 x2 y2
      format "%s %.3f %.3f %.3f %.3f" $layer [expr {double($x1) / $def_dbu - $die_x}] [expr {double($y1) / $def_dbu - $die_y}] \
        [expr {double($x2) / $def_dbu - $die_x}] [expr {double($y2) / $def_dbu - $die_y}]
    }]]
    if {$from_lef ne $from_def} {
      lappend moved "$name {$from_lef} against DEF {$from_def}"
    }
  }
  set missing_def [lmap name [dict keys $ports] {
    if {[dict exists $def_pins $name]} continue
    set name
  }]
  item lef routed [expr {![llength $moved] && ![llength $missing_def]}] \
    "pin shapes equal to $routed_def; differ [counted $moved 2]; not in the DEF [counted $missing_def]"

  # Edges and layers of the pin plan
  set edge_faults {}
  set layer_faults {}
  set counts [dict create]
  dict for {name direction} $ports {
    if {![dict exists $lef_pins $name]} {
      continue
    }
    set planned [planned_edge $name]
    foreach shape [dict get $lef_pins $name shapes] {
      set edge [shape_edge $shape $size]
      set layer [lindex $shape 0]
      dict incr counts "$edge $layer"
      if {$planned eq "" || $edge ne $planned} {
        lappend edge_faults "$name on $edge (plan [expr {$planned eq {} ? {none} : $planned}])"
      }
      if {$layer ni [planned_layers $name $planned]} {
        lappend layer_faults "$name on $layer (plan [join [planned_layers $name $planned] /])"
      }
    }
  }
  set summary [join [lmap {key count} [lsort -stride 2 $counts] {format "%s %d" $key $count}] ", "]
  item lef edges [expr {![llength $edge_faults]}] "faults [counted $edge_faults]; $summary"
  item lef layers [expr {![llength $layer_faults]}] "faults [counted $layer_faults]"

  # The AGU window in the middle of the west edge, and each feedthrough exit
  # straight below its entry
  set die_height [lindex $size 3]
  set low [expr {$die_height / 2 - $agu_span / 2}]
  set high [expr {$die_height / 2 + $agu_span / 2}]
  set outside {}
  set skewed {}
  dict for {name direction} $ports {
    if {![dict exists $lef_pins $name]} {
      continue
    }
    if {[string match agu* $name]} {
      foreach shape [dict get $lef_pins $name shapes] {
        lassign $shape layer x1 y1 x2 y2
        if {$y1 < $low || $y2 > $high} {
          lappend outside "$name at y [format %.3f $y1]"
        }
      }
    }
    if {[string match ft_in_* $name]} {
      set exit [string map {ft_in_ ft_out_} $name]
      if {![dict exists $lef_pins $exit]} {
        lappend skewed "$name without $exit"
        continue
      }
      set entry_x [lmap shape [dict get $lef_pins $name shapes] {expr {([lindex $shape 1] + [lindex $shape 3]) / 2}}]
      set exit_x [lmap shape [dict get $lef_pins $exit shapes] {expr {([lindex $shape 1] + [lindex $shape 3]) / 2}}]
      if {[llength $entry_x] != 1 || [llength $exit_x] != 1 || abs($entry_x - $exit_x) > 0.0005} {
        lappend skewed "$name x $entry_x, $exit x $exit_x"
      }
    }
  }
  item lef agu_window [expr {![llength $outside]}] \
    [format "y %.3f to %.3f um; outside %s" $low $high [counted $outside]]
  item lef feedthrough [expr {![llength $skewed]}] "ft_in_ above ft_out_ bit for bit; faults [counted $skewed]"

  # Supplies on the top mesh layer
  foreach {supply use} {VDD POWER VSS GROUND} {
    if {![dict exists $lef_pins $supply]} {
      item lef $supply 0 "no pin $supply"
      continue
    }
    set shapes [dict get $lef_pins $supply shapes]
    set layers [lsort -unique [lmap shape $shapes {lindex $shape 0}]]
    item lef $supply [expr {[llength $shapes] > 0 && $layers eq "M9" && [dict get $lef_pins $supply use] eq $use}] \
      "[llength $shapes] shapes on [join $layers /], use [dict get $lef_pins $supply use]"
  }

  # Blockages over the core on every layer the block routes on
  set core [lmap value [dict get $def core] {expr {double($value) / $def_dbu}}]
  set core [list [expr {[lindex $core 0] - $die_x}] [expr {[lindex $core 1] - $die_y}] \
    [expr {[lindex $core 2] - $die_x}] [expr {[lindex $core 3] - $die_y}]]
  set core_area [expr {([lindex $core 2] - [lindex $core 0]) * ([lindex $core 3] - [lindex $core 1])}]
  regexp {M(\d+)-M(\d+)} $signal_layers -> lowest highest
  set open_layers {}
  for {set level 1} {$level <= $highest} {incr level} {
    set rects [lmap shape [dict get $lef obs] {
      if {[lindex $shape 0] ne "M$level"} continue
      lrange $shape 1 4
    }]
    set share [expr {[covered_area $rects $core] / $core_area}]
    if {$share < 0.9999} {
      lappend open_layers [format "M%d %.2f%%" $level [expr {100 * $share}]]
    }
  }
  item lef obstruction [expr {![llength $open_layers]}] \
    [format "M1 to M%d over the core %.3f %.3f %.3f %.3f; not covered: %s" $highest {*}$core \
      [expr {[llength $open_layers] ? [join $open_layers ", "] : "none"}]]
}

# PIN LISTING

part pins {
  set path $views_dir/$design_name.pins
  set def_dbu [dict get $def dbu]
  set def_pins [dict get $def pins]
  lassign [dict get $def die] die_x1 die_y1 die_x2 die_y2
  set die_box [list $die_x1 $die_y1 $die_x2 $die_y2]
  set listed [dict create]
  set number 0
  set header 0
  foreach line [split [string trimright [read_text $path] \n] \n] {
    incr number
    if {[string index $line 0] eq "#"} {
      continue
    }
    if {[regexp {^port\s+direction\s+edge\s+layer\s+x_um\s+y_um\s*$} $line]} {
      incr header
      continue
    }
    if {![regexp {^(\S+)\s+(input|output|inout)\s+(west|east|north|south|inside)\s+(\S+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s*$} \
          $line -> name direction edge layer x y]} {
      unparsed $path $number $line
    }
    dict lappend listed $name [list $direction $edge $layer $x $y]
  }
  if {$header != 1} {
    error "$path has $header header lines"
  }

  set faults {}
  dict for {name direction} $ports {
    if {![dict exists $listed $name]} {
      lappend faults "$name not listed"
      continue
    }
    if {![dict exists $def_pins $name]} {
      lappend faults "$name not in the DEF"
      continue
    }
    set expected [lsort [lmap shape [dict get $def_pins $name shapes] {
      lassign $shape layer x1 y1 x2 y2
      format "%s %s %s %.3f %.3f" $direction [shape_edge $shape $die_box] $layer \
        [expr {(($x1 + $x2) / 2 - $die_x1) / double($def_dbu)}] [expr {(($y1 + $y2) / 2 - $die_y1) / double($def_dbu)}]
    }]]
    set found [lsort [lmap entry [dict get $listed $name] {
      lassign $entry dir edge layer x y
      format "%s %s %s %.3f %.3f" $dir $edge $layer $x $y
    }]]
    if {$found ne $expected} {
      lappend faults "$name {$found} against {$expected}"
    } elseif {[lindex $found 0 1] ne [planned_edge $name]} {
      lappend faults "$name on [lindex $found 0 1] (plan [planned_edge $name])"
    }
  }
  set extra [lmap name [dict keys $listed] {
    if {[dict exists $ports $name]} continue
    set name
  }]
  item pins listing [expr {![llength $faults] && ![llength $extra]}] \
    "[dict size $listed] ports listed against the RTL, the routed DEF and the plan; faults [counted $faults 2]; extra [counted $extra]"
}

# NETLIST

part netlist {
  lassign [netlist_statements $views_dir/$design_name.v] view_instances view_others
  lassign [netlist_statements $eq_netlist] proved_instances proved_others
  set dropped [dict create view 0 proved 0]
  foreach side {view proved} {
    set kept [dict create]
    dict for {name entry} [set ${side}_instances] {
      if {[physical [lindex $entry 0]]} {
        dict incr dropped $side
      } else {
        dict set kept $name $entry
      }
    }
    set ${side}_instances $kept
  }
  set differ {}
  dict for {name entry} $proved_instances {
    if {![dict exists $view_instances $name]} {
      lappend differ "$name missing"
    } elseif {[dict get $view_instances $name] ne $entry} {
      lappend differ "$name [lindex [dict get $view_instances $name] 0] against [lindex $entry 0]"
    }
  }
  dict for {name entry} $view_instances {
    if {![dict exists $proved_instances $name]} {
      lappend differ "$name extra"
    }
  }
  item netlist cells [expr {![llength $differ]}] \
    "[dict size $view_instances] cells against [dict size $proved_instances] in $eq_netlist, physical-only left out [dict get $dropped view] and [dict get $dropped proved]; differ [counted $differ]"
  set other_differ [expr {$view_others ne $proved_others}]
  set detail "[llength $view_others] port, net and assignment statements"
  if {$other_differ} {
    set view_set [dict create {*}[concat {*}[lmap statement $view_others {list $statement 1}]]]
    set proved_set [dict create {*}[concat {*}[lmap statement $proved_others {list $statement 1}]]]
    set only_view [lmap statement $view_others {if {[dict exists $proved_set $statement]} continue; set statement}]
    set only_proved [lmap statement $proved_others {if {[dict exists $view_set $statement]} continue; set statement}]
    append detail "; only in the view [counted $only_view 2]; only in the proved [counted $only_proved 2]"
  }
  item netlist nets [expr {!$other_differ}] $detail
}

# SDC

foreach mode $modes {
  part sdc {
    set delivered [read_text $views_dir/$design_name.$mode.sdc]
    set source [read_text constraints/$mode.sdc]
    if {$delivered eq $source} {
      item sdc $mode 1 "[string length $delivered] bytes, identical to constraints/$mode.sdc"
    } else {
      set line 1
      foreach a [split $delivered \n] b [split $source \n] {
        if {$a ne $b} {
          break
        }
        incr line
      }
      item sdc $mode 0 "differs from constraints/$mode.sdc at line $line"
    }
  }
}

# LIBERTY AGAINST FLAT TIMING

# For an input, the flat run gives the required time R at the port with the
# clock uncertainty taken out, counted from the clock's edge at its port. The
# model's setup arc must equal T - R (T the period) and its hold arc the
# early required time. For an output, the model's clock-to-output arc times
# the SDC's cell derate must equal the flat arrival, late and early. Its load
# index counts the pin's own capacitance, which is added to the SDC load.
set derates [dict create]
part liberty {
  set derates [sdc_derates constraints/func.sdc]
}

foreach corner $corners {
  part liberty {
    set model [read_liberty_model $views_dir/${design_name}_$corner.lib]
    set flat [read_flat $check_dir/flat_$corner.txt]
    if {[dict get $flat corner] ne $corner} {
      error "$check_dir/flat_$corner.txt is of corner [dict get $flat corner]"
    }
    set clocks [dict get $flat clocks]
    set source_clock [dict create]
    dict for {clock entry} $clocks {
      dict set source_clock [dict get $entry source] $clock
    }
    set model_pins [dict get $model pins]
    set values [dict get $flat values]
    set slews [dict get $flat slews]

    # Model arcs by port, clock, kind and edge
    set arcs [dict create]
    set ignored [dict create]
    dict for {name pin} $model_pins {
      foreach arc [dict get $pin arcs] {
        set type [dict get $arc timing_type]
        set related [dict get $arc related_pin]
        if {$name in [dict keys $source_clock] && $type in {min_pulse_width minimum_period min_clock_tree_path max_clock_tree_path}} {
          dict incr ignored $type
          continue
        }
        if {![dict exists $source_clock $related]} {
          error "$name has a $type arc from $related, which is no clock of the flat run"
        }
        set clock [dict get $source_clock $related]
        switch -- $type {
          setup_rising - recovery_rising {
            set pairs {rise rise_constraint fall fall_constraint}
            set kind setup
          }
          hold_rising - removal_rising {
            set pairs {rise rise_constraint fall fall_constraint}
            set kind hold
          }
          rising_edge {
            set pairs {rise cell_rise fall cell_fall}
            set kind [expr {[dict get $arc sdf_cond] eq "" ? "late" : "early"}]
          }
          default {
            error "$name has a $type arc, which this check does not compare"
          }
        }
        foreach {rf table_name} $pairs {
          if {![dict exists $arc tables $table_name]} {
            error "$name $type arc has no $table_name table"
          }
          set clock_slew [dict get $slews $related rise]
          set port_slew [dict get $slews $name $rf]
          set load [expr {[dict exists $flat loads $name] ? [dict get $flat loads $name] + [dict get $pin capacitance] : 0.0}]
          set inputs [dict create related_pin_transition $clock_slew constrained_pin_transition $port_slew \
            input_net_transition $clock_slew total_output_net_capacitance $load]
          dict set arcs [list $name $clock $kind $rf] [table_value $model [dict get $arc tables $table_name] $inputs]
        }
      }
    }

    # Flat figures in the same terms
    set expected [dict create]
    dict for {key value} $values {
      lassign $key name clock rf side
      set period [dict get $clocks $clock period]
      if {![dict exists $model_pins $name]} {
        dict set expected [list $name $clock absent $rf] $value
      } elseif {[dict get $model_pins $name direction] eq "input"} {
        if {$side eq "max"} {
          dict set expected [list $name $clock setup $rf] [expr {$period - $value}]
        } else {
          dict set expected [list $name $clock hold $rf] $value
        }
      } else {
        dict set expected [list $name $clock [expr {$side eq "max" ? "late" : "early"}] $rf] $value
      }
    }

    set groups {agu dc ptw ft apb control}
    foreach group $groups {
      foreach kind {setup hold late early} {
        set worst($group,$kind) {}
        set largest($group,$kind) {0.0 {}}
      }
      set group_faults($group) {}
    }
    set stray {}
    foreach key [lsort -unique [concat [dict keys $arcs] [dict keys $expected]]] {
      lassign $key name clock kind rf
      set group [port_group $name]
      if {$group eq ""} {
        lappend stray $name
        continue
      }
      if {$kind eq "absent"} {
        lappend group_faults($group) "$name: no pin in the model"
        continue
      }
      if {![dict exists $arcs $key]} {
        lappend group_faults($group) "$name $kind $rf: no model arc"
        continue
      }
      if {![dict exists $expected $key]} {
        lappend group_faults($group) "$name $kind $rf: no flat path"
        continue
      }
      set modelled [dict get $arcs $key]
      if {$kind eq "late" || $kind eq "early"} {
        set modelled [expr {$modelled * [dict get $derates $kind]}]
      }
      set measured [dict get $expected $key]
      set difference [expr {$modelled - $measured}]
      set limit [expr {max($tolerance_ps, $tolerance_share * abs($measured))}]
      if {abs($difference) > $limit} {
        lappend group_faults($group) [format "%s %s %s: model %.1f, flat %.1f ps" $name $kind $rf $modelled $measured]
      }
      if {abs($difference) >= abs([lindex $largest($group,$kind) 0])} {
        set largest($group,$kind) [list $difference $name]
      }
      set better [expr {$kind eq "early" ? "min" : "max"}]
      if {$worst($group,$kind) eq "" || [tcl::mathfunc::$better $modelled [lindex $worst($group,$kind) 0]] != [lindex $worst($group,$kind) 0]} {
        set worst($group,$kind) [list $modelled $name]
      }
    }
    item liberty $corner [expr {![llength $stray]}] \
      "[dict size $arcs] model figures, [dict size $expected] flat; ports in no group [counted $stray]; unread inputs [counted [dict get $flat unread]]; clock pin arcs not compared: [join [dict keys $ignored] {, }]"
    foreach group $groups {
      set text {}
      foreach kind {setup hold late early} label {setup hold clk-out_late clk-out_early} {
        if {$worst($group,$kind) eq ""} {
          lappend text "$label none"
        } else {
          lassign $worst($group,$kind) value name
          lassign $largest($group,$kind) difference where
          lappend text [format "%s %.1f (%s) diff %+.1f (%s)" $label $value $name $difference $where]
        }
      }
      item liberty "$corner $group" [expr {![llength $group_faults($group)]}] \
        "[join $text {; }]; over tolerance [counted $group_faults($group) 2]"
    }
  }
}

puts [format "check_views: %d of %d items pass" [expr {$checked - $failures}] $checked]
exit [expr {$failures > 0}]
