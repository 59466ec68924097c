p01, pin access of the grade's ECO route without the reroute list
==================================================================

Probe p01 ran the grade's ECO stage (``flow/penpont_mkr_1200/eco.tcl`` as of
``0c56057``, unchanged at ``f144a62``) on g08's routed database without
``eco_reroute.txt``. It was to show whether the router still stops on the SE
pin of ``u_window.odd_half[3]$_DFF_P_`` now that the new buffer stands on a
legal place, and why that pin had no access point. Everything ran at 2
threads in a probe folder outside the repository, one OpenROAD session at a
time.

Commands
--------

The probe copy of the ECO file differs from the grade's in two places. It
reads an empty reroute list, and before the detailed route it prints the
flop's neighbours within 2 um and writes the database as it goes to the
router (``5_eco_before_route.odb``).

.. code-block:: text

   PROBE=/var/cache/penpont_mkr/s16/probe_drt
   cp build/penpont_mkr_1200/5_route.odb build/penpont_mkr_1200/5_route.spef $PROBE/
   cd /work/main && DESIGN=penpont_mkr_1200 BUILD=$PROBE THREADS=2 \
     openroad -no_init -exit $PROBE/eco_probe.tcl > $PROBE/run1_eco.log 2>&1

The routed database was g08's (md5 ``de717ba1...``), and the stage's own
extraction rewrote ``5_route.spef`` in the probe folder. Then, on the saved
database:

* ``pin_access`` alone (``set_thread_count 2``, ``read_db``, ``pin_access``,
  ``write_db``), so that the access points of the ECO's router could be read
  back from the database;
* ``openroad -python`` readers, on ``5_route.odb`` and on the database that
  ``pin_access`` wrote, of the SE access points of the flop's master, of the
  preferred SE point of every ``SDFHx1_ASAP7_75t_L`` by orientation and
  offset to the M3 tracks, and of ``net491``'s wire near the pin;
* ``detailed_route`` again with ``-verbose 2``, to log the router's windows;
* an ``openroad -python`` reader of ``5_route.odb`` that decodes every signal
  net's wire and lists each vertex on M1 or M2 that lies on a pin of the same
  net at an offset where the pin's master has no access point (38 s).

Run times
---------

=============================== ============= ================================
step                            wall time     end
=============================== ============= ================================
ECO stage, no reroute list      2997 s        ``DRT-1231`` in pass 1
of which pin access             871 s         no pin without access point
of which pass 0                 1205 s        36 markers
``pin_access`` alone            825 s         the stage's figures
``detailed_route -verbose 2``   2102 s        stopped at 90% of pass 0
=============================== ============= ================================

The verbose route had the stage's marker count at every tenth of pass 0 (0,
0, 26, 26, 26, 28, 28, 35, 35) before it was stopped from outside. Two later
runs did not get past the start of pass 0: the stage with the 47 pins listed
below as its reroute list, and the logged route again with the pass 1
windows over the pin dumped. The probe stopped each of them itself when the
machine's other builds left less than 3 GB free, since its router needs
21 GB (the stage's peak was 21.2 GB).

Router output
-------------

.. code-block:: text

   eco: net3550 split, 39 of 78 loads behind slew_split8173 at 61.25015384615384 64.19476923076924
   eco: slew_split8173 placed at 60.966 63.99 MX, 0.54 um from its target
   eco: 2 nets routed again
   eco: 55 nets' non-default rules off for the route
   #scanned instances     = 70072
   #unique  instances     = 323
   #stdCellPinNoAp        = 0
   [INFO DRT-0199]   Number of violations = 36.
   [INFO DRT-0195] Start 1st optimization iteration.
       Completing 20% with 36 violations.
   [ERROR DRT-1231] Pin u_window.odd_half\[3\]$_DFF_P_/SE does not have access point
   Error: eco_probe.tcl, 228 DRT-1231

Pass 0 left 15 markers on M2 (9 end-of-line keep-out, 5 shorts, 1 spacing)
and 21 on M3 (9 keep-out, 9 shorts, 2 end-of-line, 1 spacing).

What was found
--------------

The flop stands at 13.608, 52.92 um (R0), 47.6 um west and 11.3 um south of
the place where g06 and g07 left their buffer. Its row neighbours in the
router's database are ``_077158_`` (ending at 13.230 um) and
``u_window.odd_half[4]$_DFF_P_`` (starting at 15.174 um), with empty sites
between. The route stage's detailed route also runs before fill (70,071
instances scanned), so its pin access saw the same empty sites.

Pin access was not lost. The ECO's router scanned all 70,072 instances, not
only those beside the changed nets. The 124 SE access points of
``SDFHx1_ASAP7_75t_L`` in its four classes that ``pin_access`` wrote back
equal those that the route stage stored, and every instance of each class
has the same preferred point as before:

=========== ========= =========== ======================
orientation offset    instances   preferred SE point
            to M3                 in the cell, um
=========== ========= =========== ======================
R0          27 nm     2,685       0.225, 0.045 on M1
R0          9 nm      2,557       1.215, 0.045 on M1
MX          27 nm     2,574       0.225, 0.153 on M1
MX          9 nm      2,646       1.215, 0.081 on M1
=========== ========= =========== ======================

The flop is in the first class (pin access index 0). Its class has 31 points
on the SE pin, three on M1 at x = 13.833 um and 28 on M2 at y = 52.965 um
from x = 13.833 to 14.805 um. The points at x = 14.823 um belong to the other
R0 class. g06's runs, with the rules on, had the same 327 unique instances
(323 after pin access) and stopped on the same pin, so taking the rules off
changes neither.

``net491``'s wire from the full route, near the pin (``5_route.odb``, dbu):

.. code-block:: text

   M3  (14805, 52965) to (14805, 53955)   VIA23 down onto the SE pin at 14805, 52965
   M2  (14805, 52965) to (14820, 52965)
   M2  (14820, 52965) to (15417, 52965)   into odd_half[4]'s SE pin (15385 to 16403)

The SE pins of the two flops share the M2 track at y = 52.965 um, and the
full route joined them with a straight M2 wire, written in two pieces that
meet at x = 14.820 um. That point lies on ``odd_half[3]``'s M2 pin, which ends
at 14.837 um, and 15 nm east of the class's last access point.

Diagnosis
---------

The router works in windows of 7 gcells of 0.57 um (3.99 um). The verbose
route logged pass 0's windows from x = 0, with edges at 11.97 and 15.96 um
around the flop. The router's schedule shifts the windows by 2 gcells in its
first repair pass, which puts an edge at x = 14.82 um. A pass 1 window east
of that edge that rips up ``net491`` finds the second piece's end (14.820 um)
on ``odd_half[3]``'s pin and takes that pin as one of the net's terminals,
but none of the pin's 31 access points lies inside the window, and the router
stops with DRT-1231. Pass 0's windows hold the whole pin, so pass 0 passes.
The split of the wire at 14.820 um lies on the same edge (26 gcells), which
the full route's first repair pass also used.

This fits g06 to g08. The error came in pass 1 in every run without the list,
whatever the buffer's place, padding, rules or neighbour rerouting, and never
once the net had been routed afresh (g07, g08), which leaves wiring that ends
on access points. The stage therefore still needs the list's entry.

Wire ends on pins
-----------------

The reader finds 47 such vertices in ``5_route.odb``, one each on 47 nets,
all on M2 pins of flip-flops (26 SI, 11 SE, 10 D). Every one lies on a gcell
line 7k - 2 (23, edges of the first repair pass) or 7k - 5 (24, edges of the
second), so each is a split that the full route made at one of its window
edges on top of a pin. ``net491``'s end at 14.820 um (26 gcells) is among
them. The pins, with the pass whose edge they sit on and the vertex in um:

.. code-block:: text

   acq_fifo_data\[90\]$_DFFE_PP_ SE                                 1   78.660 115.515
   cnt_rec_written\[11\]$_SDFFE_PP0P_ SE                            1   78.660  66.915
   dig_fifo_data\[57\]$_DFFE_PP_ SE                                 2   96.900 113.895
   dig_fifo_data\[84\]$_DFFE_PP_ SE                                 2  128.820 118.215
   u_fft.stage5_im\[20\]$_DFF_P_ SE                                 1   58.710  69.075
   u_fft.u_delay4.taps\[1\]\[41\]$_DFF_P_ SE                        2   60.990  36.225
   u_fft.u_delay5.taps\[1\]\[24\]$_DFF_P_ SE                        2   33.060  71.235
   u_fft.u_delay6.taps\[2\]\[39\]$_DFF_P_ SE                        1   50.730  67.545
   u_fft.u_multiplier2.u_imaginary.partial\[0\]\[16\]$_DFF_P_ SE    2   25.080  75.555
   u_window.odd_half\[3\]$_DFF_P_ SE                                1   14.820  52.965
   u_window.x_first$_SDFF_PP0_ SE                                   2   60.990  79.965
   u_fft.u_delay6.taps\[0\]\[27\]$_DFF_P_ SI                        1   34.770  69.543
   u_fft.u_delay6.taps\[0\]\[43\]$_DFF_P_ SI                        2   57.000  68.157
   acq_fifo_data\[113\]$_DFFE_PP_ SI                                2   45.030 112.977
   acq_fifo_data\[210\]$_DFFE_PP_ SI                                1   42.750 110.583
   acq_fifo_data\[24\]$_DFFE_PP_ SI                                 1   38.760 112.203
   apb_prdata\[20\]$_SDFFE_PP0P_ D                                  2   88.920  64.377
   dig_fifo_data\[123\]$_DFFE_PP_ SI                                2  120.840 124.857
   dig_fifo_data\[225\]$_DFFE_PP_ SI                                2  128.820 119.457
   ev_start\[4\]$_DFFE_PP_ SI                                       2  120.840  97.083
   stream_start\[16\]$_SDFFE_PP0P_ D                                2   64.980  98.937
   u_align.field_offset\[0\]\[12\]$_DFFE_PP_ SI                     1  110.580  98.937
   u_align.field_offset\[1\]\[5\]$_DFFE_PP_ SI                      2  116.850  94.077
   u_fft.delay2_wdata\[36\]$_DFF_P_ SI                              2   80.940  13.077
   u_fft.stage5_delayed_im\[1\]$_DFF_P_ SI                          1   42.750  73.017
   u_fft.stage7_delayed_im\[4\]$_DFF_P_ SI                          2  116.850  16.083
   u_fft.stage7_delayed_re\[4\]$_DFF_P_ SI                          1  118.560  21.177
   u_fft.twiddle3_sin\[8\]$_DFF_P_ D                                1   90.630  38.763
   u_fft.u_delay4.taps\[0\]\[120\]$_DFF_P_ SI                       2  116.850   7.137
   u_fft.u_delay4.taps\[0\]\[178\]$_DFF_P_ SI                       1  110.580   9.837
   u_fft.u_delay4.taps\[0\]\[201\]$_DFF_P_ SI                       1  110.580  13.077
   u_fft.u_delay5.taps\[0\]\[166\]$_DFF_P_ SI                       2    9.120  71.163
   u_fft.u_delay5.taps\[0\]\[92\]$_DFF_P_ SI                        1   46.740  74.943
   u_fft.u_delay7.taps\[0\]\[3\]$_DFF_P_ SI                         1  118.560  17.937
   u_fft.u_multiplier1.u_real.partial\[0\]\[6\]$_DFF_P_ SI          1   34.770  59.517
   u_fft.u_multiplier2.u_imaginary.sum\[9\]$_DFF_P_ SI              2   49.020  90.603
   u_fft.u_multiplier2.u_real.carry\[25\]$_DFF_P_ D                 2   13.110  76.797
   u_fft.u_multiplier3.u_imaginary.carry\[7\]$_DFF_P_ SI            1  110.580  17.937
   u_input.odd_sample\[1\]$_SDFF_PP0_ D                             1   18.810  92.763
   u_record.queue_start\[0\]\[16\]$_DFFE_PP_ SI                     1  118.560 105.183
   u_trace.bin_d\[0\]\[62\]$_DFF_P_ SI                              1  106.590  61.443
   u_trace.shadow_thresh\[60\]$_SDFFE_PP0P_ SI                      2  124.830  66.537
   u_trace.u_level.g_square\[0\].upper_upper\[4\]$_DFF_P_ D         2  164.730  41.463
   u_trace.u_level.power\[20\]$_DFF_P_ D                            1  150.480  54.657
   u_fft.stage3_delayed_re\[15\]$_DFF_P_ D                          2   96.900   6.057
   u_fft.u_delay5.taps\[0\]\[104\]$_DFF_P_ D                        2   21.090  64.377
   u_fft.u_multiplier1.u_imaginary.partial\[1\]\[26\]$_DFF_P_ D     1   78.660  50.643

A pin on this list stops an ECO route only if a marker brings that pass to
the window holding the wire's end and the pin's access points all lie on the
other side of the edge. The reader does not check the second condition, since
it takes the access points of all four classes of a master together.

Two points stay open. The pass 1 windows were not logged, since the verbose
route was stopped in pass 0, and the marker that made pass 1 open the window
east of 14.82 um was not read, because the router writes no report after
pass 0. No fix other than routing the net afresh was run through the stage.
