source flow/lib/load.tcl
set ::clock_tree_built 1
load_stage $out/5_route.odb
set block [ord::get_db_block]

# routed parasitics, read for each corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/5_eco_routed.spef
foreach corner {ss ff} {
  read_spef -corner $corner $out/5_eco_routed.spef
}
report_worst_slack -max
report_worst_slack -min

# cells and where they stand, to find what the repair adds or moves
set placed {}
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

remove_fillers
global_route -start_incremental
if {[file exists flow/$design/eco.tcl]} {
  source flow/$design/eco.tcl
}
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement

# nets on new, moved or resized cells lose their wires, so the router builds them again
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed $name] && [dict get $placed $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets rerouted"
global_route -end_incremental

detailed_route \
  -output_drc $out/5_eco_drc.rpt \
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
report_worst_slack -max
report_worst_slack -min
write_db $out/5_eco.odb
