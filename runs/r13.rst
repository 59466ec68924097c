r13, release 1.0 rebuilt from its own files
===========================================

Release 1.1 starts from release 1.0's final database, which is not kept, so
it is rebuilt by make from the frozen files. Run r13 is ``make views
THREADS=12`` in a fresh clone of commit ``39893d2`` (release 1.0's flow,
constraints and RTL unchanged since ``4880dc1``) with an empty build folder,
on a new host of the same kind, then the full sign-off from the project's
checkout, where the lock is compared:

.. code-block:: text

   synth 46 s, floorplan 45 s, place 217 s, cts 254 s, route 1559 s,
   eco 192 s, final 87 s, views 104 s (12 threads)
   signoff run signoff/penpont_mkr.toml -j 6 --out build/signoff/r13
   PASS  lock         3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_frame_cycles=256 bench_trigger_latency_cycles=295 synth_cells=62162 die_area_um2=24361
     core_area_um2=22738 cell_area_um2=9541.4 wire_length_um=3.2582e+05 power_mw=61.896 period_ns=0.941
     setup_slack_ns=0.018503 hold_slack_ns=0.006369 timed_endpoints=43740 exceptions=80
     excepted_endpoints=3124 max_delays_ns=15.791
   SIGNOFF PASS penpont_mkr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure equals r12's, and the DRC default draw again found 17,316
stock markers and no judged one, so the 12-thread flow repeats exactly on
this host and r13's database is release 1.0's.
