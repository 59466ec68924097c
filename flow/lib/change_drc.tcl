# The router keeps the held nets as special wiring, and some rules (corner spacing, end-of-line keep-out) are not
# kept against special wiring, so the spliced database is checked by the router's own rule checker over the
# whole die. Each held net in a marker gives way in the next round (7_route_extra.txt).
source flow/lib/load.tcl
read_db $out/5_eco.odb
set block [ord::get_db_block]
set changed [dict create]
foreach file {7_change_nets.txt 7_route_extra.txt 7_route_cleared.txt} {
  if {[file exists $out/$file]} {
    foreach name [split [string trim [read [open $out/$file]]]] {
      dict set changed $name 1
    }
  }
}

# the rerouted nets run across much of the die, so the whole die is checked, in strips of 20 um to bound the
# checker's memory
set die [$block getDieArea]
if {[$block getGCellGrid] eq "NULL"} {
  error "change_drc: the database has no gcell grid"
}
set step [expr {20 * [$block getDbUnitsPerMicron]}]
set report ""
for {set x [$die xMin]} {$x < [$die xMax]} {incr x $step} {
  set box [list $x [$die yMin] [expr {min($x + $step, [$die xMax])}] [$die yMax]]
  drt::check_drc -box $box -output_file $out/7_route_check.rpt -marker_name eco_check
  append report [read [open $out/7_route_check.rpt]]
}
set handle [open $out/7_route_check.rpt w]
puts -nonewline $handle $report
close $handle
# Markers of held nets alone were in release 1.0's routing too (the checker's own rules on single nets and
# supplies), and the sign-off judges that wiring as before; a marker counts when a rerouted net is in it.
set markers 0
set other 0
set blocking [dict create]
foreach {_ sources} [regexp -all -inline {srcs:([^\n]*)} $report] {
  set names [lmap {_ name} [regexp -all -inline {net:(\S+)} $sources] {set name}]
  set mine [lmap name $names {expr {[dict exists $changed $name] ? $name : [continue]}}]
  if {[llength $mine] == 0} {
    incr other
    continue
  }
  incr markers
  foreach name $names {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![dict exists $changed $name] && [$net getSigType] ni {POWER GROUND}} {
      dict set blocking $name 1
    }
  }
}
puts "change_drc: $markers markers on rerouted nets, [dict size $blocking] held nets in them;\
  $other markers of held nets alone"
set status [open $out/7_route_status.txt w]
if {$markers == 0} {
  puts $status clean
} elseif {[dict size $blocking] > 0} {
  puts $status blocked
  set handle [open $out/7_route_extra.txt a]
  puts $handle [join [dict keys $blocking] "\n"]
  close $handle
} else {
  puts $status open
}
close $status
