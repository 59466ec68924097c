source flow/lib/eco.tcl

# slew and capacitance by load split
# A net still over the slew or capacitance limit after the flavour swaps gets a second buffer for its far half of
# loads. Only the nets that change lose their wiring, and the router keeps every non-default rule, so the clk_rf
# trunk keeps its spacing and every clock net its wiring.
set split_buffer BUFx12f_ASAP7_75t_SL
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc sta_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc violators {check} {
  set nets {}
  foreach line [split [capture [list report_check_types $check -violators]] "\n"] {
    if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} {
      continue
    }
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {[llength $pin] != 1} {
      error "eco: violator $name is no pin"
    }
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    dict set nets [$net getName] $net
  }
  return $nets
}

# the free place nearest an instance, with pad free sites on either side, in a row of its height within 10 um
proc place_free {inst pad} {
  set block [ord::get_db_block]
  set reach [expr {10 * [$block getDbUnitsPerMicron]}]
  lassign [$inst getLocation] target_x target_y
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set taken {}
  foreach other [$block getInsts] {
    if {$other eq $inst || [$other getPlacementStatus] in {NONE UNPLACED}} {
      continue
    }
    set box [$other getBBox]
    if {abs([$box xMin] - $target_x) < 3 * $reach && abs([$box yMin] - $target_y) < 3 * $reach} {
      lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set best {}
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    set y [$row_box yMin]
    if {[$row_box dy] != $height || abs($y - $target_y) > $reach} {
      continue
    }
    set site [[$row getSite] getWidth]
    set in_row [lmap box $taken {expr {[lindex $box 1] < $y + $height && [lindex $box 3] > $y ? $box : [continue]}}]
    set start [expr {max([$row_box xMin] + $pad * $site, [$row_box xMin] + (($target_x - $reach - [$row_box xMin]) / $site) * $site)}]
    for {set x $start} {$x + $width + $pad * $site <= [$row_box xMax] && $x <= $target_x + $reach} {incr x $site} {
      set cost [expr {abs($x - $target_x) + abs($y - $target_y)}]
      if {$best ne {} && $cost >= [lindex $best 0]} {
        continue
      }
      set low [expr {$x - $pad * $site}]
      set high [expr {$x + $width + $pad * $site}]
      if {![llength [lmap box $in_row {expr {[lindex $box 0] < $high && [lindex $box 2] > $low ? $box : [continue]}}]]} {
        set best [list $cost $x $y [$row getOrient]]
      }
    }
  }
  if {$best eq {}} {
    error "eco: no free place within 10 um for [$inst getName]"
  }
  lassign $best cost x y orient
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return [expr {double($cost) / [$block getDbUnitsPerMicron]}]
}

set slow_nets [dict merge [violators -max_slew] [violators -max_capacitance]]
puts "eco: [dict size $slow_nets] nets over the slew or capacitance limit"

if {[dict size $slow_nets] > 0} {
  remove_fillers
  global_route -start_incremental

  set changed {}
  dict for {name net} $slow_nets {
    set driver [lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
    lassign [$driver getAvgXY] found driver_x driver_y
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found x y
        lappend loads [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $x $y $iterm]
      }
    }
    set far [lrange [lsort -real -index 0 $loads] [expr {[llength $loads] / 2}] end]
    set centre_x [expr {[tcl::mathop::+ {*}[lmap load $far {lindex $load 1}]] / [llength $far] / $dbu}]
    set centre_y [expr {[tcl::mathop::+ {*}[lmap load $far {lindex $load 2}]] / [llength $far] / $dbu}]
    insert_buffer -buffer_cell $split_buffer -load_pins [lmap load $far {sta_pin [lindex $load 3]}] \
      -location [list $centre_x $centre_y] -buffer_name slew_split -net_name slew_split
    set new_net [[lindex $far 0 3] getNet]
    set buffer [[lindex [lmap iterm [$new_net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] getInst]
    # two free sites on either side keep the new pins clear of the neighbours' pins and M1 and M2 wiring
    set distance [place_free $buffer 2]
    puts "eco: $name split, [llength $far] of [llength $loads] loads behind [$buffer getName], $distance um from their centre"
    lappend changed $net $new_net
  }
  check_placement

  foreach net $changed {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental

  file delete -force $out/5_eco_drc.rpt
  detailed_route -output_drc $out/5_eco_drc.rpt -droute_end_iter 64 -drc_report_iter_step 1
  if {![file exists $out/5_eco_drc.rpt]} {
    error "eco: the router wrote no marker report"
  }
  set markers [regexp -all {srcs:} [read [open $out/5_eco_drc.rpt]]]
  if {$markers > 0} {
    error "eco: the router left $markers markers ($out/5_eco_drc.rpt)"
  }
  foreach net $changed {
    if {[$net getWire] eq "NULL"} {
      error "eco: [$net getName] has no wiring"
    }
  }

  set fillers {}
  foreach flavour $vt_flavours {
    foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
      lappend fillers ${cell}_ASAP7_75t_$flavour
    }
  }
  filler_placement $fillers
  global_connect
  check_placement
  estimate_parasitics -global_routing
  report_check_types -max_slew -max_capacitance -violators
  write_db $out/5_eco.odb
}
