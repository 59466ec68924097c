r10c, where the clk_rf arrivals of r10 come from
================================================

``scripts/clock_report.tcl`` now lists each group of sinks below the clk_rf
pin (the ungated registers, the registers of gates A, F and T, the macro
clock pins) and the clk_mem gate's group, with its sink count, earliest and
latest arrival, the number of cells from the pin and every stage on the way
to its latest sink. Run on r10's routed database and SPEF at SS
(``DB=build/r10/6_final.odb CORNER=ss SPEF=build/r10/6_final.spef``):

.. code-block:: text

   group ungated     40 sinks  early  311.1  late  367.0 to  421.5 ps  levels  6  latest u_clocking.drain_count[4]
       stage   91.4 ps  rf_ungated_delay6410         HB4xp67_ASAP7_75t_L    at   50.4   82.3
       stage   67.0 ps  rf_ungated_delay6411         HB4xp67_ASAP7_75t_L    at   50.0   82.6
       stage   81.8 ps  rf_ungated_delay6412         HB4xp67_ASAP7_75t_L    at   50.3   83.4
   group A         1041 sinks  early  242.2  late  284.5 to  360.4 ps  levels  8  latest u_input.port_data[26]
   group F         3947 sinks  early  267.2  late  313.4 to  376.4 ps  levels  9
   group T         3717 sinks  early  322.4  late  380.4 to  403.3 ps  levels 11  latest u_align.u_read_dig.head_time[17]
       stage   54.4 ps  u_clocking.u_gate_root.u_icg ICGx2_ASAP7_75t_R      at    4.7   63.7
       stage   29.9 ps  rf_trunk_A6394               BUFx12f_ASAP7_75t_L    at   15.7   64.0
       stage   29.0 ps  rf_trunk_F6393               BUFx12f_ASAP7_75t_L    at   39.7   64.0
       stage   28.4 ps  rf_trunk_FT6392              BUFx12f_ASAP7_75t_L    at   79.4   64.0
       stage   20.9 ps  rf_trunk_T6391               BUFx12f_ASAP7_75t_L    at  118.9   63.5
       stage   28.7 ps  u_clocking.u_gate_t.u_icg    ICGx2_ASAP7_75t_R      at  119.1   63.7
       stage   32.2 ps  clkbuf_0_clk_rf_t            BUFx12f_ASAP7_75t_L    at  118.1   65.6
       ...
       stage   50.7 ps  clkbuf_leaf_14_clk_rf_t      BUFx8_ASAP7_75t_L      at   63.2   97.2
   group macros      11 sinks  early  257.1  late  299.8 to  390.3 ps  levels  9  latest u_fft.u_twiddle1.g_ram64x28.u_macro
   group clk_mem    590 sinks  early  180.5  late  214.6 to  268.7 ps  levels  6

The 107 ps sinks are not in any of these groups. They are the enable
registers of gates A, F and T, which sit beside their gates on the trunk taps
and are clocked with them (``u_clocking.enable_a`` at 107.6 ps early and
126.9 ps late, ``enable_f`` at 153.2 ps and ``enable_t`` at 207.9 ps late).
The latest sink, at 421.5 ps, is not behind gate T either. It is an ungated
register behind the three HB4xp67 delay cells (240 ps) that brought the
ungated group to the gated mean of the tree stage (364.6 against 370.5 ps in
``4_cts.log``), a mean that was itself beyond the leaf limit. r10's skew of 294.6 ps is the distance between these two
extremes.

Gate T's own subtree adds 195 ps (207.9 to 403.3 ps): the gate itself, an
ICGx2, and five buffer levels, of which the leaf stage (BUFx8 on a 20 um
cluster) is the largest at 50.7 ps. Gate T arrives late because it sits four
loaded stages from the root gate on a chain in which every tap buffer drives
its own loads and the next buffer, behind a root ICGx2 that needs 54.4 ps to
drive the first one. The port net also reached 50 um across the die to the
ungated buffer, which puts the root itself at 45.4 ps. The regional trees
were built separately, and nothing brought their latencies together: region
A's registers average about 60 ps earlier than region T's.
