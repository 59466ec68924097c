r08, sign-off groups on the routed block
========================================

With the r08 files copied aside (``signoff run ... -D build=build/r08``), the
timing group and then every layout, logic and function group but the bench
were run on the routed block. Timing, from the command's own lines:

.. code-block:: text

   FAIL  slack        40 of 42 items passed
           fail hold/func/FF: -0.003274 ns (at least 0), scan_in[4] to u_regs.mem_answer[9]$_DFFE_PP_/SI
   FAIL  clocks       30 of 34 items passed
           fail port_skew/func/SS/clk_rf: 0.060236 ns (at most 0.04705), u_input.port_valid$_SDFF_PP0_/CLK at 0.2711, mean 0.3314; 33 of 47 port registers over
           fail slew/func/TT: 108.23 ps (at most 60), u_fft.table1_we$_SDFF_PP0_/CLK; 65 of 10590 pins over
   FAIL  electrical   7 of 13 items passed
           fail slew/func/SS: 50 pins over; worst u_rst_rf.stage1_n$_DFF_PN0_/D 3.567 ns (at most 0.32)
   PASS  parasitics, corners, sdc, constrained, exceptions
   figures: setup_slack_ns=0.022202 hold_slack_ns=-0.003274

The 47 clk_rf port registers are the input unit's capture registers in
region A and the scan ports of chains 0 to 3, clocked 60 ps before the
domain's mean. The clock slew misses are leaf nets up to 46 um long, the
ungated clk_rf net (40 loads over 94 x 37 um) and the macro clock pins that
r08 still hung on the leaves. The electrical misses are the single tie nets
that the flow has since replaced. These three are what the ECO stage
(``flow/lib/eco.tcl`` with ``flow/penpont_mkr/eco.tcl``) now repairs: on the
r08 routing, without rerouting, it brought the early port registers within
20 ps of the mean in two rounds and left hold at +10 ps after repair.

The other groups:

.. code-block:: text

   PASS  placement, size, grid, equiv, lvs, macros, gatesim (22 of 22)
   PASS  power        power_mw=65.318
   FAIL  ir           fail drop/VDD: 4.398 % (at most 3), 30.8 mV at u_fft.u_delay3.g_rf32x46.u_macro
   FAIL  drc          fail rule/M4.S.2: 116 of 'Min. horizontal spacing between M4 : 40nm'; stock blocks have none
   FAIL  rtl          fail registers: 352 of 10414 registers' next states differ from the RTL
   FAIL  crossings    fail unlisted/func: 1910 crossings with no [[crossing]] entry
   FAIL  structure    fail unread_input: apb_paddr[0], apb_paddr[1]
   N/A   antenna      the kit has no antenna rules

Crossings and structure pass on the same block since the crossing entries
and the allowed address bits were added to ``signoff/penpont_mkr.toml``.
The registers that the ``rtl`` check reads as different are the alignment
unit's ``field_offset`` array, the CORDIC ``queue`` and the event fields they
feed. Synthesis maps both arrays as memories under its own word layout, so
their flip-flops do not pair with the RTL's by name, while ``equiv`` (final
against synthesized netlist) and ``gatesim`` pass. Both arrays are now listed
under ``[[retimed]]``, so that what they feed is compared by random runs.
The IR drop sits on the small macros on the south and north edges, each
taken at 3 mW, which only one or two core M5 straps reach. The DRC markers
lie where the router's M4 wires meet the 24 nm pins on the logic side of
four macros (both orientations), on the 52 windows that the deck sampled.
