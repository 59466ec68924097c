# x of each clk_rf gate as a share of the core width, on the centre line
set rf_gate_plan {root 0.0 A 0.06 F 0.19 T 0.62}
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
  global rf_gate_plan
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set middle [expr {([$core yMin] + [$core yMax]) / 2}]
  set gates [rf_gates]
  dict for {region share} $rf_gate_plan {
    set gate [dict get $gates $region]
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

# The trunk: the root gate's output runs east on the centre line through a buffer beside each regional gate and one
# between F and T, each buffer driving the next. Each trunk load goes to the nearest buffer. A chain came out faster
# than a star of the same buffers, because the root gate is a small cell. The ungated clk_rf registers get their
# own buffer, so that the root gate stays the first cell on the pin.
set rf_trunk_buffer BUFx12f_ASAP7_75t_L
proc build_rf_trunk {} {
  global rf_trunk_buffer
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set gates [rf_gates]
  set root [dict get $gates root]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

  set port_net [[$block findBTerm clk_rf] getNet]
  set ungated [lmap iterm [clock_loads $port_net] {expr {[$iterm getInst] eq $root ? [continue] : $iterm}}]
  lassign [$root getLocation] root_x root_y
  insert_buffer -buffer_cell $rf_trunk_buffer -net [$port_net getName] -load_pins [lmap iterm $ungated {sta_pin $iterm}] \
    -location [list [expr {double($root_x) / $dbu}] [expr {double($root_y + $row_height) / $dbu}]] \
    -buffer_name rf_ungated_buffer -net_name rf_ungated

  set taps {}
  foreach region {A F T} {
    lappend taps $region [lindex [[dict get $gates $region] getLocation] 0]
  }
  set taps [linsert $taps 4 FT [expr {([dict get $taps F] + [dict get $taps T]) / 2}]]
  set trunk [[$root findITerm GCLK] getNet]
  set assigned {}
  foreach iterm [clock_loads $trunk] {
    set x [lindex [[$iterm getInst] getLocation] 0]
    set nearest [lindex [lsort -integer -index 1 [lmap {tap tap_x} $taps {list $tap [expr {abs($x - $tap_x)}]}]] 0 0]
    dict lappend assigned $nearest $iterm
  }
  set ungated_net [[lindex $ungated 0] getNet]
  set nets [list $trunk]
  set downstream {}
  foreach {tap_x tap} [lreverse $taps] {
    set loads [concat [expr {[dict exists $assigned $tap] ? [dict get $assigned $tap] : {}}] $downstream]
    insert_buffer -buffer_cell $rf_trunk_buffer -net [$trunk getName] -load_pins [lmap iterm $loads {sta_pin $iterm}] \
      -location [list [expr {double($tap_x) / $dbu}] [expr {double($root_y + $row_height) / $dbu}]] \
      -buffer_name rf_trunk_$tap -net_name rf_trunk_$tap
    set buffer [[net_driver [[lindex $loads 0] getNet]] getInst]
    set downstream [list [$buffer findITerm A]]
    lappend nets [[$buffer findITerm Y] getNet]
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

# The ungated clk_rf registers have a short tree of their own, while the gated ones sit behind the trunk, so delay
# cells go ahead of the short tree's buffer until the two means are within a delay cell. Scan paths between them
# would otherwise need hold buffers by the thousand. HB4xp67 is barred from synthesis and repair with the *xp*
# cells and is placed here by name.
proc balance_rf_ungated {ungated_net} {
  set gates [rf_gates]
  set target 0.0
  foreach region {A F T} {
    set target [expr {$target + [clock_latency [[[dict get $gates $region] findITerm GCLK] getNet] 300] / 3}]
  }
  for {set count 0} {$count < 12} {incr count} {
    set latency [clock_latency $ungated_net 300]
    puts [format "clock: ungated clk_rf registers at %.1f ps, gated ones at %.1f ps" $latency $target]
    if {$latency > $target - 40} {
      break
    }
    # ahead of the buffer that drives the registers, so that each weak delay cell drives one input
    set input [[net_driver $ungated_net] getInst]
    set input [$input findITerm A]
    lassign [[$input getInst] getLocation] x y
    insert_buffer -buffer_cell HB4xp67_ASAP7_75t_L -net [[$input getNet] getName] \
      -load_pins [sta_pin $input] -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
      -buffer_name rf_ungated_delay -net_name rf_ungated_delayed
    estimate_parasitics -placement
  }
}
