set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set created {}
set touched {}

# the database keeps the brackets of escaped Verilog names escaped
proc odb_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc instance {name} {
  set inst [$::block findInst [odb_name $name]]
  if {$inst eq "NULL" || $inst eq ""} {
    error "change: no instance $name"
  }
  return $inst
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || $iterm eq ""} {
    error "change: [$inst getName] has no pin $pin"
  }
  set net [$iterm getNet]
  if {$net eq "NULL" || $net eq ""} {
    error "change: [$inst getName]/$pin is not connected"
  }
  return $net
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc driver_place {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [centre [$iterm getInst]]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  error "change: net [$net getName] has no driver"
}

# the nets that carry one signal through repair and port buffers
proc copies {net} {
  set found [list $net]
  set queue [list $net]
  while {[llength $queue] > 0} {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      set master [[$iterm getInst] getMaster]
      if {![$iterm isInputSignal] || ![string match BUF* [$master getName]]} {
        continue
      }
      set output [pin_net [$iterm getInst] Y]
      if {[lsearch -exact $found $output] < 0} {
        lappend found $output
        lappend queue $output
      }
    }
  }
  return $found
}

proc nearest_copy {net place} {
  lassign $place x y
  set best ""
  foreach copy [copies $net] {
    lassign [driver_place $copy] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $copy
      set best_distance $distance
    }
  }
  return $best
}

proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL" || $bterm eq ""} {
    error "change: no port $name"
  }
  return [$bterm getNet]
}

# A net and an instance of one name make the SPEF's node names ambiguous (net:node reads as instance:pin), so
# the stage refuses such a name.
proc new_net {name} {
  set inst [$::block findInst $name]
  if {$inst ne "NULL" && $inst ne ""} {
    error "change: net $name would have the name of an instance"
  }
  set net [odb::dbNet_create $::block $name]
  if {$net eq "NULL" || $net eq ""} {
    error "change: net $name exists already"
  }
  lappend ::touched $name
  return $net
}

proc new_cell {master name place} {
  set cell [[ord::get_db] findMaster $master]
  if {$cell eq "NULL" || $cell eq ""} {
    error "change: no master $master"
  }
  set net [$::block findNet [odb_name $name]]
  if {$net ne "NULL" && $net ne ""} {
    error "change: instance $name would have the name of a net"
  }
  set inst [odb::dbInst_create $::block $cell [odb_name $name]]
  if {$inst eq "NULL" || $inst eq ""} {
    error "change: instance $name exists already"
  }
  lassign $place x y
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  lappend ::created $inst
  return $inst
}

proc attach {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || $iterm eq ""} {
    error "change: [$inst getName] has no pin $pin"
  }
  $iterm connect $net
  if {[lsearch -exact $::touched [$net getName]] < 0} {
    lappend ::touched [$net getName]
  }
}

proc detach {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  $iterm disconnect
  if {[lsearch -exact $::touched [$net getName]] < 0} {
    lappend ::touched [$net getName]
  }
}

# place new cells at the mean of the pins they connect, new cells taking their latest place
proc spread {rounds} {
  for {set round 0} {$round < $rounds} {incr round} {
    foreach inst $::created {
      if {[info exists ::anchored([$inst getName])]} {
        continue
      }
      set xs 0
      set ys 0
      set count 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
          continue
        }
        foreach other [$net getITerms] {
          if {[$other getInst] eq $inst} {
            continue
          }
          lassign [centre [$other getInst]] x y
          set xs [expr {$xs + $x}]
          set ys [expr {$ys + $y}]
          incr count
        }
      }
      if {$count > 0} {
        $inst setLocation [expr {$xs / $count}] [expr {$ys / $count}]
      }
    }
  }
}

# registers and their input cones from the patched netlist (flow/lib/eco_cones.py)
# Each new register is hung on the leaf clock net of its anchor, a register of the same clock beside which it is
# placed, and the cone's inputs are taken from the copy of each signal nearest to the cone.
proc import_cones {anchor_of} {
  global cone_targets cone_remade cone_cells cone_boundary
  set mapped [dict create]
  set place [dict create]
  # a remade register keeps its cell, and its copied cone starts beside it
  foreach target $cone_remade {
    lassign $target name d
    dict set place $name [centre [instance $name]]
  }
  foreach target $cone_targets {
    lassign $target name master d clock qn
    set anchor [instance [{*}$anchor_of $name]]
    set where [centre $anchor]
    dict set place $name $where
    set flop [new_cell $master $name $where]
    set ::anchored([odb_name $name]) 1
    attach $flop CLK [pin_net $anchor CLK]
    set output [new_net eco_$qn]
    attach $flop QN $output
    dict set mapped $qn $output
    dict set ::register_d $name $d
  }

  # a cell starts at the mean place of the registers that it feeds
  set start [dict create]
  foreach cell $cone_cells {
    lassign $cell name master pins users
    set xs 0
    set ys 0
    foreach user $users {
      lassign [dict get $place $user] x y
      set xs [expr {$xs + $x}]
      set ys [expr {$ys + $y}]
    }
    dict set start $name [list [expr {$xs / [llength $users]}] [expr {$ys / [llength $users]}]]
  }

  foreach entry $cone_boundary {
    lassign $entry net kind name pin users
    set where [dict get $place [lindex $users 0]]
    switch $kind {
      register {
        if {[dict exists $mapped $net]} {
          continue
        }
        dict set mapped $net [nearest_copy [pin_net [instance $name] $pin] $where]
      }
      port {
        dict set mapped $net [nearest_copy [port_net $name] $where]
      }
      default {
        error "change: boundary $net of kind $kind is not handled"
      }
    }
  }

  foreach cell $cone_cells {
    lassign $cell name master pins users
    set inst [new_cell $master eco_$name [dict get $start $name]]
    foreach {pin net} $pins {
      if {![dict exists $mapped $net]} {
        dict set mapped $net [new_net eco_$net]
      }
      attach $inst $pin [dict get $mapped $net]
    }
  }

  foreach target $cone_targets {
    lassign $target name master d
    attach [instance $name] D [dict get $mapped $d]
  }
  # the remade registers' old cones stay in place, and drive nothing more
  foreach target $cone_remade {
    lassign $target name d
    set flop [instance $name]
    detach $flop D
    attach $flop D [dict get $mapped $d]
  }
  puts "change: [llength $cone_targets] registers, [llength $cone_remade] remade, and [llength $cone_cells] cells\
    from the patched netlist"
  return $mapped
}
