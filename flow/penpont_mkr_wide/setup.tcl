set design penpont_mkr
set platform $::env(FLOW_HOME)/platforms/asap7
set thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

# synthesis, as release 1.0
set clock_period_ps 941
set vt_flavours {L R SL}
set slvt_max_share 0.35
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}
set macro_masters {
  fakeregfile_128x64
  fakeregfile_64x64
  fakeregfile_32x46
  fakeram7_256x32
  fakeram7_64x28
  fakeram_256x64
}

# constraints, release 1.0's
set sdc_func constraints/penpont_mkr_func.sdc
set sdc_shift constraints/penpont_mkr_shift.sdc

# floorplan
# The core is 2:1. Its height takes the row count nearest the utilization, since whole groups of eight rows move a
# 2:1 core by about 4% of its area, and the east and west margins are twice the north and south ones, so that the
# die stays 2:1 too.
set core_utilization 0.54
set core_aspect 0.5
set core_rows_nearest 1
set core_margin 2.16
set macro_halo 2.0
set macro_channel 20.0

# power grid
set pdn_m5_pitch 5.4
set pdn_m6_pitch 10.8
set pdn_m7_pitch 21.6

# scan
set scan_chains {
  0 clk_rf
  1 clk_rf
  2 clk_rf
  3 clk_rf
  4 clk_mem
  5 clk_acq
  6 clk_dig
  7 pclk
}

# placement
set place_density 0.62
set setup_margin 5.0
set hold_margin 10.0

# routing
set min_routing_layer M2
set max_routing_layer M7
set min_clock_layer M4
# clk_rf trunk and branches at double spacing on the clock layers only. The 1200 grade's rule also covered M2 and
# M3, where its ECO router read the spacing against the M2 followpins as markers.
set rf_trunk_ndr {-spacing {M4:M7 *2}}
