# usage: openroad -no_splash -exit scripts/congestion_map.tcl with DB and OUT in the environment
source flow/lib/libs.tcl
source flow/penpont_mkr/setup.tcl

if {![file exists $::env(DB)]} {
  puts "congestion map: $::env(DB) is missing"
  exit 1
}
foreach lef [design_lefs] {
  read_lef $lef
}
read_db $::env(DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

proc tile_of {edges position} {
  set index [lsearch -bisect -integer $edges $position]
  return [expr {min(max($index, 0), [llength $edges] - 2)}]
}

# adds the part of a run that falls in each tile along it
proc add_run {total_name layer horizontal low high cross} {
  upvar $total_name total
  global column_edges row_edges
  if {$horizontal} {
    set edges $column_edges
  } else {
    set edges $row_edges
  }
  set last [tile_of $edges [expr {$high - 1}]]
  for {set i [tile_of $edges $low]} {$i <= $last} {incr i} {
    set length [expr {min($high, [lindex $edges $i+1]) - max($low, [lindex $edges $i])}]
    if {$length <= 0} {
      continue
    }
    if {$horizontal} {
      incr total($layer,$i,$cross) $length
    } else {
      incr total($layer,$cross,$i) $length
    }
  }
}

# tiles of about 5 um over the die
set die [$block getDieArea]
set columns [expr {max(1, round([$die dx] / (5.0 * $dbu)))}]
set rows [expr {max(1, round([$die dy] / (5.0 * $dbu)))}]
set column_edges {}
for {set i 0} {$i <= $columns} {incr i} {
  lappend column_edges [expr {[$die xMin] + round($i * [$die dx] / double($columns))}]
}
set row_edges {}
for {set i 0} {$i <= $rows} {incr i} {
  lappend row_edges [expr {[$die yMin] + round($i * [$die dy] / double($rows))}]
}

# signal routing layers and their tracks per tile
set min_level [[$tech findLayer $min_routing_layer] getRoutingLevel]
set max_level [[$tech findLayer $max_routing_layer] getRoutingLevel]
set layers {}
foreach layer [$tech getLayers] {
  set level [$layer getRoutingLevel]
  if {$level < $min_level || $level > $max_level} {
    continue
  }
  lappend layers $layer
  set name [$layer getName]
  set grid [$block findTrackGrid $layer]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    set tracks($name) [lsort -integer -unique [$grid getGridY]]
    set edges $row_edges
  } else {
    set tracks($name) [lsort -integer -unique [$grid getGridX]]
    set edges $column_edges
  }
  foreach track $tracks($name) {
    incr track_count($name,[tile_of $edges $track])
  }
}

# power shapes and macro obstructions
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        lappend covers([[$box getTechLayer] getName]) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set orient [$inst getOrient]
  if {$orient ni {R0 MX MY R180}} {
    puts "congestion map: macro [$inst getName] is placed $orient, only R0, MX, MY and R180 are handled"
    exit 1
  }
  set bbox [$inst getBBox]
  lappend macros [list [$inst getName] [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
  foreach obstruction [$master getObstructions] {
    set left [$obstruction xMin]
    set right [$obstruction xMax]
    set bottom [$obstruction yMin]
    set top [$obstruction yMax]
    if {$orient in {MY R180}} {
      lassign [list [expr {[$master getWidth] - $right}] [expr {[$master getWidth] - $left}]] left right
    }
    if {$orient in {MX R180}} {
      lassign [list [expr {[$master getHeight] - $top}] [expr {[$master getHeight] - $bottom}]] bottom top
    }
    lappend covers([[$obstruction getTechLayer] getName]) [list [expr {[$bbox xMin] + $left}] [expr {[$bbox yMin] + $bottom}] [expr {[$bbox xMin] + $right}] [expr {[$bbox yMin] + $top}]]
  }
}

# covered track length per tile
# A track counts as covered where its centre line runs within half a pitch of a
# power stripe, followpin, power fill patch or macro obstruction. Overlapping
# shapes count once. Pins, vias, routing blockages and the spacing beyond half
# a pitch are not subtracted.
foreach layer $layers {
  set name [$layer getName]
  if {![info exists covers($name)]} {
    continue
  }
  set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
  set half_pitch [expr {[$layer getPitch] / 2}]
  array unset runs
  foreach box $covers($name) {
    lassign $box left bottom right top
    if {$horizontal} {
      lassign [list $left $right $bottom $top] low high cross_low cross_high
    } else {
      lassign [list $bottom $top $left $right] low high cross_low cross_high
    }
    set first [lsearch -bisect -integer $tracks($name) [expr {$cross_low - $half_pitch}]]
    set last [lsearch -bisect -integer $tracks($name) [expr {$cross_high + $half_pitch - 1}]]
    for {set t [expr {$first + 1}]} {$t <= $last} {incr t} {
      lappend runs($t) [list $low $high]
    }
  }
  if {$horizontal} {
    set edges $row_edges
  } else {
    set edges $column_edges
  }
  foreach t [array names runs] {
    set cross [tile_of $edges [lindex $tracks($name) $t]]
    set merged {}
    foreach run [lsort -integer -index 0 $runs($t)] {
      lassign $run low high
      if {[llength $merged] > 0 && $low <= [lindex $merged end 1]} {
        lset merged end 1 [expr {max($high, [lindex $merged end 1])}]
      } else {
        lappend merged $run
      }
    }
    foreach run $merged {
      add_run covered $name $horizontal {*}$run $cross
    }
  }
}

# routed wire length per tile
# Wire length is the metal extent along the long side of each shape, so it
# includes the line-end extensions. Wrong-way jogs count along their own length.
set path_itr [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set routed 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  incr routed
  $path_itr begin $wire
  while {[$path_itr getNextPath $path]} {
    while {[$path_itr getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        continue
      }
      set name [[$shape getTechLayer] getName]
      if {![info exists tracks($name)]} {
        continue
      }
      set left [$shape xMin]
      set bottom [$shape yMin]
      set right [$shape xMax]
      set top [$shape yMax]
      if {$right - $left >= $top - $bottom} {
        add_run used $name 1 $left $right [tile_of $row_edges [expr {($bottom + $top) / 2}]]
      } else {
        add_run used $name 0 $bottom $top [tile_of $column_edges [expr {($left + $right) / 2}]]
      }
    }
  }
}
if {$routed == 0} {
  puts "congestion map: $::env(DB) holds no routed signal nets"
  exit 1
}

# usage per tile
proc um {value} {
  global dbu
  return [format %.3f [expr {$value / double($dbu)}]]
}

set out [open $::env(OUT) w]
puts $out "# written by scripts/congestion_map.tcl from $::env(DB)"
puts $out "# die [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]"
puts $out "# tiles $columns $rows"
foreach layer $layers {
  puts $out "# layer [$layer getName] [string tolower [$layer getDirection]]"
}
foreach macro $macros {
  lassign $macro name left bottom right top
  puts $out "# macro $name [um $left] [um $bottom] [um $right] [um $top]"
}
puts $out "layer\tx\ty\tusage"

puts "$routed routed nets, $columns x $rows tiles of [um [expr {[$die dx] / $columns}]] x [um [expr {[$die dy] / $rows}]] um"
set counted 0
foreach layer $layers {
  set name [$layer getName]
  set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
  set tiles 0
  set total 0.0
  set over_80 0
  set over_100 0
  set full 0
  set worst 0.0
  set worst_at ""
  for {set column 0} {$column < $columns} {incr column} {
    set width [expr {[lindex $column_edges $column+1] - [lindex $column_edges $column]}]
    for {set row 0} {$row < $rows} {incr row} {
      set height [expr {[lindex $row_edges $row+1] - [lindex $row_edges $row]}]
      if {$horizontal} {
        set key $name,$row
        set span $width
      } else {
        set key $name,$column
        set span $height
      }
      set capacity [expr {[info exists track_count($key)] ? $track_count($key) * $span : 0}]
      if {[info exists covered($name,$column,$row)]} {
        set capacity [expr {$capacity - $covered($name,$column,$row)}]
      }
      set length [expr {[info exists used($name,$column,$row)] ? $used($name,$column,$row) : 0}]
      if {$capacity <= 0} {
        if {$length > 0} {
          incr full
        }
        continue
      }
      set usage [expr {double($length) / $capacity}]
      set x [um [lindex $column_edges $column]]
      set y [um [lindex $row_edges $row]]
      puts $out [format "%s\t%s\t%s\t%.4f" $name $x $y $usage]
      incr tiles
      set total [expr {$total + $usage}]
      incr over_80 [expr {$usage > 0.8}]
      incr over_100 [expr {$usage > 1.0}]
      if {$usage > $worst} {
        set worst $usage
        set worst_at "($x, $y)"
      }
    }
  }
  incr counted $tiles
  if {$tiles == 0} {
    puts "$name: no tile with free tracks"
    continue
  }
  set line [format "%s: %d tiles, mean %.1f%%, %d over 80%%, %d over 100%%, worst %.1f%% at %s um" \
    $name $tiles [expr {100.0 * $total / $tiles}] $over_80 $over_100 [expr {100.0 * $worst}] $worst_at]
  if {$full > 0} {
    append line ", $full tiles without a free track carry wire"
  }
  puts $line
}
close $out

if {$counted == 0} {
  puts "congestion map: no tile has free tracks"
  exit 1
}
puts "wrote $::env(OUT)"
