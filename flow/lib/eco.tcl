# Routed parasitics come from a session of their own, since extraction rewrites the wires in memory and a database
# written after it lost the router's end extensions (16,000 V1 enclosure markers at sign-off on r10).
exec env EXTRACT_STAGE=5_route openroad -no_init -exit flow/lib/extract.tcl >@ stdout 2>@ stderr

source flow/lib/load.tcl
set ::clock_tree_built 1
load_stage $out/5_route.odb
foreach corner {ss ff} {
  read_spef -corner $corner $out/5_route.spef
}
report_worst_slack -max
report_worst_slack -min

# Cells change only their threshold flavour, which keeps footprint and pins, so the routing stays valid and the
# router is not run again. An incremental detailed route of this block stalled at over a million markers.
proc flavour {cell} {
  regexp {_ASAP7_75t_(L|R|SL)$} [get_property $cell ref_name] -> flavour
  return $flavour
}

proc swap_flavour {cell to} {
  set master [regsub {_(L|R|SL)$} [get_property $cell ref_name] _$to]
  if {[llength [get_lib_cells */$master]] == 0} {
    return 0
  }
  replace_cell $cell $master
  return 1
}

proc capture {command} {
  sta::redirect_string_begin
  uplevel 1 $command
  return [sta::redirect_string_end]
}

# slew: the drivers of pins over the limit go to SLVT
set faster 0
foreach line [split [capture {report_check_types -max_slew -violators}] "\n"] {
  if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} {
    continue
  }
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  if {[llength $pin] != 1} {
    continue
  }
  set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
  if {[llength $driver] != 1} {
    continue
  }
  set cell [get_cells -of_objects $driver]
  if {[flavour $cell] ne "SL"} {
    incr faster [swap_flavour $cell SL]
  }
}
puts "eco: $faster drivers of slow nets to SLVT"

# setup, by flavour alone
repair_timing -setup -setup_margin $setup_margin -sequence vt_swap -match_cell_footprint

# hold: on each path under the target the last logic cell before the endpoint goes one flavour slower, where its
# setup slack allows. Sign-off times one corner a session and takes each input's reference register at that corner,
# and read the path from scan_in[4] 0.5 ps under zero where this session read it over 5 ps, so paths from inputs
# have a target of their own.
set slower {R L SL}
set hold_target 5.0
set input_hold_target 15.0
set setup_reserve 30.0
# the logic pins of each path are read at once, since a later search or swap invalidates the paths found
proc hold_candidates {paths} {
  set candidates {}
  foreach path $paths {
    set pins {}
    foreach point [lrange [lreverse [get_property $path points]] 1 end] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} {
        continue
      }
      set master [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster]
      if {[$master isSequential] || [string match ICG* [$master getName]]} {
        break
      }
      lappend pins $pin
    }
    lappend candidates $pins
  }
  return $candidates
}

for {set round 0} {$round < 4} {incr round} {
  set candidates [hold_candidates [find_timing_paths -path_delay min -slack_max $hold_target -group_path_count 10000 -endpoint_path_count 1]]
  lappend candidates {*}[hold_candidates [find_timing_paths -from [all_inputs] -path_delay min -slack_max $input_hold_target \
    -group_path_count 10000 -endpoint_path_count 1]]
  if {[llength $candidates] == 0} {
    break
  }
  set chosen {}
  foreach pins $candidates {
    foreach pin $pins {
      set cell [get_cells -of_objects $pin]
      set position [lsearch $slower [flavour $cell]]
      if {$position > 0 && [get_property $pin slack_max] > $setup_reserve} {
        dict set chosen [get_full_name $cell] [list $cell [lindex $slower [expr {$position - 1}]]]
        break
      }
    }
  }
  set swapped 0
  foreach choice [dict values $chosen] {
    incr swapped [swap_flavour {*}$choice]
  }
  puts "eco: round $round, [llength $candidates] hold paths under $hold_target ps, or $input_hold_target ps from an input, $swapped cells one flavour slower"
  if {$swapped == 0} {
    break
  }
}

report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -violators
write_db $out/5_eco.odb
