source flow/penpont_mkr_wide/clock.tcl
