r09, the complete sign-off run
==============================

The flow was rebuilt from placement with a tie cell for every constant load,
each macro clock pin behind its own buffer and a hold margin of 10 ps.
Detailed routing took 69 minutes at 8 threads and left no marker. The ECO
stage of that time repaired timing and rerouted incrementally, and its
detailed route reached over a million markers at 70% of its first iteration,
so it was stopped and the final stage was run on the routed database as it
stood. ``signoff run signoff/penpont_mkr.toml -D build=build/r09`` then ran
every group in both modes and at every corner on the routed GDS:

.. code-block:: text

   PASS  lock, placement, size, grid, structure, design, equiv, crossings, lvs, parasitics, corners,
         routing, exceptions, constrained, sdc, power, coverage, gatesim, macros, mutants, rtl, goals
   FAIL  slack        fail hold/func/FF: -0.000537 ns (at least 0), scan_in[4] to u_regs.mem_answer[9]$_DFFE_PP_/SI
   FAIL  clocks       fail port_skew/func/SS/clk_rf: 0.060705 ns (at most 0.04705); 33 of 47 port registers over
                      fail slew/func/TT: 95.088 ps (at most 60), rst_rf_apb$_DFF_P_/CLK; 33 of 10590 pins over
   FAIL  electrical   fail slew/func/SS: 50 pins over; worst _079745_/B1 0.3522 ns (at most 0.32)
   FAIL  ir           fail drop/VDD: 4.3991 % (at most 3), 30.8 mV at u_fft.u_delay3.g_rf32x46.u_macro
   FAIL  drc          fail rule/M4.S.2: 116 of 'Min. horizontal spacing between M4 : 40nm'; stock blocks have none
   ERROR record       runs/signoff.csv has no row for penpont_mkr
   figures: bench_frame_cycles=256 bench_trigger_latency_cycles=295 synth_cells=61879 die_area_um2=24361
            core_area_um2=22738 cell_area_um2=9879.6 power_mw=65.227 setup_slack_ns=0.019539 hold_slack_ns=-0.000537
   SIGNOFF FAIL penpont_mkr (not signed off): 23 passed; failed: ir, drc, slack, clocks, electrical, record

The electrical misses are one net: a BUFx24 that placement gave 128 loads
over 15 x 16 um, whose slew rose to 352 ps at SS and 387 ps at FF once routed.
The clock misses are those of r08 less the macro clock pins. The DRC markers
all lie 24 and 48 nm inside the logic-side edge of the macros: the kit's
abstract of ``fakeregfile_128x64`` (and of the record banks and window table)
puts each 24 nm signal pin on M4 at x = 0 to 0.024 um, and a supply stripe at
the same height from x = 0.048 um, for example ``wmask_in[6]`` at y = 22.704
to 22.728 um beside the stripe at y = 22.656 to 22.752 um. The spacing of
24 nm is in the macro's own abstract and no routing of the block takes part
in it; it stands as a pending item of the tool. The mutant survivors are the
four of r05, none of which a port-level test can see (see the design review).

The project's own scripts on r09: the SLVT share is 1.4% of 69,889 cells and
the utilization 62.1% (``scripts/cell_share.tcl``). The clock report at SS
with the routed SPEF (``scripts/clock_report.tcl``):

.. code-block:: text

   clk_rf insertion at gate A                      118.7 ps  limit  120.0  pass
   clk_rf insertion at gate F                      144.9 ps  limit  120.0  FAIL
   clk_rf insertion at gate T                      198.1 ps  limit  120.0  FAIL
   clk_rf insertion at the latest leaf             419.1 ps  limit  350.0  FAIL
   clk_rf skew                                     300.4 ps  limit   80.0  FAIL
   clk_acq skew 6.8, clk_dig skew 6.5, clk_mem skew 60.2, pclk skew 13.6 ps  pass

At TT only gate T (138.3 ps) and the clk_rf skew (220.4 ps) miss, and at FF
only the clk_rf skew (175.8 ps). The full text is in ``runs/r09_clock_report.txt``.
