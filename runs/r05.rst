r05, split frame start sum and bus ports
========================================

The frame start sum of the alignment unit now takes two cycles with a
registered carry between its halves. Its value is used only at the next frame
opening, N cycles after the frame start changes, so this is a pipeline of the
RTL and no timing exception. Synthesis also stopped splitting the ports into
single bits. Signoff's gate-level simulation had refused the split netlist:

.. code-block:: text

   error synth/build: the synth netlist lacks the RTL's ports rf_iq_data, rf_trig_marker, acq_evt_time, dig_evt_time, rec_tdata and 5 more

Synthesis gave 61,890 cells. The core is 184.7 x 123.1 um (die 191.2 x
127.4 um), and global placement reports 56.3% utilization. Placed timing at SS:

.. code-block:: text

   func     group           setup WNS    setup TNS violators
            clk_acq            281.39          0.0         0
            clk_dig            597.27          0.0         0
            clk_mem            129.22          0.0         0
            clk_rf             -11.36        -90.7        20
            pclk              3551.22          0.0         0
   shift    clk_rf             4437.3          0.0         0
            (every other clock and group met)

The worst clk_rf path is now the trace unit's CORDIC step, from
``u_trace.u_cordic.step[10]`` to ``u_trace.u_cordic.y[24]`` (-11.4 ps, 29
cells), the one-hot shift select ahead of the 27-bit add. The floorplan check
passed 23 of 23 items, SLVT cells were 1.1% and utilization after placement
repair 59.0% (``scripts/cell_share.tcl``). The worst clk_rf path is kept in ``r05_place_func_worst.txt``. ``scripts/scan_shift.sh`` traced
eight chains on this database (2,183 registers in each clk_rf chain, 615 in
clk_mem, 436 in clk_acq and in clk_dig, 321 in pclk) and shifted 11,020 bits
through them with no mismatch in Icarus (8 passed, 0 failed). With the
expected inversion of chain 3 flipped in its include file, the same netlist
gave 512 mismatches in chain 3 and ``7 passed, 1 failed``, so the check fails
on a bad input.
