# a bus bit of a port, by its plain or escaped name
proc scan_port {block name bit} {
  set bterm [$block findBTerm "$name\[$bit\]"]
  if {$bterm eq "NULL"} {
    set bterm [$block findBTerm "$name\\\[$bit\\\]"]
  }
  return $bterm
}

source flow/lib/libs.tcl
source flow/$::env(DESIGN)/setup.tcl
source flow/lib/scan.tcl
source scripts/pin_order.tcl
set out $::env(BUILD)
read_db $::env(CHECK_DB)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set passed 0
set failed 0

proc result {name ok detail} {
  global passed failed
  if {$ok} {
    incr passed
    puts "PASS $name: $detail"
  } else {
    incr failed
    puts "FAIL $name: $detail"
  }
}

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# utilization at the floorplan, within 1.5 points of the specification's 54% (the core height is rounded to whole rows or
# groups of 8 rows)
set core [$block getCoreArea]
set die [$block getDieArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set synth_area [odb::dbDoubleProperty_find $block synth_cell_area]
set macros {}
set macro_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
  } elseif {![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
if {$synth_area eq "NULL"} {
  result utilization 0 "the database does not record the synthesized cell area"
} else {
  set start [expr {100 * ([$synth_area getValue] + $macro_area) / $core_area}]
  result utilization [expr {abs($start - 54.0) <= 1.5}] \
    [format "%.1f%% at the floorplan (target 54%% +- 1.5, flow setting %.0f%%), %.1f%% now with scan and repair" $start \
    [expr {100 * $core_utilization}] [expr {100 * ($cell_area + $macro_area) / $core_area}]]
}

# aspect, width over height, against the design's own setup
set aspect [expr {1.0 / $core_aspect}]
foreach {name box} [list core $core die $die] {
  set ratio [expr {double([$box dx]) / [$box dy]}]
  result aspect_$name [expr {abs($ratio - $aspect) < 0.005}] \
    [format "%.3f x %.3f um, %.4f:1 against %.4f:1" [um [$box dx]] [um [$box dy]] $ratio $aspect]
}

# die area against the bound of the design's limits
set limits signoff/[expr {[info exists limits_design] ? $limits_design : $::env(DESIGN)}].limits.toml
set area_max ""
if {[file exists $limits]} {
  set handle [open $limits]
  regexp {figure = "die_area_um2"\s*\nmax = ([0-9.]+)} [read $handle] -> area_max
  close $handle
}
set die_area [expr {[um [$die dx]] * [um [$die dy]]}]
if {$area_max eq ""} {
  result die_area 0 [format "%.1f um2, no die_area_um2 bound found in %s" $die_area $limits]
} else {
  result die_area [expr {$die_area <= $area_max}] [format "%.1f um2, at most %s" $die_area $area_max]
}

# macros: count, orientation, grid, inside the core, no overlap
set grid [$tech getManufacturingGrid]
set illegal {}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$inst getOrient] ni {R0 MY MX R180}} {
    lappend illegal "[$inst getName] [$inst getOrient]"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend illegal "[$inst getName] off the manufacturing grid"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend illegal "[$inst getName] outside the core"
  }
  foreach other $macros {
    set ob [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$ob xMax] && [$ob xMin] < [$box xMax] && [$box yMin] < [$ob yMax] && [$ob yMin] < [$box yMax]} {
      lappend illegal "[$inst getName] overlaps [$other getName]"
    }
  }
}
result macro_count [expr {[llength $macros] == 11}] "[llength $macros] macros"
result macro_legal [expr {![llength $illegal]}] [expr {[llength $illegal] ? [join $illegal ", "] : "R0, MY, MX or R180, on grid, inside the core, apart"}]

# macro places by side, pins toward their logic
proc macros_of {master} {
  global macros
  return [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} \
    [lmap inst $macros {expr {[[$inst getMaster] getName] eq $master ? $inst : [continue]}}]]
}
# a macro is on an edge when it stands flush with it, or inside it by less than the 48 nm grid of its origin
set macro_grid [[$tech findLayer M4] getPitch]
proc at {inst side} {
  global core macro_grid
  set box [$inst getBBox]
  switch $side {
    west {set gap [expr {[$box xMin] - [$core xMin]}]}
    east {set gap [expr {[$core xMax] - [$box xMax]}]}
    south {set gap [expr {[$box yMin] - [$core yMin]}]}
    north {set gap [expr {[$core yMax] - [$box yMax]}]}
  }
  return [expr {$gap >= 0 && $gap < $macro_grid}]
}
set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
set middle_x [expr {([$core xMin] + [$core xMax]) / 2}]
set places {}
set window [macros_of fakeram7_256x32]
lappend places "window table south-west, pins east" [expr {[llength $window] == 1 && [at $window west] && [at $window south] && [$window getOrient] eq "MY"}]
set regfiles [macros_of fakeregfile_128x64]
set overlap [lindex [lsort -command {apply {{a b} {expr {[lindex [$b getLocation] 1] - [lindex [$a getLocation] 1]}}}} $regfiles] 0]
set delay128 [lsearch -inline -not $regfiles $overlap]
lappend places "overlap buffer north-west, pins east" [expr {[at $overlap west] && [at $overlap north] && [$overlap getOrient] eq "MY"}]
set delays [list $delay128 {*}[macros_of fakeregfile_64x64] {*}[macros_of fakeregfile_32x46]]
set ordered [expr {[llength $delays] == 3}]
set previous [$core xMin]
foreach inst $delays {
  set ordered [expr {$ordered && [at $inst south] && [$inst getOrient] in {R0 MY} && [lindex [$inst getLocation] 0] > $previous}]
  set previous [lindex [$inst getLocation] 0]
}
lappend places "delay lines upright on the south edge in pipeline order" $ordered
set twiddles [macros_of fakeram7_64x28]
lappend places "twiddle tables unrotated on the north edge" [expr {[llength $twiddles] == 2 && [at [lindex $twiddles 0] north] && [at [lindex $twiddles 1] north] && [[lindex $twiddles 0] getOrient] eq "R0" && [[lindex $twiddles 1] getOrient] eq "R0"}]
set banks [macros_of fakeram_256x64]
set paired [expr {[llength $banks] == 4}]
foreach half {north south} {
  set pair [lmap inst $banks {expr {([lindex [$inst getLocation] 1] > $middle_y) == ($half eq "north") ? $inst : [continue]}}]
  set paired [expr {$paired && [llength $pair] == 2 && [at [lindex $pair 1] east] && [at [lindex $pair 0] $half] && [at [lindex $pair 1] $half] \
    && [[lindex $pair 0] getOrient] eq "MY" && [[lindex $pair 1] getOrient] eq "R0"}]
}
lappend places "record banks in a north-east and a south-east pair facing their channel" $paired
foreach {name ok} $places {
  result "macro_place" $ok $name
}

# supply: each FFT macro is 6 to 15 um wide and crossed by one or two M6 straps, so an M7 VDD and VSS strap must
# stand over it, or its current runs along one M6 strap from the nearest M7 via
set m7 [$tech findLayer M7]
set fed {}
set unfed {}
foreach inst $macros {
  if {![string match u_fft.* [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  set nets {}
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia] && [$wire getTechLayer] eq $m7 && [$wire xMin] < [$box xMax] && [$wire xMax] > [$box xMin]} {
          dict set nets $net_name 1
        }
      }
    }
  }
  if {[dict size $nets] == 2} {
    lappend fed [$inst getName]
  } else {
    lappend unfed "[$inst getName] ([expr {[dict size $nets] ? "[dict keys $nets] only" : "neither"}])"
  }
}
result macro_supply [expr {[llength $fed] == 5 && ![llength $unfed]}] \
  [expr {[llength $unfed] ? "no M7 pair over [join $unfed {, }]" : "[llength $fed] FFT macros under an M7 VDD and VSS strap"}]

# keep-outs: a halo on every macro and no cell inside it
set intruders 0
set boxes {}
foreach inst $macros {
  set halo [$inst getHalo]
  if {$halo eq "NULL"} {
    incr intruders
    continue
  }
  set box [$inst getBBox]
  lappend boxes [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach keepout $boxes {
    if {[$box xMin] < [lindex $keepout 2] && [lindex $keepout 0] < [$box xMax] && [$box yMin] < [lindex $keepout 3] && [lindex $keepout 1] < [$box yMax]} {
      incr intruders
    }
  }
}
result keepouts [expr {!$intruders && [llength $boxes] == [llength $macros]}] "[llength $boxes] macro halos, $intruders cells or missing halos in them"

# pin sides
set sides {
  west {clk_rf rst_rf_n rf_iq_*}
  east {clk_mem rst_mem_n rec_*}
  north {clk_acq clk_dig rst_acq_n rst_dig_n acq_evt_* dig_evt_* rf_trig*}
  south {pclk rst_apb_n apb_* scan_* test_mode}
}
set misplaced {}
set counted 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [string map {\\ {}} [$bterm getName]]
  set matched 0
  set box [$bterm getBBox]
  set edge [expr {[$box xMin] == [$die xMin] ? "west" : [$box xMax] == [$die xMax] ? "east" : [$box yMin] == [$die yMin] ? "south" : [$box yMax] == [$die yMax] ? "north" : "inside"}]
  dict for {side patterns} $sides {
    foreach pattern $patterns {
      if {[string match $pattern $name] && !$matched} {
        set matched 1
        incr counted
        if {$edge ne $side} {
          lappend misplaced "$name $edge"
        }
      }
    }
  }
  if {!$matched} {
    lappend misplaced "$name on no interface"
  }
}
result pin_sides [expr {![llength $misplaced]}] \
  [expr {[llength $misplaced] ? [join [lrange $misplaced 0 9] ", "] : "$counted pins on their interface's side"}]
set clock_pin [[$block findBTerm clk_rf] getBBox]
result clk_rf_pin [expr {abs(([$clock_pin yMin] + [$clock_pin yMax]) / 2 - $middle_y) < $dbu}] "[um [expr {([$clock_pin yMin] + [$clock_pin yMax]) / 2}]] um, centre line at [um $middle_y] um"

# Pin order along each side must be release 1.0's. Its final database is read where it has been built, and otherwise
# the table written from it, which CI's fresh checkout has.
set reference_db [expr {[info exists ::env(PIN_ORDER_DB)] ? $::env(PIN_ORDER_DB) : "build/penpont_mkr/6_final.odb"}]
set reference_table [expr {[info exists ::env(PIN_ORDER_TABLE)] ? $::env(PIN_ORDER_TABLE) : "tests/pin_order/penpont_mkr.txt"}]
set order [pin_order $block]
set reference ""
set table ""
if {[file exists $reference_db]} {
  set reference_database [odb::dbDatabase_create]
  if {[catch {odb::read_db $reference_database $reference_db} message]} {
    puts "note: $reference_db not read ($message), the pin order is compared with $reference_table"
  } else {
    set reference [pin_order [[$reference_database getChip] getBlock]]
    set reference_name $reference_db
  }
}
if {[catch {read_pin_order $reference_table} message]} {
  puts "note: $message"
} else {
  set table $message
}
if {$reference eq "" && $table ne ""} {
  set reference $table
  set reference_name $reference_table
}
if {$reference eq ""} {
  result pin_order 0 "neither $reference_db nor $reference_table could be read"
} else {
  set difference [pin_order_difference $order $reference]
  result pin_order [expr {$difference eq ""}] [expr {$difference eq "" ? \
    "[llength [concat {*}[dict values $order]]] pins in the order of $reference_name" : "against $reference_name, $difference"}]
}
if {$reference ne "" && $reference_name eq $reference_db} {
  set difference [expr {$table eq "" ? "not read" : [pin_order_difference $table $reference]}]
  result pin_order_table [expr {$difference eq ""}] [expr {$difference eq "" ? "$reference_table equals $reference_db" \
    : "$reference_table against $reference_db, $difference"}]
}

# scan chains: walk each from scan_in through SI and QN, buffers included, to scan_out
proc next_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend loads $iterm
    } elseif {[regexp {^BUFx} [$master getName]]} {
      lappend loads {*}[next_loads [[[$iterm getInst] findITerm Y] getNet]]
    }
  }
  return $loads
}
proc reaches_port {net port} {
  if {[$port getNet] eq $net} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [regexp {^BUFx} [[[$iterm getInst] getMaster] getName]] && [reaches_port [[[$iterm getInst] findITerm Y] getNet] $port]} {
      return 1
    }
  }
  return 0
}
set excluded [scan_excluded]
set chained {}
set chain_count 0
dict for {chain clock} $scan_chains {
  set input [scan_port $block scan_in $chain]
  set output [scan_port $block scan_out $chain]
  if {$input eq "NULL" || $output eq "NULL" || [$input getNet] eq "NULL"} {
    result chain_$chain 0 "no scan ports"
    continue
  }
  set net [$input getNet]
  set length 0
  set wrong {}
  while {1} {
    set loads [next_loads $net]
    if {[llength $loads] != 1} {
      break
    }
    set inst [[lindex $loads 0] getInst]
    if {[dict exists $chained [$inst getName]]} {
      break
    }
    dict set chained [$inst getName] $chain
    incr length
    set source [clock_source [$inst findITerm CLK]]
    if {$source ne $clock || [dict exists $excluded [$inst getName]]} {
      lappend wrong "[$inst getName] on $source"
    }
    set net [[$inst findITerm QN] getNet]
  }
  set ends [reaches_port $net $output]
  if {$ends && $length} {
    incr chain_count
  }
  result chain_$chain [expr {$ends && $length && ![llength $wrong]}] \
    "$length flops on $clock[expr {$ends ? "" : ", does not reach scan_out"}][expr {[llength $wrong] ? ", foreign: [join [lrange $wrong 0 4] {, }]" : ""}]"
}
set loose 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $chained [$inst getName]]} {
    incr loose
  }
}
result chains [expr {$chain_count == 8 && !$loose}] "$chain_count of 8 chains complete, $loose scan flops in no chain"

# routing layers: settings and what the database holds
set top [[$tech findLayer $max_routing_layer] getRoutingLevel]
set limit [[$tech findLayer M7] getRoutingLevel]
set above {}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $limit} {
        lappend above [$bterm getName]
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getRoutingLevel] > $limit} {
        lappend above [$net getName]
      }
    }
  }
}
result routing_layers [expr {$top <= $limit && [[$tech findLayer $min_routing_layer] getRoutingLevel] >= 1 && ![llength $above]}] \
  "flow routes $min_routing_layer to $max_routing_layer, clocks from $min_clock_layer, [llength [lsort -unique $above]] objects above M7"

puts "$passed passed, $failed failed"
if {$failed} {
  exit 1
}
