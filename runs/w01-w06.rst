w01-w06, the wide derivative's floorplan and tree-stage trials
==============================================================

The trials built the derivative in the working build (``make
DESIGN=penpont_mkr_wide``) through the tree stage at 3 or 4 threads, so their
placements differ from run to run as well as from the clean checkout's at
12 threads. Each was read with ``scripts/clock_report.tcl`` at SS with
placement parasitics, and w02 and w05 also with ``scripts/ir_estimate.tcl``
and ``scripts/cross_paths.tcl``. Synthesis was release 1.1's netlist byte for
byte (``cmp`` against ``build/penpont_mkr_edge/1_synth.v``).

w01, first floorplan
--------------------

The first floorplan stopped in the power grid check::

  [WARNING PSM-0039] Unconnected instance u_fft.u_twiddle0.g_ram64x28.u_macro/VDD at location (82.553um, 106.512um).
  [ERROR PSM-0069] Check connectivity failed on VDD.

No M6 strap crossed the 6 um band of the twiddle tables at a core height of
107.19 um, so the M6 pitch is now set from the core height (10.368 um). The
next floorplan placed, but the floorplan check failed::

  FAIL macro_legal: u_fft.u_twiddle0.g_ram64x28.u_macro outside the core, ...
  22 passed, 4 failed

``place_macro`` had put every north macro's origin on the 48 nm grid and
rounded it up, 42 nm over the core's north edge. The floorplan now rounds it
down, and the check counts a macro within one grid step of an edge as on it.
The tree stage of w01's placement gave gate T at 106.6 ps, past the plan's
105 ps.

w02 to w04, gate T, the branch driver and clk_mem
-------------------------------------------------

============================ ======= ======= ======= ======= ======= =======
figure at SS, ps             w01     w02     w03a    w03b    w04     w05
============================ ======= ======= ======= ======= ======= =======
branch T driver              x16f    x24     x16f    x16f    x16f    x16f
gate T share of the span     0.61    0.61    0.61    0.52    0.61    0.52
gate A                       90.0    89.9    89.9    90.1    89.9    89.9
gate F                       99.6    103.5   99.5    99.6    99.5    99.5
gate T                       106.6   109.9   106.4   102.2   106.4   102.1
latest clk_rf leaf           342.1   326.9   323.7   312.0   323.7   310.7
clk_rf skew                  41.2    40.9    41.2    50.7    41.0    43.2
clk_mem skew                 33.1    93.3    93.3    30.6    88.2    47.5
clock report                 10 of   9 of    9 of    10 of   9 of    10 of
                             10      10      10      10      10      10
============================ ======= ======= ======= ======= ======= =======

w02 gave the branches to gates F and T a BUFx24, the plan's stronger driver.
Gate T came 3.5 ps later than with release 1.0's BUFx16f on the same
placement (w03a), and gate F 4.0 ps later: the branch delay is mostly wire,
and the larger input pin slows the root gate, which drives every branch.
w03b moved gate T and its enable register west to 0.52 of the logic span
(x 93.4 um instead of 107.1 um) through the floorplan, placement and tree
stage. Gate T came to 102.2 ps and passed every item. The BUFx24 was taken
out and the move kept.

w02 also failed clk_mem skew, 93.3 ps. Its latest sink was the south-east
record bank, whose clock buffer hung on a BUFx4 of the slew repair 30 um
away. w04 gave those split groups a BUFx8, and the latest sink became the
north-east bank at 88.2 ps of skew, its buffer fed over 55 um of wire from a
tree buffer at the banks' mid height. The clk_mem leaves are therefore
balanced like the clk_rf leaves; run on w04's tree, the balance put 3 delay
buffers on 2 early leaves and brought the skew to 43.6 ps.

w02's IR estimate put the worst drop on twiddle table 0::

  ir estimate: VDD worst drop 32.00 mV, 4.57% of 0.70 V, at u_fft.u_twiddle0.g_ram64x28.u_macro (82.5530, 106.4640)
  ir estimate: VSS worst drop 30.55 mV, 4.36% of 0.70 V, at u_fft.u_twiddle0.g_ram64x28.u_macro (82.5530, 106.0800)

The same script on release 1.0's tree-stage database gives 2.37% and 2.61%
at twiddle table 1, which is its sign-off figure. Release 1.0's twiddle
tables each stand under a pair of M7 straps; w02's table 0 (x 75.2 to
89.9 um) stood between the pairs at 70.1 and 91.7 um and drew its current
along one M6 strap. Each table's centre now moves to the nearest M7 pair.

w05, the plan as written
------------------------

w05 has the twiddle tables under M7 pairs, gate T at 0.52, the BUFx8 split
buffer, the clk_mem balance and the tree builder's root rules at the kit's
spacing on M1 to M3. Its floorplan check passed 26 of 26, and its placement
with ideal clocks left 24 clk_rf endpoints failing, worst -36.6 ps, the
class of the trace unit's CORDIC step, which the tree stage's repair met
with its 5 ps margin (+5.3 ps). The clock report passed 10 of 10::

  clk_rf insertion at gate root                    33.8 ps  limit  120.0  pass
  clk_rf insertion at gate A                       89.9 ps  limit  120.0  pass
  clk_rf insertion at gate F                       99.5 ps  limit  120.0  pass
  clk_rf insertion at gate T                      102.1 ps  limit  120.0  pass
  clk_rf insertion at the latest leaf             310.7 ps  limit  350.0  pass
  clk_rf skew                                      43.2 ps  limit   80.0  pass
  clk_mem skew                                     47.5 ps  limit   80.0  pass

The IR estimate moved to the delay lines::

  ir estimate: VDD worst drop 18.97 mV, 2.71% of 0.70 V, at u_fft.u_delay3.g_rf32x46.u_macro (110.3200, 10.7040)
  ir estimate: VSS worst drop 16.76 mV, 2.39% of 0.70 V, at u_fft.u_delay2.g_rf64x64.u_macro (83.9950, 16.0800)

Cross-block paths at SS with propagated clocks (``scripts/cross_paths.tcl``)::

  FFT output to trace            slack      4.7 ps  f_re[9]$_DFF_P_/QN -> u_trace.u_level.g_square[0].upper_middle[15]$_DFF_P_/D
  trace to RF trigger pins       slack    222.2 ps  rf_trig_marker[1]$_SDFF_PP0_/QN -> rf_trig_marker[1]
  I/Q pins to first register     slack    273.6 ps  rf_iq_data[6] -> u_input.port_data[6]$_DFF_P_/D
  input unit to overlap buffer   slack    467.5 ps  u_input.u_overlap.wdata[57]$_DFF_P_/QN -> u_input.u_overlap.g_rf128x64.u_macro/wdata_in[57]
  record stream pins             slack    335.5 ps  rec_tdata[42]$_SDFFE_PP0P_/QN -> rec_tdata[42]
  record ready pin               slack     77.1 ps  rec_tready -> u_record.out_data[137]$_DFFE_PP_/D
  trace results to records       slack    416.1 ps  res_valid$_SDFF_PP0_/QN -> u_record.res_triples_held[112]$_DFFE_PP_/D

The FFT's output register to the trace unit's squarer is the tightest of
them and is held by the repairs' margin. The global route of w05 printed no
congestion table and wrote no congestion report file, so its overflow was not
read there; the routed usage is read from the detailed route (``w06.rst``).

w06, delay lines under M7 pairs
-------------------------------

A fresh review of w05's reports found the delay lines 64 and 32 between M7
pairs, where the twiddle tables had stood in w02. w06 moved every FFT macro's
centre to the nearest M7 pair (delay lines at 40.56, 83.76 and 106.50 um of
the core instead of 43.45, 75.50 and 102.96 um) and passed the clock report
10 of 10 (gates 33.8, 90.0, 99.6 and 102.2 ps, latest leaf 314.6 ps, clk_rf
skew 47.9 ps, clk_mem 36.0 ps). The IR estimate fell to the level of the
other macros::

  ir estimate: VDD worst drop 14.42 mV, 2.06% of 0.70 V, at u_fft.u_twiddle1.g_ram64x28.u_macro (113.8640, 106.4640)
  ir estimate: VSS worst drop 14.43 mV, 2.06% of 0.70 V, at u_record.u_bank1.g_ram256x64.u_macro (210.3400, 88.1280)

The floorplan check gained an item that each FFT macro stands under an M7 VDD
and VSS strap. It passes on release 1.0's and 1.2's databases and fails on
w02's placement::

  FAIL macro_supply: no M7 pair over u_fft.u_delay2.g_rf64x64.u_macro (neither), u_fft.u_delay3.g_rf32x46.u_macro (VSS only), u_fft.u_twiddle0.g_ram64x28.u_macro (neither)
  26 passed, 1 failed

Checks seen to fail
-------------------

The floorplan check with the derivative's setup on release 1.0's placed
database (3:2) failed both aspect items and passed the other 24::

  FAIL aspect_core: 184.680 x 123.120 um, 1.5000:1 against 2.0000:1
  FAIL aspect_die: 191.160 x 127.440 um, 1.5000:1 against 2.0000:1

With release 1.0's setup it passed 26 of 26 on the same database.
``scripts/route_diff.py`` with ``CLOCKS`` on release 1.1's ECO (release 1.0's
final database against e05's routed ECO) failed with 23 of 621 clock nets
changed, and passed on the 1200 grade's ECO (0 of 634).
