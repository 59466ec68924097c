source flow/penpont_mkr/clock_repair.tcl
