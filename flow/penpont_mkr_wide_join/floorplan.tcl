source flow/penpont_mkr_wide/floorplan.tcl
