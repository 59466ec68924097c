source flow/lib/load.tcl
read_libraries
read_db $::env(CHANGE_START)
set change $::env(CHANGE)

# cones of the new registers in the patched netlist
exec python3 flow/lib/eco_cones.py $out/1_synth.v flow/$design/${change}_import.txt $out/cones.tcl >@ stdout

source flow/lib/change_procs.tcl
set start_cells [llength [$block getInsts]]
source flow/$design/change_$change.tcl
spread 40

# legal sites for the new cells alone
# Fill gives way and comes back where no new cell stands, under its old name; the gaps left around the new
# cells are filled again.
set fill {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match FILLER* $master] || [string match DECAP* $master]} {
    lappend fill [list [$inst getName] $master [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    odb::dbInst_destroy $inst
  }
}
foreach inst $created {
  set is_new([$inst getName]) 1
}
set held {}
foreach inst [$block getInsts] {
  if {![info exists is_new([$inst getName])] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}

set taken [dict create]
foreach inst $created {
  set box [$inst getBBox]
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}
set restored 0
set dropped {}
foreach entry $fill {
  lassign $entry name master location orient status
  set cell [[ord::get_db] findMaster $master]
  lassign $location x y
  set right [expr {$x + [$cell getWidth]}]
  set clear 1
  if {[dict exists $taken $y]} {
    foreach span [dict get $taken $y] {
      lassign $span left end
      if {$left < $right && $end > $x} {
        set clear 0
      }
    }
  }
  if {!$clear} {
    lappend dropped $name
    continue
  }
  set inst [odb::dbInst_create $block $cell $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus $status
  incr restored
}
set fillers {}
foreach flavour $vt_flavours {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fillers ${cell}_ASAP7_75t_$flavour
  }
}
filler_placement -prefix ECOFILL_ $fillers
global_connect
check_placement
puts "change: [llength $created] cells added, $restored fill cells kept, [llength $dropped] fill cells gave way"
set handle [open $out/7_change_fill.txt w]
puts $handle [join $dropped "\n"]
close $handle

# the wiring of every changed net is routed again
set rerouted 0
foreach name $touched {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL" && $wire ne ""} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
puts "change: [llength $touched] nets to route, $rerouted of them routed before"
set handle [open $out/7_change_nets.txt w]
puts $handle [join $touched "\n"]
close $handle

write_db $out/7_change.odb
write_def $out/7_change.def
