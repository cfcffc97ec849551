source [file join [file dirname [info script]] .. flow config.tcl]

set corner     [expr {[info exists ::env(BUS_CORNER)] ? $::env(BUS_CORNER) : "slow"}]
set input_def  [expr {[info exists ::env(INPUT_DEF)] ? $::env(INPUT_DEF) : "build/pnr/6_final.def"}]
set input_spef [expr {[info exists ::env(INPUT_SPEF)] ? $::env(INPUT_SPEF) : "build/pnr/6_final.spef"}]
set output_dir [expr {[info exists ::env(BUS_PLAN_DIR)] ? $::env(BUS_PLAN_DIR) : "build/bus_plan"}]
set sdc_file   constraints/func.sdc

set feedthrough_width 300               ;# 256 data, 32 ECC, 12 control

set failures {}
proc fail {message} {
  lappend ::failures $message
  puts "FAIL $message"
}

# INPUTS

switch $corner {
  slow    {set libs $slow_libs; set path_delay max; set check setup}
  fast    {set libs $fast_libs; set path_delay min; set check hold}
  default {puts "FAIL BUS_CORNER is $corner, not slow or fast"; exit 1}
}
foreach path [list $input_def $input_spef $sdc_file] {
  if {![file isfile $path]} {
    puts "FAIL input $path does not exist"
    exit 1
  }
}
file mkdir $output_dir
set input_times [lmap path [list $input_def $input_spef] {file mtime $path}]

# DESIGN AT ONE CORNER

# OpenSTA mixes the corners when several are loaded, so each session reads the
# libraries of one corner only and the two results are merged afterwards.
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib $libs {
  read_liberty $lib
}
read_def $input_def
read_spef $input_spef
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc plain {name} {
  return [string map {\\ {}} $name]
}

# REGIONS

# The macro field is the box around the L2 macros. The bands lie beside it
# inside the core, and a point is named after the first region that holds it.
set die  [$block getDieArea]
set core [$block getCoreArea]
set l2_macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_l2_master} {
    lappend l2_macros $inst
  }
}
if {[llength $l2_macros] != $sram_l2_count} {
  fail "found [llength $l2_macros] $sram_l2_master macros, expected $sram_l2_count"
}
if {[llength $l2_macros] == 0} {
  exit 1
}
set field [list 1e12 1e12 -1e12 -1e12]
foreach inst $l2_macros {
  set box [$inst getBBox]
  set field [list [expr {min([lindex $field 0], [$box xMin])}] [expr {min([lindex $field 1], [$box yMin])}] \
                  [expr {max([lindex $field 2], [$box xMax])}] [expr {max([lindex $field 3], [$box yMax])}]]
}
lassign $field field_llx field_lly field_urx field_ury

proc region {x y} {
  global core field_llx field_lly field_urx field_ury
  if {$x < [$core xMin] || $x > [$core xMax] || $y < [$core yMin] || $y > [$core yMax]} {
    return "outside the core"
  }
  if {$x < $field_llx} {
    return "west band"
  }
  if {$x > $field_urx} {
    return "east of the field"
  }
  if {$y > $field_ury} {
    return "north band"
  }
  if {$y < $field_lly} {
    return "south band"
  }
  return "macro field"
}

# Counts, box and regions of a list of placed points {name x y}
proc spread {points} {
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set regions [lsort -unique [lmap point $points {region [lindex $point 1] [lindex $point 2]}]]
  return [dict create count [llength $points] \
    box [list [um [tcl::mathfunc::min {*}$xs]] [um [tcl::mathfunc::min {*}$ys]] \
              [um [tcl::mathfunc::max {*}$xs]] [um [tcl::mathfunc::max {*}$ys]]] \
    regions $regions names [lmap point $points {lindex $point 0}]]
}

# PINS

proc edge_of {box} {
  global die
  if {[$box yMax] >= [$die yMax]} {
    return north
  }
  if {[$box yMin] <= [$die yMin]} {
    return south
  }
  if {[$box xMin] <= [$die xMin]} {
    return west
  }
  if {[$box xMax] >= [$die xMax]} {
    return east
  }
  return inside
}

# Name, x, y, layer and edge of a block pin
proc pin_place {bterm} {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lassign [centre $box] x y
      return [list [$bterm getName] [um $x] [um $y] [[$box getTechLayer] getName] [edge_of $box]]
    }
  }
  return [list [$bterm getName] {} {} {} unplaced]
}

proc block_pins {pattern} {
  set named {}
  foreach bterm [$::block getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend named [list [$bterm getName] $bterm]
    }
  }
  return [lmap pair [lsort -dictionary -index 0 $named] {lindex $pair 1}]
}

proc bit_index {name} {
  if {[regexp {^(.*)\[(\d+)\]$} $name -> base index]} {
    return [list $base $index]
  }
  return [list $name {}]
}

# Pin groups by base name: name, direction, count, edge, layers, range along the edge
proc pin_groups {patterns} {
  set groups [dict create]
  foreach pattern $patterns {
    set bterms [block_pins $pattern]
    if {[llength $bterms] == 0} {
      fail "pins $pattern: no block pin matches"
      continue
    }
    foreach bterm $bterms {
      lassign [pin_place $bterm] name x y layer edge
      lassign [bit_index $name] base index
      dict lappend groups $base [list $index [string tolower [$bterm getIoType]] $x $y $layer $edge]
    }
  }
  set rows {}
  foreach base [lsort -dictionary [dict keys $groups]] {
    set pins [dict get $groups $base]
    set indices [lsearch -all -inline -not [lmap pin $pins {lindex $pin 0}] {}]
    set label $base
    if {[llength $indices] > 0} {
      set label "$base\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\]"
    }
    set edges  [lsort -unique [lmap pin $pins {lindex $pin 5}]]
    set layers [lsort -unique [lmap pin $pins {lindex $pin 4}]]
    set along  [expr {[lindex $edges 0] in {north south} ? 2 : 3}]
    set values [lmap pin $pins {lindex $pin $along}]
    if {"unplaced" in $edges} {
      fail "pins $base: not placed"
      continue
    }
    lappend rows [list $label [lindex $pins 0 1] [llength $pins] [join $edges ", "] [join $layers ", "] \
      [expr {$along == 2 ? "x" : "y"}] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  }
  return $rows
}

# FEEDTHROUGH

# Scan stitching joins station flops to each other through SI, and those pins
# are timed in every mode, so paths and loads on the test pins are left out.
# A chain may also end on a station flop, whose output then drives a scan_out
# pin too.
set test_pins  {SI SE}
set test_ports {scan_out*}

# Registers, macros and output pins reached from a net through logic
proc data_loads {net} {
  set loads {}
  set queue [list $net]
  set seen [dict create]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    if {[dict size $seen] > 64} {
      error "[$net getName] fans out through more than 64 nets"
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && ![string match $::test_ports [$bterm getName]]} {
        lappend loads [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst   [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isSequential] || [$master isBlock]} {
        set pin [[$iterm getMTerm] getName]
        if {$pin ni $::test_pins} {
          lappend loads [list $inst $pin]
        }
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $loads
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Each bit must pass exactly two flops from its ft_in_ pin to the ft_out_ pin
# of the same name, on the D pins and through no other register.
set ft_inputs  [block_pins ft_in_*]
set ft_outputs [block_pins ft_out_*]
if {[llength $ft_inputs] != $feedthrough_width || [llength $ft_outputs] != $feedthrough_width} {
  fail "feedthrough: [llength $ft_inputs] ft_in_ and [llength $ft_outputs] ft_out_ pins, expected $feedthrough_width each"
}

set station_flops [dict create 1 {} 2 {}]
set bit_flops [dict create]
set broken_bits 0
foreach bterm $ft_inputs {
  set name     [$bterm getName]
  set expected [string map {ft_in_ ft_out_} $name]
  set net      [$bterm getNet]
  set flops    {}
  set fault    ""
  for {set stage 1} {$stage <= 3 && $fault eq ""} {incr stage} {
    if {$net eq "NULL"} {
      set fault "stage $stage has no net"
      break
    }
    if {[catch {data_loads $net} loads]} {
      set fault $loads
      break
    }
    set registers [lsearch -all -inline -not -index 0 $loads port]
    set ports     [lmap load [lsearch -all -inline -index 0 $loads port] {lindex $load 1}]
    if {$stage < 3} {
      if {[llength $registers] != 1 || [llength $ports] != 0 || [lindex $registers 0 1] ne "D"} {
        set fault "after [llength $flops] flops reaches [llength $registers] register pins and [llength $ports] pins"
        break
      }
      set inst [lindex $registers 0 0]
      lappend flops $inst
      set net [output_net $inst]
    } elseif {[llength $registers] != 0 || $ports ne [list $expected]} {
      set fault "after 2 flops reaches [llength $registers] more register pins and pins {$ports}, not $expected"
    }
  }
  if {$fault ne ""} {
    incr broken_bits
    fail "feedthrough $name: $fault"
    continue
  }
  dict lappend station_flops 1 [lindex $flops 0]
  dict lappend station_flops 2 [lindex $flops 1]
  dict set bit_flops $name $flops
}

# A station group is one pipeline stage in one region. The plan has exactly two,
# one per stage, each of one flop per bit and inside the outline.
set station_groups [dict create]
set ft_stations [dict create]
foreach stage {1 2} {
  set flops [dict get $station_flops $stage]
  if {[llength [lsort -unique $flops]] != [llength $flops]} {
    fail "feedthrough station $stage: flops shared between bits"
  }
  set points {}
  foreach inst $flops {
    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED FIXED COVER}} {
      fail "feedthrough station $stage: [plain [$inst getName]] is not placed"
      continue
    }
    set box [$inst getBBox]
    lassign [centre $box] x y
    set place [region $x $y]
    if {[$box xMin] < [$die xMin] || [$box xMax] > [$die xMax] || [$box yMin] < [$die yMin] || [$box yMax] > [$die yMax]} {
      set place "outside the outline"
    }
    if {$place in {"outside the core" "outside the outline"}} {
      fail [format "feedthrough station %d: %s at (%.3f, %.3f) um is %s" $stage [plain [$inst getName]] [um $x] [um $y] $place]
    }
    dict lappend station_groups "$stage $place" [plain [$inst getName]]
    lappend points [list [plain [$inst getName]] $x $y]
  }
  if {[llength $points] > 0} {
    dict set ft_stations $stage [spread $points]
  }
}
set group_count [dict size $station_groups]
if {$group_count != 2 || $broken_bits > 0 ||
    [llength [dict get $station_flops 1]] != $feedthrough_width ||
    [llength [dict get $station_flops 2]] != $feedthrough_width} {
  fail "feedthrough: $group_count station groups ([join [dict keys $station_groups] {, }]) and $broken_bits broken bits, expected 2 groups of $feedthrough_width flops"
}
puts [format "feedthrough: %d bits, %d station groups: %s" \
  [llength [dict get $station_flops 2]] $group_count \
  [join [lmap key [dict keys $station_groups] {format "station %s (%d %s)" $key [llength [dict get $station_groups $key]] [expr {[llength [dict get $station_groups $key]] == 1 ? "flop" : "flops"}]}] ", "]]

# Pins at the neighbours' positions: ft_in_ on the north edge straight above
# the ft_out_ bit of the same name on the south edge, both on the bus layer.
set ft_pins {}
foreach bterm $ft_inputs {
  set input  [pin_place $bterm]
  set name   [lindex $input 0]
  set other  [$block findBTerm [string map {ft_in_ ft_out_} $name]]
  if {$other eq "NULL"} {
    continue
  }
  set output [pin_place $other]
  lappend ft_pins $input $output
  if {[lindex $input 4] ne "north" || [lindex $output 4] ne "south" ||
      [lindex $input 3] ne $feedthrough_layer || [lindex $output 3] ne $feedthrough_layer ||
      [lindex $input 1] eq "" || [lindex $output 1] eq "" ||
      abs([lindex $input 1] - [lindex $output 1]) > 0.5 / $dbu} {
    fail "feedthrough pins $name and [lindex $output 0]: $input against $output"
  }
}

# Pin columns: the D pins of both station flops and the output pin that drives
# the run lie under the bit's pins, nearer to its own track than to the next.
set column_faults 0
dict for {name flops} $bit_flops {
  set x [lindex [pin_place [$block findBTerm $name]] 1]
  lassign $flops first second
  set pins [list [$first findITerm D] [$second findITerm D]]
  foreach iterm [[[$second findITerm D] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend pins $iterm
    }
  }
  foreach iterm $pins {
    set offset [expr {[um [lindex [centre [$iterm getBBox]] 0]] - $x}]
    if {abs($offset) > $feedthrough_pitch / 2} {
      incr column_faults
      if {$column_faults <= 5} {
        fail [format "feedthrough %s: %s/%s lies %.3f um off the pin column" \
          $name [plain [[$iterm getInst] getName]] [[$iterm getMTerm] getName] $offset]
      }
    }
  }
}
if {$column_faults > 5} {
  fail "feedthrough: $column_faults station pins off their pin columns in all"
}
puts "feedthrough: [dict size $bit_flops] bits checked in their pin columns, $column_faults pins off"

# OBJECTS

proc sta_cells {insts} {
  return [get_cells [lmap inst $insts {plain [$inst getName]}]]
}

proc each_pattern {command patterns} {
  set objects {}
  foreach pattern $patterns {
    set found [{*}$command $pattern]
    if {[llength $found] == 0} {
      error "$pattern matches nothing"
    }
    lappend objects {*}$found
  }
  return $objects
}

proc inputs {args} {
  each_pattern {get_ports -quiet -filter "direction == input"} $args
}

proc outputs {args} {
  each_pattern {get_ports -quiet -filter "direction == output"} $args
}

proc registers {args} {
  each_pattern {apply {{pattern} {
    set found {}
    foreach cell [get_cells -quiet $pattern] {
      if {[[[sta::sta_to_db_inst $cell] getMaster] isSequential]} {
        lappend found $cell
      }
    }
    return $found
  }}} $args
}

proc station {stage} {
  set flops [dict get $::station_flops $stage]
  if {[llength $flops] == 0} {
    error "feedthrough station $stage has no flops"
  }
  return [sta_cells $flops]
}

proc l2_macros {} {
  return [sta_cells $::l2_macros]
}

# Data inputs of the L2 macros, the clock left out
proc l2_macro_inputs {} {
  set pins {}
  foreach cell [l2_macros] {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {[get_property $pin lib_pin_name] ne $::macro_clock_pin} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

# BUSES

# Each bus has a key, a title, its block pins, and its segments: name, planned
# layers, planned repeaters, start objects, end objects. An empty start or end
# takes every start or end point of the paths from the other side.
set l2_input_registers {u_l2_tlb.way*.addr* u_l2_tlb.way*.tag_ce* u_l2_tlb.way*.tag_we* u_l2_tlb.way*.data_ce*
                        u_l2_tlb.way*.data_we* u_l2_tlb.way*.tag_wdata* u_l2_tlb.way*.data_wdata*}
set l2_capture_registers {u_l2_tlb.way*_q*}
set l2_result_registers  {u_l2_tlb.result_*}
set l2_array_registers   {u_l2_tlb.arr_rdata*}
set walker_pins          {ptw_req_* ptw_resp_*}
set cache_pins           {dc_resp_* dc_ret_*}
set field_layers         "M6 across, M5 in the channels"
set walker_layers       "[join $pin_layers_hor {, }] at the east pins"
set cache_layers         "[join $pin_layers_ver {, }] at the north pins, M4"

set buses [list \
  feedthrough "L2 cache bus feedthrough" {ft_in_* ft_out_*} [list \
    "north pins to station 1"   $feedthrough_layer "none" {inputs ft_in_*} {station 1} \
    "station 1 to station 2"    $feedthrough_layer "none" {station 1} {station 2} \
    "station 2 to south pins"   $feedthrough_layer "none" {station 2} {outputs ft_out_*}] \
  l2_address "L2 macro address, write data and enables" {} [list \
    "request to macro input registers" $field_layers "every 50 um on M6" {} {registers {*}$l2_input_registers} \
    "macro input registers to macro pins" "M4 at the pins" "none" {} {l2_macro_inputs}] \
  l2_read_data "L2 macro read data" {} [list \
    "macro read data to capture registers" "M4 at the pins, M5 in the channels" "none" {l2_macros} {registers {*}$l2_capture_registers} \
    "capture registers to result register" "M5, then M6 across" "every 50 um on M6" {registers {*}$l2_capture_registers} {registers {*}$l2_result_registers} \
    "macro read data to array read register" $field_layers "every 50 um on M6" {l2_macros} {registers {*}$l2_array_registers}] \
  walker_link "Walker link" $walker_pins [list \
    "response and ready inputs to registers" $walker_layers "none" {inputs {*}$walker_pins} {} \
    "registers to request and ready outputs" $walker_layers "none" {} {outputs {*}$walker_pins} \
    "walk request, miss queue to walk sequencer" "M6" "every 50 um" {registers u_miss_queue.*} {registers u_walk_sequencer.*} \
    "walk result, walk sequencer to miss queue" "M6" "every 50 um" {registers u_walk_sequencer.*} {registers u_miss_queue.*}] \
  data_cache_return "Data-cache return" $cache_pins [list \
    "response inputs to registers" $cache_layers "none" {inputs dc_resp_*} {} \
    "return-check inputs to registers" $cache_layers "none" {inputs dc_ret_*} {} \
    "registers to ready and result outputs" $cache_layers "none" {} {outputs {*}$cache_pins}]]

# PATHS

proc segment_paths {from to} {
  set options [list -path_delay $::path_delay -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  if {$from ne ""} {
    lappend options -from $from
  }
  if {$to ne ""} {
    lappend options -to $to
  }
  set kept {}
  foreach end [find_timing_paths {*}$options] {
    if {[get_property [$end pin] lib_pin_name] ni $::test_pins} {
      lappend kept $end
    }
  }
  return $kept
}

proc db_pin {pin} {
  set object [sta::sta_to_db_pin $pin]
  if {$object eq "NULL" || $object eq ""} {
    set object [$::block findBTerm [get_full_name $pin]]
  }
  return $object
}

# Name and centre of the instance or block pin behind a timing pin
proc station_point {pin} {
  set object [db_pin $pin]
  if {[string match *dbITerm* $object]} {
    set inst [$object getInst]
    lassign [centre [$inst getBBox]] x y
    return [list [plain [$inst getName]] $x $y inst]
  }
  lassign [centre [$object getBBox]] x y
  return [list [$object getName] $x $y port]
}

# Routed length per layer of a net, from the router's wire segments. A segment's
# box runs half a width past each end point, so its length is its long side
# less its short side.
array set layer_lengths {}
proc net_layers {net} {
  set key [$net getName]
  if {[info exists ::layer_lengths($key)]} {
    return $::layer_lengths($key)
  }
  set lengths [dict create]
  set wire [$net getWire]
  if {$wire ne "NULL" && $wire ne ""} {
    set paths  [odb::dbWirePathItr]
    set path   [odb::dbWirePath]
    set shape  [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $shape]} {
        set box [$shape cget -shape]
        if {[$box isVia]} {
          continue
        }
        set dx [expr {[$box xMax] - [$box xMin]}]
        set dy [expr {[$box yMax] - [$box yMin]}]
        dict incr lengths [[$shape cget -layer] getName] [expr {max($dx, $dy) - min($dx, $dy)}]
      }
    }
  }
  set ::layer_lengths($key) $lengths
  return $lengths
}

proc total_length {lengths} {
  return [tcl::mathop::+ 0 {*}[dict values $lengths]]
}

# Cell kind by master: repeater (buffer or inverter) or logic
array set cell_kinds {}
proc cell_kind {master} {
  if {![info exists ::cell_kinds($master)]} {
    set lib_cell [lindex [get_lib_cells -quiet */$master] 0]
    set ::cell_kinds($master) [expr {$lib_cell ne "" && ([get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]) ? "repeater" : "logic"}]
  }
  return $::cell_kinds($master)
}

# Stations, wires and cells on the worst path to each end point. The pins of a
# path run from its end point back to its start point, a load and its driver
# for each net.
proc path_geometry {ends} {
  set starts   [dict create]
  set finishes [dict create]
  set nets     [dict create]
  set cells    [dict create]
  set longest  [list 0 {} 0]
  set most     0
  foreach end $ends {
    set path  [$end path]
    set first [get_full_name [[$path start_path] pin]]
    set pins  {}
    foreach pin [$path pins] {
      lappend pins $pin
      if {[get_full_name $pin] eq $first} {
        break
      }
    }
    if {[llength $pins] % 2 != 0 || [get_full_name [lindex $pins end]] ne $first} {
      error "path to [get_full_name [$end pin]] does not pair into nets"
    }
    set point [station_point [lindex $pins 0]]
    dict set finishes [lindex $point 0] $point
    set point [station_point [lindex $pins end]]
    dict set starts [lindex $point 0] $point
    set on_path 0
    foreach {load driver} $pins {
      set load_object   [db_pin $load]
      set driver_object [db_pin $driver]
      set net [$driver_object getNet]
      dict set nets [$net getName] $net
      lassign [centre [$load_object getBBox]] load_x load_y
      lassign [centre [$driver_object getBBox]] driver_x driver_y
      set run [expr {abs($load_x - $driver_x) + abs($load_y - $driver_y)}]
      if {$run > [lindex $longest 0]} {
        set longest [list $run [plain [$net getName]] [total_length [net_layers $net]]]
      }
      if {$driver ne [lindex $pins end] && [string match *dbITerm* $driver_object]} {
        set inst [$driver_object getInst]
        dict set cells [$inst getName] [[$inst getMaster] getName]
        if {[cell_kind [[$inst getMaster] getName]] eq "repeater"} {
          incr on_path
        }
      }
    }
    set most [expr {max($most, $on_path)}]
  }
  set lengths [dict create]
  foreach net [dict values $nets] {
    dict for {layer length} [net_layers $net] {
      dict incr lengths $layer $length
    }
  }
  set types [dict create]
  set logic 0
  foreach master [dict values $cells] {
    if {[cell_kind $master] eq "repeater"} {
      dict incr types $master
    } else {
      incr logic
    }
  }
  return [dict create \
    starts [spread_points [dict values $starts]] finishes [spread_points [dict values $finishes]] \
    nets [dict size $nets] layers [dict map {layer length} $lengths {um $length}] \
    repeaters [tcl::mathop::+ 0 {*}[dict values $types]] most $most types $types logic $logic \
    longest [list [um [lindex $longest 0]] [lindex $longest 1] [um [lindex $longest 2]]]]
}

# Stations of one end of a segment, registers and macros apart from block pins
proc spread_points {points} {
  set result [dict create]
  foreach kind {inst port} {
    set chosen [lsearch -all -inline -index 3 $points $kind]
    if {[llength $chosen] > 0} {
      dict set result $kind [spread $chosen]
    }
  }
  return $result
}

# SEGMENTS

set plan [dict create corner $corner check $check libraries [expr {$corner eq "slow" ? "SS" : "FF"}] \
  def $input_def spef $input_spef sdc $sdc_file signal_layers $signal_layers \
  def_time [clock format [lindex $input_times 0] -format "%Y-%m-%d %H:%M" -gmt 1] \
  die [list [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]] \
  core [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]] \
  field [list [um $field_llx] [um $field_lly] [um $field_urx] [um $field_ury]] \
  ft_stations $ft_stations ft_groups $group_count ft_broken $broken_bits ft_pins $ft_pins]
set repository [file normalize [file join [file dirname [info script]] ..]]
if {![catch {exec git -C $repository rev-parse --short HEAD} commit]} {
  dict set plan commit $commit
  if {![catch {exec git -C $repository diff-index --name-only HEAD -- flow constraints rtl macros tools} changed]} {
    dict set plan changed [lsort -unique [lmap path [split $changed \n] {lindex [file split $path] 0}]]
  }
}

set bus_keys {}
foreach {key title patterns segments} $buses {
  lappend bus_keys $key
  dict set plan bus $key title $title
  dict set plan bus $key pins [pin_groups $patterns]
  set rows {}
  foreach {name layers repeaters from_script to_script} $segments {
    set row [dict create name $name planned_layers $layers planned_repeaters $repeaters]
    set from {}
    set to   {}
    if {[catch {
      foreach side {from to} script [list $from_script $to_script] {
        if {$script ne ""} {
          set $side [eval $script]
          if {[llength [set $side]] == 0} {
            error "$script finds nothing"
          }
        }
      }
    } message]} {
      fail "$key, $name: $message"
      lappend rows $row
      continue
    }
    set ends [segment_paths $from $to]
    if {[llength $ends] == 0} {
      fail "$key, $name: no path"
      lappend rows $row
      continue
    }
    set worst [lindex $ends 0]
    foreach end $ends {
      if {[$end slack] < [$worst slack]} {
        set worst $end
      }
    }
    set slack [expr {1e12 * [$worst slack]}]
    dict set row endpoints [llength $ends]
    dict set row slack $slack
    dict set row worst_end [get_full_name [$worst pin]]
    dict set row worst_start [get_full_name [[[$worst path] start_path] pin]]
    if {$key eq "feedthrough" && [llength $ends] != $feedthrough_width} {
      fail "$key, $name: [llength $ends] end points, expected $feedthrough_width"
    }
    if {$slack < 0} {
      fail [format "%s, %s: %s slack %.1f ps at %s" $key $name $check $slack [dict get $row worst_end]]
    }
    if {$corner eq "slow"} {
      if {[catch {path_geometry $ends} geometry]} {
        fail "$key, $name: $geometry"
      } else {
        dict set row geometry $geometry
      }
    }
    puts [format "segment %-18s %-44s %s %8.1f ps, %d end points" $key $name $check $slack [llength $ends]]
    lappend rows $row
  }
  dict set plan bus $key segments $rows
}
dict set plan buses $bus_keys

# A rebuild that rewrites the database during the session mixes two layouts.
if {[lmap path [list $input_def $input_spef] {file mtime $path}] ne $input_times} {
  fail "$input_def or $input_spef was rewritten while this session read them"
}
dict set plan failures $failures

# RESULT

set handle [open [file join $output_dir $corner.tcl] w]
puts $handle [list set plan $plan]
close $handle

puts "bus_plan: $corner corner, [llength $failures] failures"
exit [expr {[llength $failures] > 0}]
