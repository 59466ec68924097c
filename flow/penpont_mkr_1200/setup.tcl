set design penpont_mkr
set platform $::env(FLOW_HOME)/platforms/asap7
set thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

# synthesis
set clock_period_ps 833
set vt_flavours {L R SL}
# ABC took RVT for most logic and missed 833 ps by 130 ps at placement; mapped to LVT alone the same logic met it.
# Timing repair may still take SLVT, and the ECO stage RVT for hold.
set synth_dont_use_cells {*_ASAP7_75t_R *_ASAP7_75t_SL}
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

# constraints
set sdc_func constraints/penpont_mkr_1200_func.sdc
set sdc_shift constraints/penpont_mkr_1200_shift.sdc

# floorplan
set core_utilization 0.54
set core_aspect [expr {2.0 / 3.0}]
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
# clk_rf trunk and branches at double spacing. Double width is not a legal M4 width (its width table starts 0.024,
# 0.12), and the router of g04 ended each pass with Rect Only markers on the wide trunk wires of M4 and M5.
set rf_trunk_ndr {-spacing {M2:M7 *2}}
