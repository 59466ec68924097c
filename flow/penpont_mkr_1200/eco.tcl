source flow/lib/eco.tcl

# slew by load split
# On g05 one placement buffer drove 78 loads over a long net, and its far loads reached 326 ps at FF against the
# 320 ps limit, already from an SLVT BUFx24. Such a net gets a second buffer for its far loads, and only the nets
# that change are routed again.
set split_buffer BUFx12f_ASAP7_75t_SL
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc sta_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# the free place nearest an instance's present location, with pad free sites on either side, in a row of the
# instance's height within 10 um; the instance takes the row's orientation
proc place_free {block inst pad} {
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {10 * $dbu}]
  set box [$inst getBBox]
  set target_x [$box xMin]
  set target_y [$box yMin]
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set taken {}
  foreach other [$block getInsts] {
    if {$other eq $inst || [$other getPlacementStatus] eq "NONE" || [$other getPlacementStatus] eq "UNPLACED"} {
      continue
    }
    set other_box [$other getBBox]
    if {[$other_box xMax] > $target_x - 2 * $reach && [$other_box xMin] < $target_x + 2 * $reach &&
        [$other_box yMax] > $target_y - 2 * $reach && [$other_box yMin] < $target_y + 2 * $reach} {
      lappend taken [list [$other_box xMin] [$other_box yMin] [$other_box xMax] [$other_box yMax]]
    }
  }
  foreach blockage [$block getBlockages] {
    set other_box [$blockage getBBox]
    lappend taken [list [$other_box xMin] [$other_box yMin] [$other_box xMax] [$other_box yMax]]
  }
  set best {}
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    set y [$row_box yMin]
    if {[$row_box yMax] - $y != $height || abs($y - $target_y) > $reach} {
      continue
    }
    set site [[$row getSite] getWidth]
    set in_row [lmap t $taken {expr {[lindex $t 1] < $y + $height && [lindex $t 3] > $y ? $t : [continue]}}]
    set first [expr {max([$row_box xMin] + $pad * $site,
      [$row_box xMin] + (($target_x - $reach - [$row_box xMin]) / $site) * $site)}]
    for {set x $first} {$x + $width + $pad * $site <= [$row_box xMax] && $x <= $target_x + $reach} {incr x $site} {
      set cost [expr {abs($x - $target_x) + abs($y - $target_y)}]
      if {$best ne {} && $cost >= [lindex $best 0]} {
        continue
      }
      set low [expr {$x - $pad * $site}]
      set high [expr {$x + $width + $pad * $site}]
      set free 1
      foreach t $in_row {
        if {[lindex $t 0] < $high && [lindex $t 2] > $low} {
          set free 0
          break
        }
      }
      if {$free} {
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
  puts "eco: [$inst getName] placed at [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $orient,\
    [expr {double($cost) / $dbu}] um from its target"
}

set slow_nets {}
foreach line [split [capture {report_check_types -max_slew -violators}] "\n"] {
  if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} {
    continue
  }
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  if {[llength $pin] != 1} {
    error "eco: slew violator $name is no pin"
  }
  set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
  dict set slow_nets [$net getName] $net
}
puts "eco: [dict size $slow_nets] nets over the slew limit"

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
    # the far half of the loads, by distance from the driver
    set far [lrange [lsort -real -index 0 $loads] [expr {[llength $loads] / 2}] end]
    set sum_x 0.0
    set sum_y 0.0
    foreach load $far {
      set sum_x [expr {$sum_x + [lindex $load 1]}]
      set sum_y [expr {$sum_y + [lindex $load 2]}]
    }
    set location [list [expr {$sum_x / [llength $far] / $dbu}] [expr {$sum_y / [llength $far] / $dbu}]]
    insert_buffer -buffer_cell $split_buffer -load_pins [lmap load $far {sta_pin [lindex $load 3]}] -location $location \
      -buffer_name slew_split -net_name slew_split
    set new_net [[lindex $far 0 3] getNet]
    puts "eco: $name split, [llength $far] of [llength $loads] loads behind [[[lindex [lmap iterm [$new_net getITerms] \
      {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] getInst] getName] at $location"
    lappend changed $net $new_net
  }

  # Each new buffer goes to the free place nearest its loads' centre that leaves two free sites on either side,
  # which keeps its pins clear of the neighbours' pins and wiring on M1 and M2; no other cell moves. With every
  # other cell locked, detailed_placement left the buffer of g06 and g07 where insert_buffer had put it, on top of a
  # flip-flop (DPL-0005 in the placement check), so the stage places it itself.
  set new_buffers [lmap inst [$block getInsts] {expr {[string match slew_split* [$inst getName]] ? $inst : [continue]}}]
  foreach buffer $new_buffers {
    place_free $block $buffer 2
  }
  check_placement
  # An ECO's detailed route on this routed block stopped with DRT-1231 (a pin without access point) on nets that it
  # had not touched (g06: the SE pin of u_window.odd_half[3], 48 um from the new buffer). Those nets lose their
  # wiring too, so that the router finds their pins' access afresh. eco_reroute.txt lists them, a net a line.
  set reroute_file flow/$::env(DESIGN)/eco_reroute.txt
  foreach line [split [read [open $reroute_file]] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    if {![regexp {^(\S+)\s+(\S+)$} $line -> cell pin]} {
      error "eco: $reroute_file: unparsed line '$line'"
    }
    set inst [$block findInst $cell]
    if {$inst eq "NULL"} {
      error "eco: $reroute_file names no cell $cell"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "eco: $reroute_file names no connected pin $cell/$pin"
    }
    lappend changed [$iterm getNet]
  }
  puts "eco: [llength $changed] nets routed again"
  foreach net $changed {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental

  # The ECO's router reads a non-default rule's double spacing against the M2 followpins, which the full route had
  # left as it was: in g07 all 59 markers after its first pass were clock nets under a rule (the trunk rule's and the
  # tree's own root rule) against VDD or VSS, and it routed those clock nets again. The rules are taken off for this
  # route and put back on after it, so that the clock nets keep their wiring; the nets routed here keep the kit's
  # spacing to them.
  set ruled {}
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL"} {
      lappend ruled $net $rule
      $net setNonDefaultRule NULL
    }
  }
  puts "eco: [expr {[llength $ruled] / 2}] nets' non-default rules off for the route"

  file delete -force $out/5_eco_drc.rpt
  detailed_route -output_drc $out/5_eco_drc.rpt -droute_end_iter 64 -drc_report_iter_step 1
  foreach {net rule} $ruled {
    $net setNonDefaultRule $rule
  }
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
  report_check_types -max_slew -violators
  write_db $out/5_eco.odb
}
