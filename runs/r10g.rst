r10g, the memories streamed as empty cells
==========================================

The M4.S.2 markers of r10 came from the way the GDS was streamed, not from
the routing. ``flow/lib/gds.py`` read the DEF with the LEF abstracts as the
cells' layout (``macro_resolution_mode`` 1) and then read the kit's GDS over
them. KLayout merges a GDS cell into a cell of the same name, so each of the
138 standard cells in use kept its LEF pins and outline beside the kit's
shapes (2,368 extra shapes over all of them), and the memories, which ship
no GDS, were written with their abstract's pins, supply stripes and
obstructions as drawn metal. The sign-off command therefore took the
memories as drawn layout rather than as black boxes, and judged the 24 nm
between each logic-side signal pin and the supply stripe beside it.

The script's check for cells without layout could not fail either. Every
cell held its abstract, and ``raise SystemExit`` with a message ends
``klayout -r`` with status 0 and prints nothing. With the SL GDS left out of
the list, the r10 script wrote a GDS of 595 cells and ended with status 0.

The script now clears every cell but the top cell and the vias before it
reads the kit's GDS, as the stock def2stream script does. Each standard cell
is then the kit's own layout, and the memories are written as empty cells.
Any other cell that is still empty ends the script with status 1 and its
name. On the r10 database the 138 standard cells in use are identical, shape
for shape, to the kit's GDS. The check failed on both bad inputs:

.. code-block:: text

   gds_files without the SL GDS      cells without layout: AND2x2_ASAP7_75t_SL AND3x1_ASAP7_75t_SL ...  (status 1)
   macros without fakeram_256x64     cells without layout: fakeram_256x64  (status 1)

The database, DEF, netlist and SPEF of r10 and its synthesized netlist were
copied to ``build/gds``, and the GDS was streamed there again with the final
stage's layer map, LEFs and GDS list:

.. code-block:: text

   gds: build/gds/6_final.gds, top penpont_mkr, 807 cells, empty memories: fakeram7_256x32 fakeram7_64x28
        fakeram_256x64 fakeregfile_128x64 fakeregfile_32x46 fakeregfile_64x64

``signoff run signoff/penpont_mkr.toml -D build=build/gds --only drc,lvs -j 3``
was then run with the default draw and with ``--seed 2`` and ``--seed 3``.
The default draw gave these lines, and the other two differ only in their
times and stock counts:

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 152 s
           note: black boxes with no layout, taken as their LEF pins: fakeram7_256x32, fakeram7_64x28, fakeram_256x64,
                 fakeregfile_128x64, fakeregfile_32x46, fakeregfile_64x64
   PASS  drc          3 of 3 items passed, 1099 s
           note: black boxes with no layout, taken as their LEF pins: fakeram7_256x32, ...
           note: the deck ran on 52 of the die's 260 windows; --seed draws others
           note: 17286 markers lie in 15 rules that stock blocks break too, and are not judged
           note: nothing fails under the pending row penpont_mkr:drc:rule/M4.S.2 in signoff 1.6d: remove the row if
                 its fault is mended

On r10's GDS the lvs note read "traced to their pins, and not checked
inside" for the same six masters.

===================================== ============== ============== ============== ==============
item                                  r10, first     r10g, default  r10g, seed 2   r10g, seed 3
                                      streaming      draw
===================================== ============== ============== ============== ==============
memory cells in the GDS               abstract metal empty          empty          empty
windows checked                       52 of 260      52, as r10     52             52
judged markers (drc_violations)       116 (M4.S.2)   0              0              0
stock markers (drc_stock_markers)     17,492         17,286         17,462 (1)     17,851
M4.S.3 markers inside the memories    206            0              0              0
drc                                   open           pass           pass           pass
lvs, of 7 items                       7 pass         7 pass         7 pass         7 pass
===================================== ============== ============== ============== ==============

(1) 16 rules, GATE.S.1 (11 markers) among them.

The default draw checked the same windows as r10, so it compares directly.
Its marker list differs from r10's only in the 116 M4.S.2 and 206 M4.S.3
markers inside the memories, which are gone. The deck still sees the
memories' own pin geometry, because the command draws each black box as its
LEF pins. The window reports (``drc/window*.lyrdb``) hold M4.S.2 edges
inside the memories in every draw, and the command counts none of them:

.. code-block:: text

   default draw  128 edges  u_delay1, u_overlap, u_table, u_bank3 (as in r10's window reports)
   seed 2         54 edges  u_delay1, u_bank3, u_bank2
   seed 3        146 edges  u_delay1, u_overlap, u_bank3

No marker is judged in any draw. The stock markers that remain at the
memories are vias of the block's own grid over them (V4.M5.AUX.2,
V5.M6.AUX.2, V6.M7.AUX.2) and a few M4.S.5 and M5.S.5 markers up to 0.1 um
outside a pin edge, for example M4.S.5 at (48.565, 24.888) beside the east
edge of ``u_fft.u_delay1`` at x = 48.536 um. These rules are broken by the
stock blocks as well.

Each draw checks 52 of the 260 windows. Judged by the extent of the cells in
each window file (the command lists no windows), the three draws together
checked about 111, and M4.S.2 edges of the pin geometry of 5 of the 11
memories appear in their window reports.
The final stage was not run through ``make``, and the complete sign-off was
not run on the new GDS. ``build/penpont_mkr`` still holds r10's first GDS.
