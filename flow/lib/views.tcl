source flow/lib/load.tcl
set view $::env(VIEW)

if {$view eq "lef"} {
  read_db $out/6_final.odb
  write_abstract_lef -bloat_occupied_layers $out/$design.lef
  exit
}

# one corner a session, since a view written with several corners loaded takes the slow clock-to-output
set ::env(SIGNOFF_ROLE) [dict get {ss slow ff fast} $view]
foreach lib [concat [stdcell_libs [string toupper $view]] [macro_libs]] {
  read_liberty $lib
}
read_db $out/6_final.odb
set ::clock_tree_built 1
read_sdc $sdc_func
# the model would otherwise count the port driver into every arc
set_drive 0 [all_inputs]
read_spef $out/6_final.spef
write_timing_model -library_name ${design}_$view -cell_name $design $out/${design}_$view.lib
