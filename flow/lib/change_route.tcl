# Routes the nets that the change touched on the change's database, where every other net keeps the wiring of
# release 1.0. The detailed router reads that wiring as routed: its first iteration routes only the nets without
# wiring (the changed and new nets), and its later iterations rip up and route again only the nets in a marker,
# which may include a release 1.0 net beside a new cell. scripts/route_diff.py counts the nets whose wiring changed.
source flow/lib/load.tcl
read_db $out/7_change.odb
set block [ord::get_db_block]

# A net left with its driver alone (the old input of a remade read data register) keeps the global route guides of
# release 1.0, which no longer reach a load; the detailed router stops on a pin that no guide visits, and such a
# net needs no wiring.
set dangling 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    $net clearGuides
    incr dangling
  }
}
puts "change_route: $dangling nets with one pin left unrouted"

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
global_route -congestion_iterations 50
detailed_route -output_drc $out/7_route_drc.rpt -droute_end_iter 64

# the router's own markers, and every changed net with two pins or more routed
set markers [regexp -all {srcs:} [read [open $out/7_route_drc.rpt]]]
if {$markers > 0} {
  error "change_route: the router left $markers markers ($out/7_route_drc.rpt)"
}
set unrouted {}
foreach name [split [string trim [read [open $out/7_change_nets.txt]]]] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "change_route: changed net $name is not in the database"
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    lappend unrouted $name
  }
}
if {[llength $unrouted] > 0} {
  error "change_route: [llength $unrouted] changed nets have no wiring, first [lindex $unrouted 0]"
}
check_placement
puts "change_route: no router marker, every changed net routed"
write_db $out/5_eco.odb
