e01, first ECO run of release 1.1
=================================

The ECO stage on r13's final database, ``make edge THREADS=12`` (change 23 s,
route 442 s, final 98 s, views 123 s), then the full sign-off of
``signoff/penpont_mkr_edge.toml`` with ``--record -j 12`` and the own
scripts. The stage added 509 logic cells (22 registers, 465 cells copied
from the patched netlist, 22 flag and read-back gates) and routed 744
changed nets and 867 held nets whose M1 to M3 wiring crossed a new cell. A
first try on the same change cleared the held nets within 1 um of the new
cells instead (3,736 nets); both routed with no router marker, and the
narrower rule was kept. The flow's timing read (``7_check.log``) gave
+19.7 ps setup and +0.87 ps hold over SS and FF. The sign-off:

.. code-block:: text

   FAIL  frozen       5 of 6 items passed, 231 s
           fail listed: 1 frozen.except names that match no change: FILLER_*
   FAIL  equiv        5 of 6 items passed, 341 s
           fail registers: 5 of 10616 registers' next states differ from the synthesised netlist: apb_prdata[5], ...
   FAIL  routing      5 of 11 items passed, 583 s
           fail rules/Corner_Spacing/M2: 78 ...  fail rules/Corner_Spacing/M3: 158 ...  (252 markers in all)
   FAIL  drc          3 of 5 items passed, 701 s
           fail rule/M2.S.6: 26 of 'Min. corner-to-corner spacing between two M2 : 20nm' ...
           fail rule/M3.S.6: 50 of 'Min. corner-to-corner spacing between two M3 : 20nm' ...
   FAIL  rtl          5 of 6 items passed, 857 s
           fail registers: 188 of 10448 registers' next states differ from the RTL: u_fft.stage4_delayed_im[0], ...
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF FAIL penpont_mkr-edge (not signed off): 24 passed; failed: equiv, rtl, frozen, routing, drc

What each failure showed, and what changed for e02:

* frozen: the check does not count fill, so the exception for the fill that
  gave way matched nothing; it was removed from the configuration.
* equiv: the read-back gates gave TRIG_EDGE in an IDLE cycle that selects
  word 9, taking IDLE from the one-hot state bit. That is the patched RTL in
  every reachable state, but the check compares next states in every state
  of the APB state machine. The five read data registers are now remade from
  the patched netlist's cones (doc/eco.rst, ECO stage, step 3).
* routing and drc: all markers lie between a rerouted net and a held net, or
  within rerouted nets next to held ones; the router had kept the held nets
  as special wiring, against which it does not keep corner spacing and
  end-of-line rules. The stage now checks the spliced database with the
  router's rule checker and routes the held nets in such markers again
  (step 5).
* rtl: the 188 registers are the FFT's fourth and fifth delay lines, which
  synthesis maps as memories, and the registers that they feed. The FFT's
  cells are release 1.0's, unchanged, and release 1.0's rtl check (r13)
  paired them. They are now listed under ``[[retimed]]`` with the arrays
  that already were, for the same reason. ``--only rtl`` on e01's database
  with that entry then passed (7 of 7 items, 283 s), with the same 5 of
  33,231 compare points resting on random cycles as release 1.0. Why the
  pairing changed was found later (``rtl-pairing.rst``): the entry is not
  needed on release 1.1's database.

Every other check passed on e01, the timing groups, gatesim (24 of 24),
bench, coverage, mutants and power among them, and every own script passed
on e01's database (scan shift 8 chains, reset simulation 28, clock report
10 of 10 at each corner, SLVT 1.5%, power ratio 4.42%). e01's figures were
written to ``runs/signoff.csv`` by ``--record``; e02 writes them again.
