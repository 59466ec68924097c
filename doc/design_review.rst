=============
Design review
=============

The plan was reviewed against the requirements before design work by
reviewers who had no part in it and were given only the requirements and the
plan. Each finding below was shown with a failing case. The plan was then
fixed as the table says. A second set of cases, found by reading the plan,
follows in its own table. Bench runs are those of ``tb/penpont_mkr_tb.sv``
(``+test=NAME``).

First review
============

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - With the RF channel off at power-up or after rst_rf_n, the root enable
       resets to 0 on the first ungated edge, so the synchronously reset flops
       behind the gates never see an edge and stay unknown. The clk_mem gate
       has the same fault.
     - serious
     - Every gate is held open while its domain's reset, or the reset of a
       crossing with a side in that clock, is asserted and for 16 cycles
       after release (Clock gates, Resets).
     - ``scripts/reset_sim.sh`` (four-state, channel off); bench ``reset_all``
   * - DR-2
     - rst_rf_n alone while events flow leaves acq_evt_ready high while the
       FIFO read side is in reset, and the read pointer returns to 0 against a
       written pointer, so old entries are read again. rst_mem_n between a
       record write and its acknowledge writes the record twice.
     - serious
     - Each crossing is reset as one unit from the AND of both resets,
       synchronized into each clock, and its port stays not ready while either
       side is in reset.
     - bench ``reset_each``, ``reset_all``
   * - DR-3
     - Clearing the channel just after frame k's last sample closes the root
       gate, so frame k's trigger comes only at the next turn-on; at turn-on old
       and new samples mix in one frame and the stopped counter lags the
       timebase.
     - serious
     - The root stays open until every complete frame has its record
       acknowledged; switch-off discards the partial frame; switch-on empties
       the overlap buffer, loads the counter from START_TS and waits for a
       stream start.
     - bench ``channel``
   * - DR-4
     - With the channel off, a configuration commit waits for a frame
       boundary that never comes and twiddle writes never reach a gated
       macro.
     - serious
     - A snapshot with no frame in flight applies at once; RF_ON has its own
       synchronizer; a bridge access opens its region's gate.
     - bench ``tables``
   * - DR-5
     - With rec_tready low for 256 frames, overwriting the slot of the record
       on the stream mixes two frames or changes rec_tdata while valid.
     - moderate
     - A record is launched into a 256-bit output register, so the ring can
       take the newest record.
     - bench ``backpressure``
   * - DR-6
     - An early event placed in the earlier of its frames leaves the FIFO,
       so the later frame's record misses it.
     - serious
     - An event is placed in both its frames in one step once the later frame
       has opened; a late event goes to the later frame alone and is flagged.
     - bench ``events``
   * - DR-7
     - A full-scale tone at bin 2 under a rectangular window reaches
       4 x 32767 x 32767 in stage 2 and wraps the 32-bit delay line.
     - moderate
     - The window halves its product and stage 2 halves its outputs, so every
       value written to a delay line fits (FFT, Scaling and widths).
     - ``model/check_model.py``; bench ``fullscale``
   * - DR-8
     - One snapshot taken at a frame boundary of one unit lands mid-frame in
       a unit 285 cycles later, so a record mixes two configurations.
     - moderate
     - The snapshot carries the tag of the first frame it applies to and each
       unit loads its shadow copy when that frame reaches it.
     - bench ``reconfig``
   * - DR-9
     - Macros turned by 90 degrees have their M4 supply stripes parallel to
       the M5 straps and connect only by chance.
     - serious
     - Macros stand only in R0, MY, MX or R180.
     - ``scripts/check_floorplan.tcl``; power grid check at placement
   * - DR-10
     - N = 512 needs a 256-word two-port memory that the kit lacks and a
       fourth multiplier.
     - moderate
     - RTL and model accept 128 to 512; the layout is built at 256; the cell
       count corrects the plan, not N.
     - ``model/check_model.py`` and ``scripts/fft_unit.sh`` at 128, 256, 512
   * - DR-11
     - A 10% derate on the typical-only macro views is optimistic against
       the kit's flop ratio of 1.45 from TT to SS.
     - minor
     - The SDC derates macro arcs by the kit's flop ratio at each corner and
       every macro output is registered.
     - slow-corner timing at placement
   * - DR-12
     - The trunk to gate T reaches 120 ps with no margin.
     - moderate
     - Each regional gate sits at the west edge of its region, and the trunk
       is built and timed first.
     - clock report at the first clock tree run

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SR-1
     - The start timestamp is not tied to the first sample taken, because
       RF_ON crosses from pclk at an unknown sample, so every timestamp is off
       by that delay; after rst_rf_n alone the old START_TS is loaded against
       a running stream.
     - serious
     - Intake starts at a stream start (valid after at least two idle
       cycles), which is the sample of time START_TS, after switch-on and
       after rst_rf_n (RF channel).
     - bench ``channel``
   * - SR-2
     - An asynchronously asserted crossing reset reaches synchronous-reset
       flops of a running domain with no setup, so bank write enables can be
       cleared in part.
     - serious
     - ``mkr_reset_sync`` passes the reset through two plain flops after its
       synchronizer, so assertion and release both fall on a clock edge.
     - bench ``reset_all``
   * - SR-3
     - With the channel off and the gates closed, rst_acq_n alone clears the
       FIFO write pointer while the gated read pointer keeps its value, so the
       FIFO appears to hold stale entries.
     - serious
     - The reset hold of a clock includes every crossing reset with a side in
       that clock.
     - bench ``reset_each``; ``scripts/reset_sim.sh``
   * - SR-4
     - A twiddle write just after switch-off, or a window write to the old
       window after a switch request, changes values that a frame in flight
       still reads.
     - serious
     - Twiddle accesses wait until the FFT is idle; a window write waits until
       no frame or snapshot uses that window (Table access).
     - bench ``tables``, ``reconfig``
   * - SR-5
     - rst_mem_n alone with a record request outstanding removes the
       acknowledge that ends the frame in flight, so the root gate never
       closes after switch-off.
     - moderate
     - A crossing reset ends the pending request on the clk_rf side and
       counts it in CNT_REC_LOST.
     - bench ``reset_all``

Surviving mutants
=================

Four mutants of the sign-off command's draw survive the bench. Each was run
against every bench run and against stops of the stream at 128 positions of a
frame, and none changes what the ports show beyond what the specification
leaves free, so no test was added. They stand as a weakness of the bench.

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - mutant
     - change
     - effect at the ports
   * - 6
     - the clk_mem hold counter never counts down, so the record clock gate
       stays open
     - a record crossing that finds the banks idle completes one clk_mem
       cycle sooner; the record latency is not specified
   * - 20
     - the enable of gate T is held at 1
     - a bridge access made with the gates closed completes one pclk cycle
       sooner; the bridge latency is given only as a few cycles
   * - 26
     - the overlap buffer write enable is held at 1
     - the extra writes land on a word that is written again before it is
       read, or that is never read after a stop; none is visible
   * - 103
     - the clk_mem reset hold is dropped from the record gate enable
     - a record crossing just after a reset starts one clk_mem cycle later;
       the record content is unchanged
