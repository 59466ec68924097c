source flow/penpont_mkr/clock.tcl
