source flow/lib/load.tcl
set ::clock_tree_built 1
load_stage $out/4_cts.odb

# global route
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
global_route -congestion_iterations 50 -congestion_report_file $out/5_route_congestion.rpt
estimate_parasitics -global_routing
global_route -start_incremental
# A buffer that placement gave 128 loads reached 350 to 390 ps of slew once routed, against 320, so the slew limit is
# repaired again on the routed estimate, with margin.
repair_design -slew_margin 15 -cap_margin 15
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental

# the kit has no antenna rules, so this only confirms it
check_antennas

# detailed route
detailed_route \
  -output_drc $out/5_route_drc.rpt \
  -droute_end_iter 64

# fill
set fillers {}
foreach flavour $vt_flavours {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fillers ${cell}_ASAP7_75t_$flavour
  }
}
filler_placement $fillers
global_connect
check_placement
write_db $out/5_route.odb
