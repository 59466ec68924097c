source flow/penpont_mkr_wide/clock_repair.tcl
