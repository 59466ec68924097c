# x of each clk_rf gate as a share of the core width, on the centre line
set rf_gate_plan {root 0.0 A 0.16 F 0.35 T 0.45}
# the RTL's gates are the kit's two-times cell, too weak to drive a trunk or a region's tree root
set rf_gate_cells {root ICGx8DC_ASAP7_75t_L A ICGx5_ASAP7_75t_L F ICGx5_ASAP7_75t_L T ICGx5_ASAP7_75t_L}
set rf_gate_units {A {u_input u_window} F {u_fft}}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# clock gates on a net, through the buffers of a trunk
proc clock_gates_on {net} {
  set gates {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend gates $inst
    } elseif {[regexp {^(BUF|HB)} $master]} {
      lappend gates {*}[clock_gates_on [[$inst findITerm Y] getNet]]
    }
  }
  return $gates
}

# names of up to limit registers and macros below a clock net, through its tree
proc clock_sinks {net limit} {
  set names {}
  set queue [list $net]
  while {[llength $queue] && [llength $names] < $limit} {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        if {[[$inst findITerm Y] getNet] ne "NULL"} {
          lappend queue [[$inst findITerm Y] getNet]
        }
      } else {
        lappend names [$inst getName]
      }
    }
  }
  return $names
}

# the register behind a gate's enable, through at most one inverter or buffer
proc enable_register {gate} {
  set driver [net_driver [[$gate findITerm ENA] getNet]]
  if {$driver eq ""} {
    error "[$gate getName] has no enable driver"
  }
  set inst [$driver getInst]
  if {![[$inst getMaster] isSequential]} {
    set driver [net_driver [[$inst findITerm A] getNet]]
    set inst [$driver getInst]
  }
  if {![[$inst getMaster] isSequential]} {
    error "the enable of [$gate getName] comes from logic"
  }
  return $inst
}

# root from the clk_rf port, A, F and T by the units that their registers belong to
proc rf_gates {} {
  global rf_gate_units
  set block [ord::get_db_block]
  set roots [clock_gates_on [[$block findBTerm clk_rf] getNet]]
  if {[llength $roots] != 1} {
    error "clk_rf drives [llength $roots] clock gates, not one"
  }
  set root [lindex $roots 0]
  set gates [dict create root $root]
  foreach gate [clock_gates_on [[$root findITerm GCLK] getNet]] {
    set votes {A 0 F 0 T 0}
    foreach name [clock_sinks [[$gate findITerm GCLK] getNet] 500] {
      set region T
      dict for {candidate prefixes} $rf_gate_units {
        foreach prefix $prefixes {
          if {[string match $prefix* $name]} {
            set region $candidate
          }
        }
      }
      dict incr votes $region
    }
    set best [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
    if {[dict exists $gates $best]} {
      error "gates [[dict get $gates $best] getName] and [$gate getName] both serve region $best"
    }
    dict set gates $best $gate
  }
  foreach region {A F T} {
    if {![dict exists $gates $region]} {
      error "no clock gate for region $region under [$root getName]"
    }
  }
  return $gates
}

# first free legal spot at or east of x in the row at y
proc place_free {inst x y} {
  set block [ord::get_db_block]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set width [[$inst getMaster] getWidth]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$y >= [$box yMin] && $y < [$box yMax] && $x < [$box xMax]} {
      break
    }
  }
  set x [expr {max($x, [$box xMin])}]
  set x [expr {[$box xMin] + (($x - [$box xMin] + $site_width - 1) / $site_width) * $site_width}]
  set y [$box yMin]
  set taken {}
  foreach other [$block getInsts] {
    if {[$other isPlaced] && $other ne $inst} {
      set ob [$other getBBox]
      if {[$ob yMin] < $y + [$box dy] && [$ob yMax] > $y} {
        lappend taken [list [$ob xMin] [$ob xMax]]
      }
    }
  }
  set moved 1
  while {$moved} {
    set moved 0
    foreach span $taken {
      if {[lindex $span 0] < $x + $width && [lindex $span 1] > $x} {
        set x [expr {[$box xMin] + (([lindex $span 1] - [$box xMin] + $site_width - 1) / $site_width) * $site_width}]
        set moved 1
      }
    }
  }
  if {$x + $width > [$box xMax]} {
    error "no room for [$inst getName] in the row at $y"
  }
  $inst setOrient [$row getOrient]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}

# gates on the centre line, each with its enable register just west of it
proc place_rf_gates {} {
  global rf_gate_plan rf_gate_cells
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set middle [expr {([$core yMin] + [$core yMax]) / 2}]
  set gates [rf_gates]
  dict for {region share} $rf_gate_plan {
    set gate [dict get $gates $region]
    foreach inst [list $gate [enable_register $gate]] {
      if {[$inst isFixed]} {
        $inst setPlacementStatus PLACED
      }
    }
    $gate swapMaster [[ord::get_db] findMaster [dict get $rf_gate_cells $region]]
    set register [enable_register $gate]
    set x [expr {[$core xMin] + round($share * [$core dx])}]
    place_free $register $x $middle
    place_free $gate [expr {[lindex [$register getLocation] 0] + [[$register getMaster] getWidth]}] $middle
    puts "clock: gate $region [$gate getName] at [lmap value [$gate getLocation] {expr {double($value) / [$block getDbUnitsPerMicron]}}], enable [$register getName]"
  }
}

# odb keeps the brackets of bus names escaped, as get_pins wants them
proc sta_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc clock_loads {net} {
  return [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}

# The trunk is a star: the root gate drives one branch buffer per regional gate, placed beside it, and each branch
# buffer drives nothing but the wire to its gate, so that each gate's arrival is one stage and one wire. The ungated
# clk_rf registers get their own buffer beside the root, so that the port net stays a few microns long.
set rf_trunk_buffer BUFx12f_ASAP7_75t_L
set rf_branch_buffer BUFx16f_ASAP7_75t_L
proc build_rf_trunk {} {
  global rf_trunk_buffer rf_branch_buffer
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set gates [rf_gates]
  set root [dict get $gates root]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  lassign [$root getLocation] root_x root_y
  set beside_x [expr {double($root_x + [[$root getMaster] getWidth]) / $dbu}]

  set port_net [[$block findBTerm clk_rf] getNet]
  set ungated [lmap iterm [clock_loads $port_net] {expr {[$iterm getInst] eq $root ? [continue] : $iterm}}]
  insert_buffer -buffer_cell $rf_trunk_buffer -net [$port_net getName] -load_pins [lmap iterm $ungated {sta_pin $iterm}] \
    -location [list [expr {double($root_x) / $dbu}] [expr {double($root_y - $row_height) / $dbu}]] \
    -buffer_name rf_ungated_buffer -net_name rf_ungated
  set ungated_net [[lindex $ungated 0] getNet]

  # each branch carries its gate and the gate's enable register, which sits beside it
  set trunk [[$root findITerm GCLK] getNet]
  set branch_loads {}
  foreach region {A F T} {
    set gate [dict get $gates $region]
    dict set branch_loads $region [list [$gate findITerm CLK]]
    foreach iterm [[enable_register $gate] getITerms] {
      if {[$iterm getNet] eq $trunk} {
        dict lappend branch_loads $region $iterm
      }
    }
  }
  set placed [concat {*}[dict values $branch_loads]]
  set others [lmap iterm [clock_loads $trunk] {expr {$iterm in $placed ? [continue] : $iterm}}]
  if {[llength $others]} {
    error "the root gate drives [join [lmap iterm $others {[$iterm getInst] getName}] {, }] besides the regional gates"
  }
  set nets [list $port_net $trunk]
  set row 0
  dict for {region loads} $branch_loads {
    insert_buffer -buffer_cell $rf_branch_buffer -net [$trunk getName] -load_pins [lmap iterm $loads {sta_pin $iterm}] \
      -location [list $beside_x [expr {double($root_y + ($row - 1) * $row_height) / $dbu}]] \
      -buffer_name rf_branch_$region -net_name rf_branch_$region
    lappend nets [[lindex $loads 0] getNet]
    incr row
  }
  return [list $ungated_net $nets]
}

# latest and earliest arrival of the clk_rf edge at each gate, over both corners, in ps
proc report_rf_trunk {} {
  dict for {region gate} [rf_gates] {
    set pin [sta_pin [$gate findITerm CLK]]
    puts [format "clock: gate %s %s clk_rf arrival %.1f to %.1f ps" $region [$gate getName] \
      [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
  }
}

# mean late arrival at up to limit register and macro clock pins below a net, in ps
proc clock_latency {net limit} {
  set times {}
  foreach name [clock_sinks $net $limit] {
    set inst [[ord::get_db_block] findInst $name]
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] in {CLK clk rclk wclk} && [$iterm getNet] ne "NULL"} {
        lappend times [get_property [sta_pin $iterm] arrival_max_rise]
      }
    }
  }
  return [expr {[llength $times] ? [tcl::mathop::+ {*}$times] / [llength $times] : 0.0}]
}

proc mean_late_arrival {pins} {
  set times [lmap pin $pins {get_property $pin arrival_max_rise}]
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# The clk_rf sinks are balanced leaf by leaf. A leaf is the group of registers on one net of a tree below gates A, F
# and T or the ungated buffer, or a gate's enable register, or a macro clock pin with the buffer in front of it. Every
# leaf that arrives earlier than the target gets a chain of delay buffers in front of it, so that no sink becomes
# later than the latest one of the unbalanced tree. The chains are sized from a measured delay per buffer, in two
# passes, with one parasitics estimate per pass.
set rf_delay_buffer BUFx4_ASAP7_75t_L
set rf_balance_window 40.0
proc rf_leaves {} {
  set block [ord::get_db_block]
  set roots {}
  foreach inst [$block getInsts] {
    if {[string match rf_ungated_buffer* [$inst getName]]} {
      lappend roots [[$inst findITerm Y] getNet]
    }
  }
  dict for {region gate} [rf_gates] {
    if {$region ne "root"} {
      lappend roots [[$gate findITerm CLK] getNet] [[$gate findITerm GCLK] getNet]
    }
  }
  # The chain goes ahead of the buffer that drives the leaf, so that the tree's own leaf buffer still drives the
  # cluster. Registers on a trunk net or on a net that also feeds the tree take the chain at their own pins.
  set leaves {}
  set queue $roots
  while {[llength $queue]} {
    set queue [lassign $queue net]
    set sinks {}
    set branches 0
    foreach iterm [clock_loads $net] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        lappend leaves [list [$net getName] [list [sta_pin $iterm]] [list [[[net_driver $net] getInst] findITerm A]]]
      } elseif {[string match ICG* [$master getName]]} {
        incr branches
      } elseif {[$master isSequential]} {
        lappend sinks $iterm
      } elseif {[regexp {^(BUF|HB)} [$master getName]] && [[$inst findITerm Y] getNet] ne "NULL"} {
        lappend queue [[$inst findITerm Y] getNet]
        incr branches
      }
    }
    if {[llength $sinks]} {
      set driver [[net_driver $net] getInst]
      if {$branches == 0 && [regexp {^(BUF|HB)} [[$driver getMaster] getName]] && ![$net isDoNotTouch]
          && ![string match rf_ungated_buffer* [$driver getName]]} {
        set loads [list [$driver findITerm A]]
      } else {
        set loads $sinks
      }
      lappend leaves [list [$net getName] [lmap iterm $sinks {sta_pin $iterm}] $loads]
    }
  }
  return $leaves
}

proc insert_delay_chain {loads count} {
  global rf_delay_buffer
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set net [[lindex $loads 0] getNet]
  # beside the loads, so that the chain's last buffer drives a short wire
  set x 0
  set y 0
  foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] load_x load_y
    incr x $load_x
    incr y $load_y
  }
  set x [expr {$x / [llength $loads]}]
  set y [expr {$y / [llength $loads]}]
  # a trunk net is dont_touch and takes its enable register's delay all the same
  set touched [$net isDoNotTouch]
  $net setDoNotTouch 0
  for {set index 0} {$index < $count} {incr index} {
    insert_buffer -buffer_cell $rf_delay_buffer -net [$net getName] -load_pins [lmap iterm $loads {sta_pin $iterm}] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name rf_balance_delay -net_name rf_balance
    set loads [list [[[net_driver [[lindex $loads 0] getNet]] getInst] findITerm A]]
  }
  $net setDoNotTouch $touched
}

proc balance_rf_leaves {} {
  global rf_balance_window
  set leaves [rf_leaves]
  set latest 0.0
  foreach leaf $leaves {
    foreach pin [lindex $leaf 1] {
      set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
    }
  }
  set target [expr {$latest - $rf_balance_window}]

  # delay of one buffer, measured on the earliest leaf
  set earliest [lindex [lsort -real -index 0 [lmap leaf $leaves {list [mean_late_arrival [lindex $leaf 1]] $leaf}]] 0 1]
  set before [mean_late_arrival [lindex $earliest 1]]
  insert_delay_chain [lindex $earliest 2] 1
  detailed_placement
  estimate_parasitics -placement
  set step [expr {max(10.0, [mean_late_arrival [lindex $earliest 1]] - $before)}]
  puts [format "clock: %d clk_rf leaves, latest sink %.1f ps, target %.1f ps, %.1f ps per delay buffer" \
    [llength $leaves] $latest $target $step]

  set total 1
  for {set pass 0} {$pass < 2} {incr pass} {
    set delayed 0
    foreach leaf [rf_leaves] {
      lassign $leaf name pins loads
      set gap [expr {$target - [mean_late_arrival $pins]}]
      set count [expr {int(round($gap / $step))}]
      if {$count > 0} {
        insert_delay_chain $loads $count
        incr delayed
        incr total $count
      }
    }
    detailed_placement
    estimate_parasitics -placement
    set arrivals [concat {*}[lmap leaf [rf_leaves] {lmap pin [lindex $leaf 1] {get_property $pin arrival_max_rise}}]]
    puts [format "clock: balance pass %d, %d leaves delayed, %d delay buffers in all, sinks at %.1f to %.1f ps" \
      $pass $delayed $total [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
  }
}
