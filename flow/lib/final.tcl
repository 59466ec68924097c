source flow/lib/load.tcl
set ::clock_tree_built 1
load_stage $out/5_eco.odb

# the database goes out before extraction, which drops the router's patches
write_db $out/6_final.odb
write_def $out/6_final.def
write_verilog $out/6_final.v

# parasitics, one rule set for the kit
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/6_final.spef

# stream out with the platform's layer map
exec klayout -b -zz -rd def_file=$out/6_final.def -rd gds_file=$out/6_final.gds \
  -rd lef_files=[join [design_lefs] ,] -rd gds_files=[join [stdcell_gds] ,] -rd macros=[join $macro_masters ,] \
  -rd layer_file=$platform/KLayout/asap7.lyt -r flow/lib/gds.py >@ stdout
