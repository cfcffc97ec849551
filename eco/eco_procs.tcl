# START DATABASE

# Master, place, orientation and status of every cell but fill
proc eco_snapshot {block} {
  set cells [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} {
      continue
    }
    dict set cells [$inst getName] [list [$master getName] {*}[$inst getLocation] [$inst getOrient] \
      [$inst getPlacementStatus]]
  }
  return $cells
}

# Pins of every signal net, with their cells' places and the routing shape
# of their masters, so that a threshold swap alone leaves the net as it is
proc eco_shape_id {master} {
  global eco_shape_ids eco_master_shapes
  set name [$master getName]
  if {![info exists eco_master_shapes]} {
    set eco_master_shapes [dict create]
    set eco_shape_ids [dict create]
  }
  if {![dict exists $eco_master_shapes $name]} {
    set shape [eco_routing_shape $master]
    if {![dict exists $eco_shape_ids $shape]} {
      dict set eco_shape_ids $shape [dict size $eco_shape_ids]
    }
    dict set eco_master_shapes $name [dict get $eco_shape_ids $shape]
  }
  return [dict get $eco_master_shapes $name]
}

proc eco_net_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set entries {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend entries "[$inst getName]/[[$iterm getMTerm] getName] [eco_shape_id [$inst getMaster]] [$inst getLocation] [$inst getOrient]"
    }
    foreach bterm [$net getBTerms] {
      lappend entries "port/[$bterm getName]"
    }
    dict set pins [$net getName] [lsort $entries]
  }
  return $pins
}

proc eco_touched_nets {block start_pins} {
  set touched {}
  set after [eco_net_pins $block]
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial]} {
      continue
    }
    if {![dict exists $start_pins $name] || [dict get $start_pins $name] ne [dict get $after $name]} {
      lappend touched $net
    }
  }
  return $touched
}

proc eco_new_insts {block start} {
  set insts {}
  foreach inst [$block getInsts] {
    if {![dict exists $start [$inst getName]] && [[$inst getMaster] getType] ne "CORE_SPACER"} {
      lappend insts $inst
    }
  }
  return $insts
}

# Names of the ECO's cells, kept from stage to stage
proc eco_write_names {path insts} {
  set handle [open $path w]
  foreach inst $insts {
    puts $handle [$inst getName]
  }
  close $handle
}

proc eco_read_names {path} {
  if {![file readable $path]} {
    error "eco: no cell list $path"
  }
  set names [dict create]
  set handle [open $path]
  foreach line [split [read $handle] "\n"] {
    if {$line ne ""} {
      dict set names $line 1
    }
  }
  close $handle
  return $names
}

# EDITS

# The database keeps the brackets of register names escaped, as the
# synthesized netlist's names were read in.
proc eco_escape {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc eco_create_inst {block name master_name} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no master $master_name for $name"
  }
  if {[$block findInst $name] ne "NULL"} {
    error "eco: $name is in the database already"
  }
  return [odb::dbInst_create $block $master [eco_escape $name]]
}

# Removes the drivers of nets left without loads, and their own drivers while
# those feed nothing else. Registers, macros and cells kept from change stay.
proc eco_sweep {block nets} {
  set removed {}
  set nets [lmap net $nets {$net getName}]
  while {[llength $nets] > 0} {
    set nets [lassign $nets name]
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial] || [llength [$net getBTerms]] > 0} {
      continue
    }
    set loads 0
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      } elseif {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$loads > 0} {
      continue
    }
    if {$driver eq "NULL"} {
      if {[llength [$net getITerms]] == 0} {
        odb::dbNet_destroy $net
      }
      continue
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isSequential] || [$master getType] ne "CORE" || [$inst isDoNotTouch]} {
      continue
    }
    set busy 0
    set inputs {}
    foreach iterm [$inst getITerms] {
      set other [$iterm getNet]
      if {$other eq "NULL"} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        foreach load [$other getITerms] {
          if {[$load isInputSignal]} {
            set busy 1
          }
        }
        if {[llength [$other getBTerms]] > 0} {
          set busy 1
        }
      } elseif {[$iterm isInputSignal]} {
        lappend inputs $other
      }
    }
    if {$busy} {
      continue
    }
    lappend removed [$inst getName]
    set outputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend outputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach output $outputs {
      if {[llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0} {
        odb::dbNet_destroy $output
      }
    }
    lappend nets {*}[lmap input $inputs {$input getName}]
  }
  return $removed
}

# PLACEMENT

proc eco_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# Each new cell moves to the mean of the pins that it connects to, start cells
# fixed, for a number of rounds.
proc eco_initial_places {block insts rounds} {
  set new [dict create]
  foreach inst $insts {
    dict set new [$inst getName] 1
  }
  set anchors [dict create]
  set links [dict create]
  set all_x 0.0
  set all_y 0.0
  set all_count 0
  foreach inst $insts {
    set name [$inst getName]
    set fixed {}
    set moving {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        set other_name [$other_inst getName]
        if {$other_name eq $name} {
          continue
        }
        if {[dict exists $new $other_name]} {
          lappend moving $other_name
        } else {
          lappend fixed [eco_center $other_inst]
        }
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend fixed [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
      }
    }
    dict set anchors $name $fixed
    dict set links $name $moving
    foreach point $fixed {
      set all_x [expr {$all_x + [lindex $point 0]}]
      set all_y [expr {$all_y + [lindex $point 1]}]
      incr all_count
    }
  }
  set middle [list [expr {$all_x / max(1, $all_count)}] [expr {$all_y / max(1, $all_count)}]]
  set place [dict create]
  foreach name [dict keys $new] {
    dict set place $name $middle
  }
  for {set round 0} {$round < $rounds} {incr round} {
    foreach name [dict keys $new] {
      set sum_x 0.0
      set sum_y 0.0
      set count 0
      foreach point [dict get $anchors $name] {
        set sum_x [expr {$sum_x + [lindex $point 0]}]
        set sum_y [expr {$sum_y + [lindex $point 1]}]
        incr count
      }
      foreach other [dict get $links $name] {
        lassign [dict get $place $other] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
      if {$count > 0} {
        dict set place $name [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
      }
    }
  }
  foreach inst $insts {
    lassign [dict get $place [$inst getName]] x y
    set master [$inst getMaster]
    $inst setLocation [expr {int($x - [$master getWidth] / 2)}] [expr {int($y - [$master getHeight] / 2)}]
    $inst setPlacementStatus PLACED
  }
}

# Locks every placed cell but the given ones, and returns the locked cells.
proc eco_lock {block insts} {
  set free [dict create]
  foreach inst $insts {
    dict set free [$inst getName] 1
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $free [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  return $locked
}

proc eco_report_moves {block start insts} {
  set moved 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start $name]} {
      continue
    }
    lassign [dict get $start $name] master x y orient
    lassign [$inst getLocation] now_x now_y
    if {$x != $now_x || $y != $now_y || $orient ne [$inst getOrient]} {
      incr moved
      puts "eco: start cell $name moved"
    }
  }
  set distance 0.0
  foreach inst $insts {
    lassign [eco_center $inst] x y
    set distance [expr {$distance + 0}]
  }
  puts "eco: $moved start cells moved"
}

# CLOCK

# The clock port that a clock net comes from, through buffers and inverters
# only; empty where a clock gate or anything else stands in the way.
proc eco_clock_root {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# Clock latency of every leaf of a port's tree that reaches the port through
# buffers only, read at one of its sinks from the late arrival of the falling
# edge, which the timer gives for a clock pin. Needs timing with parasitics.
proc eco_leaf_latencies {block port period} {
  set leaves [dict create]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential]} {
      continue
    }
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
      continue
    }
    set net [$clock getNet]
    if {[dict exists $leaves [$net getName]]} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [eco_clock_root $net] ne $port} {
      continue
    }
    set arrival [get_property [get_pins "[$inst getName]/CLK"] arrival_max]
    dict set leaves [$net getName] [list $net {*}[eco_center [$driver getInst]] \
      [expr {$arrival - $period / 2.0}] 0]
  }
  if {[dict size $leaves] == 0} {
    error "eco: no leaf of the $port tree found"
  }
  return $leaves
}

# Each new register goes on the nearest leaf whose latency lies within a
# window around the latency of the given registers' leaves, at most cap new
# sinks a leaf, so that the new registers see no more skew among themselves
# and to their neighbours than the tree gives.
proc eco_attach_clock {block leaves registers neighbours window cap} {
  set latencies {}
  foreach name $neighbours {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "eco: clock neighbour $name is not in the database"
    }
    set net [[$inst findITerm CLK] getNet]
    if {![dict exists $leaves [$net getName]]} {
      error "eco: clock neighbour $name is not on a leaf of the tree"
    }
    lappend latencies [lindex [dict get $leaves [$net getName]] 3]
  }
  set target [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
  puts [format "eco: clock target %.1f ps from %d neighbours (%.1f to %.1f ps)" $target \
    [llength $latencies] [tcl::mathfunc::min {*}$latencies] [tcl::mathfunc::max {*}$latencies]]
  foreach inst $registers {
    lassign [eco_center $inst] x y
    set best ""
    set best_distance 1e30
    dict for {name leaf} $leaves {
      lassign $leaf net leaf_x leaf_y latency added
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$added < $cap && abs($latency - $target) <= $window && $distance < $best_distance} {
        set best $name
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      error "eco: no leaf within $window ps of the target latency has room"
    }
    lassign [dict get $leaves $best] net leaf_x leaf_y latency added
    dict set leaves $best [list $net $leaf_x $leaf_y $latency [expr {$added + 1}]]
    [$inst findITerm CLK] connect $net
    puts [format "eco: clock %s on %s, latency %.1f ps, %.1f um from its driver" [$inst getName] $best \
      $latency [expr {$best_distance / [$block getDbUnitsPerMicron]}]]
  }
}

# SCAN

# Each new register takes its scan enable from the nearest scan register of
# the start, which is a leaf of the scan_en tree.
proc eco_connect_scan_enable {block registers} {
  set sources {}
  foreach inst [$block getInsts] {
    set pin [$inst findITerm SE]
    if {$pin ne "NULL" && [$pin getNet] ne "NULL" && [lsearch -exact $registers $inst] < 0} {
      lappend sources [list {*}[eco_center $inst] [$pin getNet]]
    }
  }
  foreach inst $registers {
    lassign [eco_center $inst] x y
    set best_distance 1e30
    foreach source $sources {
      lassign $source sx sy net
      set distance [expr {abs($sx - $x) + abs($sy - $y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best $net
      }
    }
    [$inst findITerm SE] connect $best
    puts "eco: scan enable of [$inst getName] from [$best getName]"
  }
}

proc eco_read_chains {path} {
  if {![file readable $path]} {
    error "eco: no scan description $path"
  }
  set chains [dict create]
  set handle [open $path]
  foreach line [split [read $handle] "\n"] {
    set words [regexp -all -inline {\S+} $line]
    if {[lindex $words 0] eq "chain"} {
      dict set chains [lindex $words 1] [lrange $words 2 end]
    }
  }
  close $handle
  if {[dict size $chains] == 0} {
    error "eco: no chain in $path"
  }
  return $chains
}

# Names in the description are as the netlist writes them: escaped with a
# backslash where they hold other characters than letters, digits and _.
proc eco_db_name {name} {
  return [string range $name [string equal [string index $name 0] "\\"] end]
}

proc eco_netlist_name {name} {
  set name [string map {\\[ [ \\] ]} $name]
  return [expr {[regexp {^[A-Za-z_][A-Za-z0-9_]*$} $name] ? $name : "\\$name"}]
}

# The new registers are ordered from the chain flop ahead of the insertion
# point, nearest first, and put between it and the chosen flop.
proc eco_stitch_scan {block registers description_in description_out} {
  set chains [eco_read_chains $description_in]
  lassign {0.0 0.0} sum_x sum_y
  foreach inst $registers {
    lassign [eco_center $inst] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set middle_x [expr {$sum_x / [llength $registers]}]
  set middle_y [expr {$sum_y / [llength $registers]}]

  set best ""
  set best_distance 1e30
  dict for {index flops} $chains {
    set position 0
    foreach name $flops {
      set inst [$block findInst [eco_db_name $name]]
      if {$inst eq "NULL"} {
        error "eco: scan description names $name, which the database lacks"
      }
      set root [eco_gated_root [[$inst findITerm CLK] getNet]]
      if {$root eq "clk" && $position > 0} {
        lassign [eco_center $inst] x y
        set distance [expr {abs($x - $middle_x) + abs($y - $middle_y)}]
        if {$distance < $best_distance} {
          set best [list $index $position $name]
          set best_distance $distance
        }
      }
      incr position
    }
  }
  if {$best eq ""} {
    error "eco: no clk chain found"
  }
  lassign $best index position name
  set flops [dict get $chains $index]
  set previous [$block findInst [eco_db_name [lindex $flops [expr {$position - 1}]]]]
  set next [$block findInst [eco_db_name $name]]

  set order {}
  set left $registers
  lassign [eco_center $previous] x y
  while {[llength $left] > 0} {
    set pick 0
    set pick_distance 1e30
    for {set i 0} {$i < [llength $left]} {incr i} {
      lassign [eco_center [lindex $left $i]] cx cy
      set distance [expr {abs($cx - $x) + abs($cy - $y)}]
      if {$distance < $pick_distance} {
        set pick $i
        set pick_distance $distance
      }
    }
    set inst [lindex $left $pick]
    set left [lreplace $left $pick $pick]
    lappend order $inst
    lassign [eco_center $inst] x y
  }

  set scan_in [$next findITerm SI]
  set net [$scan_in getNet]
  $scan_in disconnect
  foreach inst $order {
    [$inst findITerm SI] connect $net
    set output [$inst findITerm QN]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "[$inst getName]_scan_q"]
    }
    set net [$output getNet]
  }
  $scan_in connect $net

  set names [lmap inst $order {eco_netlist_name [$inst getName]}]
  dict set chains $index [linsert $flops $position {*}$names]
  set handle [open $description_out w]
  dict for {chain members} $chains {
    puts $handle "chain $chain [join $members { }]"
  }
  close $handle
  puts "eco: scan chain $index takes [llength $names] registers ahead of $name, at position $position"
}

# The clock port behind a register's clock, through buffers, inverters and
# clock gates.
proc eco_gated_root {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# REPAIR SCOPE

# Marks start cells and untouched nets do-not-touch, and returns what it
# marked so that it can be released.
proc eco_keep_start {block start touched} {
  set open [dict create]
  foreach net $touched {
    dict set open [$net getName] 1
  }
  set insts {}
  foreach inst [$block getInsts] {
    if {[dict exists $start [$inst getName]] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend insts $inst
    }
  }
  set nets {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && ![dict exists $open [$net getName]] && ![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend nets $net
    }
  }
  puts "eco: [llength $insts] start cells and [llength $nets] nets kept from repair"
  return [list $insts $nets]
}

proc eco_release_start {kept} {
  lassign $kept insts nets
  foreach inst $insts {
    $inst setDoNotTouch 0
  }
  foreach net $nets {
    $net setDoNotTouch 0
  }
}

# REPORTS

proc eco_report_timing {label slow_scene fast_scene insts} {
  puts [format "eco: %s, setup %.1f ps at the slow corner, hold %.1f ps at the fast corner" $label \
    [expr {1e12 * [sta::worst_slack_scene $slow_scene max]}] \
    [expr {1e12 * [sta::worst_slack_scene $fast_scene min]}]]
}

proc eco_report_cells {block start} {
  set added 0
  set resized 0
  set present [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
      continue
    }
    dict set present $name 1
    if {![dict exists $start $name]} {
      incr added
    } elseif {[lindex [dict get $start $name] 0] ne [[$inst getMaster] getName]} {
      incr resized
    }
  }
  set removed 0
  foreach name [dict keys $start] {
    if {![dict exists $present $name]} {
      incr removed
    }
  }
  puts "eco: cells added $added, removed $removed, resized $resized"
}

# REPAIR ROUNDS

# Keeps every cell but the ECO's, and every net without a pin on one of its
# cells, from change. Returns what it marked so that it can be released.
proc eco_keep_old {block new} {
  set insts {}
  foreach inst [$block getInsts] {
    if {![dict exists $new [$inst getName]] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend insts $inst
    }
  }
  set nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net isDoNotTouch]} {
      continue
    }
    set open 0
    foreach iterm [$net getITerms] {
      if {[dict exists $new [[$iterm getInst] getName]]} {
        set open 1
        break
      }
    }
    if {!$open} {
      $net setDoNotTouch 1
      lappend nets $net
    }
  }
  puts "eco: [llength $insts] cells and [llength $nets] nets kept from repair"
  return [list $insts $nets]
}

# Legalizes the ECO's cells with every other cell locked, and takes the wires
# off each net whose pins changed since the snapshot.
proc eco_legalize_and_open {block new start_pins} {
  set insts {}
  foreach inst [$block getInsts] {
    if {[dict exists $new [$inst getName]]} {
      lappend insts $inst
    }
  }
  set locked [eco_lock $block $insts]
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  set touched [eco_touched_nets $block $start_pins]
  foreach net $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: [llength $touched] nets to route"
  return $touched
}

# Adds the cells made since a list of names to the ECO's cells.
proc eco_add_new {block new names_before} {
  set added 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $names_before $name] && [[$inst getMaster] getType] ne "CORE_SPACER"} {
      dict set new $name 1
      incr added
    }
  }
  puts "eco: $added cells added by repair"
  return $new
}

proc eco_inst_names {block} {
  set names [dict create]
  foreach inst [$block getInsts] {
    dict set names [$inst getName] 1
  }
  return $names
}

# Nets from the north fence to station 2, which the routing hook holds on
# the bus layer (as the release's setup finds them)
proc eco_station_run_nets {block} {
  set nets {}
  foreach inst [$block getInsts] {
    if {[regexp $::station_south [$inst getName]]} {
      set net [[$inst findITerm D] getNet]
      if {[$net isDoNotTouch]} {
        lappend nets [$net getName]
      }
    }
  }
  return $nets
}

# THRESHOLD GIVE-BACK
# Wires rerouted around the new cells add a little capacitance to nets of
# neighbouring paths. Logic cells on paths that fall below the margin move to
# the next faster threshold where both masters are alike in size, pins and
# routing obstructions, so that nothing moves and no wire changes.

proc eco_routing_shape {master} {
  set shape [list [$master getWidth] [$master getHeight]]
  foreach mterm [$master getMTerms] {
    set boxes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    lappend shape [$mterm getName] [lsort $boxes]
  }
  set boxes {}
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getType] in {ROUTING CUT}} {
      lappend boxes [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  lappend shape [lsort $boxes]
  return $shape
}

# Faster twin of each logic master: RVT to LVT, LVT to SLVT
proc eco_faster_masters {} {
  set db [ord::get_db]
  set next [dict create R L L SL]
  set faster [dict create]
  foreach lib [$db getLibs] {
    foreach master [$lib getMasters] {
      if {![regexp {^(.*)_ASAP7_75t_(R|L)$} [$master getName] -> base vt] || [$master getType] ne "CORE"
          || [$master isSequential]} {
        continue
      }
      set other [$db findMaster ${base}_ASAP7_75t_[dict get $next $vt]]
      if {$other ne "NULL" && [eco_routing_shape $master] eq [eco_routing_shape $other]} {
        dict set faster [$master getName] [$other getName]
      }
    }
  }
  return $faster
}

# Moves cells of the worst paths below the margin one threshold down, a path
# at a time, until the margin is met or no cell on the worst path can move.
# Only paths that run through one of the ECO's cells, or through a net that
# one of them drives or loads, are taken, so that no path that the ECO did
# not touch changes. Clock cells and drivers of nets kept from repair keep
# their threshold.
proc eco_touched_by {block new} {
  set nets [dict create]
  foreach name [dict keys $new] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ne "CLOCK"} {
        dict set nets [$net getName] 1
      }
    }
  }
  return $nets
}

proc eco_path_touched {path new nets} {
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set inst [$pin instance]
    if {$inst ne "NULL" && [dict exists $new [get_full_name $inst]]} {
      return 1
    }
    set net [$pin net]
    if {$net ne "NULL" && [dict exists $nets [get_full_name $net]]} {
      return 1
    }
  }
  return 0
}

proc eco_give_back {block margin limit new} {
  set faster [eco_faster_masters]
  set nets [eco_touched_by $block $new]
  set moves {}
  set done [dict create]
  while {[llength $moves] < $limit} {
    set path ""
    foreach candidate [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
                         -slack_max $margin -sort_by_slack] {
      set endpoint [get_full_name [get_property $candidate endpoint]]
      if {![dict exists $done $endpoint] && [eco_path_touched $candidate $new $nets]} {
        set path $candidate
        break
      }
    }
    if {$path eq ""} {
      break
    }
    set slack [get_property $path slack]
    set moved 0
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} {
        continue
      }
      set name [get_full_name [$pin instance]]
      set inst [$block findInst $name]
      if {$inst eq "NULL" || [$inst isDoNotTouch]} {
        continue
      }
      set master [[$inst getMaster] getName]
      set net [[$inst findITerm [get_property $pin lib_pin_name]] getNet]
      if {![dict exists $faster $master] || [llength [get_property $pin clocks]] > 0
          || ($net ne "NULL" && ([$net isDoNotTouch] || [$net getSigType] eq "CLOCK"))} {
        continue
      }
      replace_cell $name [lindex [get_lib_cells */[dict get $faster $master]] 0]
      lappend moves [list $name $master [dict get $faster $master]]
      incr moved
    }
    set endpoint [get_full_name [get_property $path endpoint]]
    puts [format "eco: give-back at %.1f ps on %s, %d cells moved" $slack $endpoint $moved]
    if {$moved == 0} {
      # Nothing left to move on this path: the next touched path is tried.
      dict set done $endpoint 1
    }
  }
  return $moves
}

# Paths below the margin that run through one of the ECO's cells, among the
# worst thousand
proc eco_paths_through {new side margin} {
  set count 0
  foreach path [find_timing_paths -path_delay $side -group_path_count 1000 -endpoint_path_count 1 \
                  -slack_max $margin] {
    foreach point [get_property $path points] {
      set inst [[get_property $point pin] instance]
      if {$inst ne "NULL" && [dict exists $new [get_full_name $inst]]} {
        incr count
        break
      }
    }
  }
  return $count
}
