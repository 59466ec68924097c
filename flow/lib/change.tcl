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
# Fill is taken out and put back by the filler, and a fill cell that comes back with its old master in its old
# place takes its old name again, so that only the fill around the new cells changes.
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
# One free site on either side of each new cell keeps the pin density of the new cells' area low enough for the
# router: without it the copied read data cones packed beside the read data registers, where the second ECO run
# (e02) left router markers in every round of its second pass.
set padding_sites [expr {[info exists ::env(CHANGE_PADDING)] ? $::env(CHANGE_PADDING) : 1}]
if {$padding_sites > 0} {
  set_placement_padding -left $padding_sites -right $padding_sites \
    -instances [get_cells [lmap inst $created {$inst getName}]]
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}

set fillers {}
foreach flavour $vt_flavours {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fillers ${cell}_ASAP7_75t_$flavour
  }
}
filler_placement -prefix ECOFILL_ $fillers
set old_fill [dict create]
foreach entry $fill {
  lassign $entry name master location
  dict set old_fill "$master $location" $name
}
set kept 0
foreach inst [$block getInsts] {
  if {![string match ECOFILL_* [$inst getName]]} {
    continue
  }
  set key "[[$inst getMaster] getName] [$inst getLocation]"
  if {[dict exists $old_fill $key]} {
    $inst rename [dict get $old_fill $key]
    dict unset old_fill $key
    incr kept
  }
}
set dropped [dict values $old_fill]
global_connect
check_placement
puts "change: [llength $created] cells added, $kept fill cells back in place, [llength $dropped] fill cells gave way"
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

set handle [open $out/7_change_cells.txt w]
puts $handle [join [lmap inst $created {$inst getName}] "\n"]
close $handle

write_db $out/7_change.odb
write_def $out/7_change.def
