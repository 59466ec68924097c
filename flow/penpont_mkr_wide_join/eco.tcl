source flow/penpont_mkr_wide/eco.tcl
