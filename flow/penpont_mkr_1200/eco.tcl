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
  set placed {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      lappend placed $inst
    }
  }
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

  # Only the new buffers move, each with two free sites on either side, which keeps their pins clear of the
  # neighbours' pins and wiring on M1 and M2.
  foreach inst $placed {
    $inst setPlacementStatus LOCKED
  }
  set new_buffers [lmap inst [$block getInsts] {expr {[string match slew_split* [$inst getName]] ? [$inst getName] : [continue]}}]
  set_placement_padding -instances [get_cells $new_buffers] -left 2 -right 2
  detailed_placement
  foreach inst $placed {
    $inst setPlacementStatus PLACED
  }
  # The padding only keeps the sites beside the new buffers free while it is placed; left on, fill beside it failed
  # the final placement check (DPL-0033, one padding and one overlap failure, g07).
  set_placement_padding -instances [get_cells $new_buffers] -left 0 -right 0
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
