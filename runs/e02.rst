e02, second ECO run, in the clean checkout (stopped)
====================================================

``make signoff THREADS=12`` in the clone of r13, fast-forwarded to commit
``609931b``: release 1.0's stages were not run again (their input hashes
equal r13's), and the ECO stages started from r13's database. Synthesis
54 s, change 20 s. The change added 837 logic cells (22 registers, 808
cells copied from the patched netlist for the new registers and the five
remade read data bits, 7 flag gates); 1,222 fill cells gave way, 1,169 nets
were changed (332 of them routed before) and 1,245 held nets crossed a new
cell. The routing passes, from ``7_route.log``:

.. code-block:: text

   pass 1  round 1: 0 router markers; 2,414 nets spliced
           rule check: 377 markers on rerouted nets, 270 held nets in them; 652 markers of held nets alone
   pass 2  round 1: 26 router markers, 7 held nets in or beside them
           round 2: 5 router markers, 65 held nets in or beside them
           round 3: 12 router markers, 62 held nets in or beside them
           round 4: 10 router markers, 88 held nets in or beside them

The run was stopped in round 5 of pass 2, since it was not converging. The
markers of round 4 (shorts, end-of-line spacing and keep-out on M2 to M4)
all lie within x 107 to 109 um and y 23 to 29 um, where the 808 copied cells
stood packed beside the read data registers among release 1.0's read
multiplexer. The same passes in the working build (the rule before a marker
between changed nets alone freed its neighbours) ended round 3 of pass 2 on
one M1 marker between two pins of one release 1.0 cell, ``_095068_``, in the
same area.

What changed for the next run: the new cells are legalised with one free site
on either side (``set_placement_padding``, ``flow/lib/change.tcl``), which
moved them 630 um in all against 259 um without padding.
