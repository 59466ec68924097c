# Routes the nets that the change touched on the change's database, where every other net keeps the wiring of
# release 1.0 as ordinary routed wiring, so that the router keeps every spacing rule against it. The router keeps
# that wiring except on the nets that it rips up to clear its own markers (188 release 1.0 nets on run e04, 16
# clock nets among them); scripts/route_diff.py then counts and lists every net whose wiring changed.
source flow/lib/load.tcl
read_db $out/7_change.odb
set block [ord::get_db_block]

# A changed net left with its driver alone (the old input of a remade read data register) keeps the global route
# guides of release 1.0, which no longer reach a load; the detailed router stops on a pin that no guide visits, and
# such a net needs no wiring. Release 1.0's own one-pin nets (the unread inputs apb_paddr[1:0]) have no guides.
set changed [split [string trim [read [open $out/7_change_nets.txt]]]]
set dangling 0
foreach name $changed {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "change_route: changed net $name is not in the database"
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    $net clearGuides
    incr dangling
  }
}
puts "change_route: $dangling changed nets with one pin left unrouted"

# a report left by an earlier run must not stand for this one
file delete -force $out/7_route_drc.rpt
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
global_route -congestion_iterations 50
detailed_route -output_drc $out/7_route_drc.rpt -droute_end_iter 64

# the router's own markers (the report must have been written by this run), and every changed net with two pins
# or more routed; opens within a net are left to the sign-off's routing check
if {![file exists $out/7_route_drc.rpt]} {
  error "change_route: the router wrote no marker report"
}
set markers [regexp -all {srcs:} [read [open $out/7_route_drc.rpt]]]
if {$markers > 0} {
  error "change_route: the router left $markers markers ($out/7_route_drc.rpt)"
}
set unrouted {}
foreach name $changed {
  set net [$block findNet $name]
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
