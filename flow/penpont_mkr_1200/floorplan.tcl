source flow/penpont_mkr/floorplan.tcl
