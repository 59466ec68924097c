# a bus bit of a port, by its plain or escaped name
proc scan_port {block name bit} {
  set bterm [$block findBTerm "$name\[$bit\]"]
  if {$bterm eq "NULL"} {
    set bterm [$block findBTerm "$name\\\[$bit\\\]"]
  }
  return $bterm
}

proc scan_excluded {} {
  global out
  set names {}
  set handle [open $out/scan_exclude.txt]
  foreach line [split [read $handle] "\n"] {
    if {[string trim $line] ne ""} {
      dict set names [string range [string trim $line] [expr {[string first / $line] + 1}] end] 1
    }
  }
  close $handle
  return $names
}

# the database escapes the brackets of bus names, synthesis writes them bare
proc swap_scan_flops {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set excluded [scan_excluded]
  set scan_enable [$block findNet scan_en]
  set swapped 0
  set left 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $name -> drive flavour]} {
      continue
    }
    if {[dict exists $excluded [string map {\\ {}} [$inst getName]]]} {
      incr left
      continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    # swapMaster refuses a master with more pins, so the flop is rebuilt under its own name
    set name [$inst getName]
    set scan_inst [odb::dbInst_create $block $scan_master "$name.scan"]
    foreach pin {D CLK QN} {
      set net [[$inst findITerm $pin] getNet]
      if {$net ne "NULL"} {
        [$scan_inst findITerm $pin] connect $net
      }
    }
    odb::dbInst_destroy $inst
    $scan_inst rename $name
    [$scan_inst findITerm SE] connect $scan_enable
    incr swapped
  }
  puts "scan: $swapped flops swapped to SDFH, $left of [dict size $excluded] synchronizer flops left out"
  if {$left != [dict size $excluded]} {
    error "scan: [expr {[dict size $excluded] - $left}] synchronizer flops of the list are not in the netlist"
  }
}

# drivers of the constant that the RTL gave the scan outputs
proc remove_unloaded {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    return
  }
  set inputs {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend inputs [$input getNet]
      }
    }
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] {
    remove_unloaded $input
  }
}

# the clock port that reaches a clock pin through buffers, inverters and clock gates, remembered per net
set clock_source_of {}
proc clock_source {iterm} {
  global clock_source_of
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  if {[dict exists $clock_source_of $net]} {
    return [dict get $clock_source_of $net]
  }
  set source ""
  foreach bterm [$net getBTerms] {
    set source [$bterm getName]
  }
  if {$source eq ""} {
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set inst [$candidate getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} {
          set input [$inst findITerm A]
        }
        if {$input ne "NULL"} {
          set source [clock_source $input]
        }
      }
    }
  }
  dict set clock_source_of $net $source
  return $source
}

proc scan_order {insts} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set band [expr {10 * $dbu}]
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

# the cell or port that drives a clock pin's net: a clock gate, or the clock port itself before the tree
set clock_branch_of {}
proc clock_branch {iterm} {
  global clock_branch_of
  set net [$iterm getNet]
  if {![dict exists $clock_branch_of $net]} {
    set branch [$net getName]
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set branch [[$candidate getInst] getName]
      }
    }
    dict set clock_branch_of $net $branch
  }
  return [dict get $clock_branch_of $net]
}

# Stitch after global placement: chains per clock, a clock with several chains split into equal parts. Within a
# clock the flops go branch by branch (ungated, then behind each gate), so that a chain crosses between branches,
# whose insertion delays differ, only a few times.
proc stitch_scan_chains {chains} {
  set block [ord::get_db_block]
  set by_clock {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set clock [clock_source [$inst findITerm CLK]]
    if {$clock eq ""} {
      error "scan flop [$inst getName] has no clock port"
    }
    dict lappend by_clock $clock $inst
  }
  set counts {}
  dict for {chain clock} $chains {
    dict incr counts $clock
  }
  set members {}
  dict for {clock count} $counts {
    if {![dict exists $by_clock $clock]} {
      error "no scan flop on $clock"
    }
    set keyed [lmap inst [dict get $by_clock $clock] {list [clock_branch [$inst findITerm CLK]] [lindex [$inst getLocation] 0] $inst}]
    set sorted [lmap item [lsort -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
    set size [expr {([llength $sorted] + $count - 1) / $count}]
    for {set part 0} {$part < $count} {incr part} {
      dict lappend members $clock [lrange $sorted [expr {$part * $size}] [expr {($part + 1) * $size - 1}]]
    }
  }
  foreach clock [dict keys $by_clock] {
    if {![dict exists $counts $clock]} {
      error "scan flops on $clock belong to no chain"
    }
  }

  dict for {chain clock} $chains {
    set part [lindex [dict get $members $clock] 0]
    dict set members $clock [lrange [dict get $members $clock] 1 end]
    set branches {}
    foreach inst $part {
      dict lappend branches [clock_branch [$inst findITerm CLK]] $inst
    }
    set order [concat {*}[lmap {branch insts} $branches {scan_order $insts}]]
    set input [scan_port $block scan_in $chain]
    set previous [$input getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block [$input getName]]
      $input connect $previous
    }
    foreach inst $order {
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
    }
    set port [scan_port $block scan_out $chain]
    set old [$port getNet]
    $port disconnect
    $port connect $previous
    remove_unloaded $old
    puts "scan: chain $chain on $clock, [llength $order] flops"
  }
}
