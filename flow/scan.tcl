# Replaces every flop but the synchronizers' first stages by its scan twin and
# ties its scan enable. Scan inputs stay open until the chains are stitched.
proc swap_scan_flops {} {
  global block scan_map scan_exclude
  set scan_enable [[$block findBTerm scan_en] getNet]
  set swapped  0
  set excluded 0
  set missing  {}

  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master findMTerm D] eq "NULL"} {
      continue
    }
    set name [$inst getName]
    set first_stage 0
    foreach pattern $scan_exclude {
      set partner [string map [list $pattern [string map {1 2} $pattern]] $name]
      if {[regexp "(^|\[./\])${pattern}(\\\$|\$)" $name] && [$block findInst $partner] ne "NULL"} {
        set first_stage 1
      }
    }
    if {$first_stage} {
      incr excluded
      continue
    }
    if {![dict exists $scan_map [$master getName]]} {
      if {![string match SDF* [$master getName]]} {
        lappend missing "$name ([$master getName])"
      }
      continue
    }

    set scan_master [[ord::get_db] findMaster [dict get $scan_map [$master getName]]]
    set replacement [odb::dbInst_create $block $scan_master ${name}_scan]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        [$replacement findITerm [[$iterm getMTerm] getName]] connect $net
      }
    }
    [$replacement findITerm SE] connect $scan_enable
    set group [$inst getGroup]
    odb::dbInst_destroy $inst
    if {$group ne "NULL"} {
      $group addInst $replacement
    }
    $replacement rename $name
    incr swapped
  }

  if {[llength $missing] > 0} {
    error "[llength $missing] flops have no scan twin, such as [lrange $missing 0 4]"
  }
  puts "scan: $swapped flops swapped, $excluded synchronizer first stages kept"

  # Clock gates that synthesis inferred have their test enable tied low. On
  # scan_en they pass the clock in shift, so the chains run through them.
  set gates 0
  foreach inst [$block getInsts] {
    set enable [$inst findITerm SE]
    if {$enable eq "NULL" || [$inst findITerm GCLK] eq "NULL" || [$enable getNet] eq $scan_enable} {
      continue
    }
    $enable disconnect
    $enable connect $scan_enable
    incr gates
  }
  puts "scan: $gates clock gates put on scan_en"
}

# Follows a clock pin back through buffers and clock gates to its port.
proc clock_port {iterm} {
  set net [$iterm getNet]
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

# Removes the driver of a net, and its own drivers while they feed nothing else.
proc drop_driver {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return
  }
  set inst [$driver getInst]
  $driver disconnect
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return
    }
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  foreach input $inputs {
    if {[llength [$input getITerms]] == 1 && [llength [$input getBTerms]] == 0} {
      drop_driver $input
    }
  }
}

# Orders flops along a serpentine of horizontal strips.
proc serpentine {flops strip} {
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set band [expr {int($y / $strip)}]
    lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $inst]
  }
  return [lmap entry [lsort -index 0 -integer [lsort -index 1 -integer $keyed]] {lindex $entry 2}]
}

# Orders flops along the serpentine so that the flops behind one clock gate
# follow each other: a gate's flops stand at their centre in the serpentine
# and keep their own serpentine order among themselves. A link between two
# gates' branches, or between a branch and the free tree, meets the skew
# between them at its hold check, and those links took 258 to 1,120 hold
# cells on the L1 entries alone across the trials of release 1.3.
proc serpentine_by_gate {flops strip} {
  set groups [dict create]
  set units {}
  foreach inst $flops {
    set net [[$inst findITerm CLK] getNet]
    set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
    if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
      dict lappend groups [[$driver getInst] getName] $inst
    } else {
      lassign [$inst getLocation] x y
      lappend units [list $x $y [list $inst]]
    }
  }
  foreach gate [dict keys $groups] {
    set members [dict get $groups $gate]
    set sum_x 0
    set sum_y 0
    foreach inst $members {
      lassign [$inst getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set count [llength $members]
    lappend units [list [expr {$sum_x / $count}] [expr {$sum_y / $count}] [serpentine $members $strip]]
  }
  set keyed {}
  foreach unit $units {
    lassign $unit x y members
    set band [expr {int($y / $strip)}]
    lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $members]
  }
  set ordered {}
  foreach entry [lsort -index 0 -integer [lsort -index 1 -integer $keyed]] {
    lappend ordered {*}[lindex $entry 2]
  }
  return $ordered
}

# Stitches the scan flops by location: the pclk flops on chains of their own,
# the clk flops split evenly over the rest. The scan output is QN, so every
# stage inverts the shifted data.
proc stitch_scan_chains {} {
  global block dbu scan_chain_count scan_chain_limit scan_out_buffer
  set domains [dict create]
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
      continue
    }
    dict lappend domains [clock_port [$inst findITerm CLK]] $inst
  }
  foreach port [dict keys $domains] {
    if {$port ni {clk pclk}} {
      error "[llength [dict get $domains $port]] scan flops are clocked from '$port'"
    }
  }

  set pclk_count  [expr {[dict exists $domains pclk] ? [llength [dict get $domains pclk]] : 0}]
  set pclk_chains [expr {int(ceil($pclk_count / double($scan_chain_limit)))}]
  set chains {}
  foreach port {clk pclk} {
    if {![dict exists $domains $port]} {
      continue
    }
    set ordered [serpentine_by_gate [dict get $domains $port] [expr {20 * $dbu}]]
    set count [expr {$port eq "pclk" ? $pclk_chains : $scan_chain_count - $pclk_chains}]
    set total [llength $ordered]
    for {set chain 0} {$chain < $count} {incr chain} {
      set first [expr {$chain * $total / $count}]
      set last  [expr {($chain + 1) * $total / $count - 1}]
      lappend chains [list $port [lrange $ordered $first $last]]
    }
  }

  set buffer_master [[ord::get_db] findMaster $scan_out_buffer]
  set index 0
  foreach chain $chains {
    lassign $chain port flops
    set scan_in  [[$block findBTerm "scan_in\[$index\]"] getNet]
    set scan_out [[$block findBTerm "scan_out\[$index\]"] getNet]

    # The RTL ties scan_out low: that driver goes, with whatever fed only it.
    drop_driver $scan_out

    set previous $scan_in
    foreach inst $flops {
      [$inst findITerm SI] connect $previous
      set output [$inst findITerm QN]
      if {[$output getNet] eq "NULL"} {
        $output connect [odb::dbNet_create $block "[$inst getName]_scan_q"]
      }
      set previous [$output getNet]
    }

    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $scan_out
    $buffer setLocation {*}[[lindex $flops end] getLocation]
    $buffer setPlacementStatus PLACED

    puts "scan: chain $index on $port, [llength $flops] flops"
    if {[llength $flops] > $scan_chain_limit} {
      error "chain $index has [llength $flops] flops, more than $scan_chain_limit"
    }
    incr index
  }
}
