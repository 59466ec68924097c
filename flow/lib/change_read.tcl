source flow/lib/load.tcl
read_physical
read_def $out/7_route.def
check_placement
write_db $out/5_eco.odb
