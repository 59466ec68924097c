r04, synthesis with the trigger fix and placement
=================================================

After the alignment unit stopped passing the trigger decision of a frame cut
off by a stop, synthesis gave 61,743 cells and the core became 187.9 x
125.3 um (die 194.4 x 129.6 um). Placement reached -62.7 ps on clk_rf, again on
the frame start increment (``u_align.next_start[7]`` to
``u_align.next_advanced[47]``), so this path is the first RTL change for the
next run. The early sign-off (``signoff run --early``) on this placed database
passed lock, placement (taps), sdc, constrained and exceptions after the idle
ports of each mode were given budgets in ``signoff/penpont_mkr.toml``; before
that change it failed ``sdc`` on the scan ports in ``func`` and the functional
ports in ``shift``, whose budgets the specification's limits give in the other
mode only.
