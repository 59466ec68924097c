g07, the ECO route with the stopped pin's net routed afresh
===========================================================

Run g07 ran the grade's ECO file of ``d1627b4^`` (the slew split with the
new buffer padded) on g05's routed database (``5_route.odb``, md5
``de717ba1...``, the same in the working build and in the clone) at 12
threads, outside make, with one change: the net of the pin on which g06
stopped (``u_window.odd_half[3]$_DFF_P_/SE``, net ``net491``, 13 pins, at
13.6, 52.9 um, 48 um from the new buffer) also lost its wiring, as the
router's advice for DRT-1231 goes. The router's marker report was written
after each pass (``-drc_report_iter_step 1``).

====== ======== ===========================================================
pass   markers  what
====== ======== ===========================================================
0      97       57 M2 spacing, 16 shorts, 18 end-of-line keep-out, 3 EOL
1      59       58 M2 spacing and one short; every one a clock net against
                VDD or VSS
2      59       the same
3      0        DRT-1231 did not come back
====== ======== ===========================================================

The detailed route took 14 minutes (25.99 GB at its peak). The run then
stopped in the final placement check (``DPL-0033``: one padding and one
overlap failure), because the new buffer's padding was still set when the
fill went in beside it, so it wrote no database and no timing was read.

The markers after pass 1 name ``rf_balance*``, ``rf_branch_*``,
``delaynet_*``, ``clknet_0_*`` and ``u_clocking.clk_rf_trunk``: nets under
the trunk rule or under the tree's own root rule (``CTS_NDR_*``), each
against an M2 followpin. At 8.41, 63.41 um, ``rf_branch_A4837``'s M2 wire
stands 27 nm from the VDD followpin (63.441 to 63.459 um), which meets the
kit's spacing and not the rule's double spacing. g05's full route ended with
no marker, so its router did not read these spacings so, and an ECO route
does, and routes the clock nets again to clear them. Release 1.0's tree also
puts a root rule on its root nets, and release 1.1's ECO route (e04) rerouted
16 clock nets among 188 untouched ones; e04's marker reports were not kept,
so that this was the cause there is likely and not shown.

Fixes taken into ``flow/penpont_mkr_1200/eco.tcl`` (commits ``a7d02f9`` and
``4a2a8f6``): the pin's net is routed afresh from a list
(``eco_reroute.txt``); the padding is cleared and the placement checked
right after the buffer is placed; the nets' non-default rules are taken off
for the detailed route and put back after it, so that the clock nets keep
their wiring. The clean-checkout run g08 runs that file first.

What g07 did not show: its new buffer stood over a flip-flop. With every
other cell locked, ``detailed_placement`` had not moved it from where
``insert_buffer`` put it (61.236, 64.26 um, over
``u_fft.stage6_delayed_im[20]$_DFF_P_``), as g08's placement check found, so
g06's and g07's routes were of an illegal placement and g07's 0 markers do
not stand for the stage as it is now.
