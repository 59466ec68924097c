source flow/lib/libs.tcl
source flow/[expr {[info exists ::env(DESIGN)] ? $::env(DESIGN) : "penpont_mkr"}]/setup.tcl
foreach lef [design_lefs] {
  read_lef $lef
}
read_db $::env(DB)
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(NETLIST)
