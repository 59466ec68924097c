============================
Penpont-MKR interface manual
============================

At its pins Penpont-MKR has five clock domains, each with an active-low reset
port. The RF down-converter's I/Q stream enters on clk_rf, and the RF trigger
leaves on it. Analog and digital trigger events enter over two valid/ready
links on clk_acq and clk_dig. Each frame gives one 256-bit record, which
leaves as four beats of an AXI4-Stream on clk_mem. Software reaches the
registers and the coefficient tables over APB on pclk.

The function behind the pins is given in the Penpont-MKR specification. N is
the FFT length (``FFT_POINTS``, section Parameters), and the clock frequencies
and modes are in section Clocks and modes.

Ports
=====

Each input is sampled and each output is driven by a register of the port's
clock, except the clocks, the resets, ``scan_en`` and ``test_mode``. The
column "in reset" gives the value while the logic behind the port is in reset,
and "after release" the value in the first cycle after the release reaches
that logic (section Resets).

.. list-table::
   :header-rows: 1
   :widths: 16 5 6 9 11 11 42

   * - port
     - dir
     - width
     - clock
     - in reset
     - after release
     - function
   * - clk_rf
     - in
     - 1
     -
     -
     -
     - RF clock
   * - rst_rf_n
     - in
     - 1
     - async
     -
     -
     - clk_rf domain reset, active low
   * - rf_iq_valid
     - in
     - 1
     - clk_rf
     - ignored
     -
     - sample valid
   * - rf_iq_data
     - in
     - 32
     - clk_rf
     - ignored
     -
     - sample, I in bits 31:16 and Q in bits 15:0, two's complement
   * - rf_trig
     - out
     - 1
     - clk_rf
     - 0
     - 0
     - RF trigger pulse
   * - rf_trig_marker
     - out
     - 5
     - clk_rf
     - 0
     - 0
     - flags of the frame that triggered, bit 0 the peak and bits 1 to 4
       markers 0 to 3
   * - clk_acq
     - in
     - 1
     -
     -
     -
     - analog trigger clock
   * - rst_acq_n
     - in
     - 1
     - async
     -
     -
     - clk_acq domain reset, active low
   * - acq_evt_valid
     - in
     - 1
     - clk_acq
     - ignored
     -
     - analog event valid
   * - acq_evt_ready
     - out
     - 1
     - clk_acq
     - 0
     - 1
     - analog event ready
   * - acq_evt_time
     - in
     - 48
     - clk_acq
     - ignored
     -
     - analog event timestamp in samples
   * - clk_dig
     - in
     - 1
     -
     -
     -
     - digital trigger clock
   * - rst_dig_n
     - in
     - 1
     - async
     -
     -
     - clk_dig domain reset, active low
   * - dig_evt_valid
     - in
     - 1
     - clk_dig
     - ignored
     -
     - digital event valid
   * - dig_evt_ready
     - out
     - 1
     - clk_dig
     - 0
     - 1
     - digital event ready
   * - dig_evt_time
     - in
     - 48
     - clk_dig
     - ignored
     -
     - digital event timestamp in samples
   * - clk_mem
     - in
     - 1
     -
     -
     -
     - record clock
   * - rst_mem_n
     - in
     - 1
     - async
     -
     -
     - clk_mem domain reset, active low
   * - rec_tvalid
     - out
     - 1
     - clk_mem
     - 0
     - 0
     - AXI4-Stream valid
   * - rec_tready
     - in
     - 1
     - clk_mem
     - ignored
     -
     - AXI4-Stream ready
   * - rec_tdata
     - out
     - 64
     - clk_mem
     - undefined
     - undefined
     - record beat, defined while ``rec_tvalid`` is high
   * - rec_tlast
     - out
     - 1
     - clk_mem
     - undefined
     - undefined
     - last beat of a record, defined while ``rec_tvalid`` is high
   * - pclk
     - in
     - 1
     -
     -
     -
     - APB clock
   * - rst_apb_n
     - in
     - 1
     - async
     -
     -
     - pclk domain reset, active low
   * - apb_psel
     - in
     - 1
     - pclk
     - ignored
     -
     - APB select
   * - apb_penable
     - in
     - 1
     - pclk
     - ignored
     -
     - APB enable
   * - apb_pwrite
     - in
     - 1
     - pclk
     - ignored
     -
     - APB write
   * - apb_paddr
     - in
     - 12
     - pclk
     - ignored
     -
     - byte address, bits 1:0 ignored
   * - apb_pwdata
     - in
     - 32
     - pclk
     - ignored
     -
     - write data
   * - apb_prdata
     - out
     - 32
     - pclk
     - undefined
     - undefined
     - read data, defined when a read completes
   * - apb_pready
     - out
     - 1
     - pclk
     - 0
     - 0
     - transfer done
   * - apb_pslverr
     - out
     - 1
     - pclk
     - undefined
     - undefined
     - transfer refused, defined when a transfer completes
   * - scan_en
     - in
     - 1
     - static
     -
     -
     - scan shift enable
   * - test_mode
     - in
     - 1
     - static
     -
     -
     - test mode, opens every clock gate
   * - scan_in
     - in
     - 8
     - per chain
     -
     -
     - scan chain inputs
   * - scan_out
     - out
     - 8
     - per chain
     -
     -
     - scan chain outputs

Scan chains 0 to 3 are clocked by clk_rf, chain 4 by clk_mem, 5 by clk_acq,
6 by clk_dig and 7 by pclk. In the RTL ``scan_out`` is driven low, because the
chains are stitched after placement.

RF input stream
===============

A sample is taken at the clk_rf edge that registers it at the port with
``rf_iq_valid`` high. While the channel runs the down-converter delivers one
sample every other cycle, with ``rf_iq_valid`` low in the cycles between.

With the channel on, a stream start is a cycle with ``rf_iq_valid`` high that
follows at least two consecutive cycles with ``rf_iq_valid`` low. Its sample is
the channel's first sample and has the timestamp START_TS. Software writes to
START_TS the time of the sample with which the down-converter will begin.
The input unit looks for a stream start after each switch-on and after the
release of rst_rf_n while the channel is on, and takes no sample before it.
Only idle cycles after the switch-on has reached clk_rf (section APB) and
after the release has reached the logic (section Resets) count. The
down-converter must hold ``rf_iq_valid`` low until both and for two cycles
more.

After the stream start, a sample that comes one cycle after the previous one,
or ``rf_iq_valid`` low in two consecutive cycles, is a stream break. A sample
that makes a break is not taken. A break stops intake as a switch-off does
(specification, section RF channel), sets STATUS bit 1 and increments
CNT_BREAKS. Intake resumes only after RF_ON has been cleared and set again and
a new stream start has come. Each switch-on can give one break at most.

RF trigger
==========

When any flag of a frame is set, ``rf_trig`` is high for one cycle and
``rf_trig_marker`` carries the frame's five flags in that cycle. Both are 0 in
all other cycles. The flags are defined in the specification, section Peak
and markers. Each point triggers in level mode, in every frame in which it is
over its threshold, or from release 1.1 in edge mode (TRIG_EDGE set), only in
a frame in which it is over and was not over in the previous frame of the
same stream. Points in the two modes can be mixed. The record of a frame
carries the same flags as its pulse.

The pulse comes L_trig cycles after the frame's last sample is taken. L_trig is
counted from the edge that takes the last sample to the edge that registers
the pulse in the output flip-flop. It is the same for all frames and at most
N + 44 cycles (300 at N = 256). Frames that drain after a switch-off or a
break give their pulse as usual. A frame that is discarded or lost in a reset
gives none.

L_trig is 166 cycles at N = 128, 295 at N = 256 and 556 = N + 44 at N = 512,
in releases 1.0 and 1.1 (specification, section RF trigger latency). The 1200
speed grade has release 1.1's RTL, so it has the same L_trig of 295 clk_rf
cycles, against the same limit of N + 44 = 300, and gives one frame every 256
cycles. Its cycle is 833.3 ps rather than 941 ps, so the pulse comes 245.8 ns
after the edge that takes the last sample, against 277.6 ns.

Event links
===========

The analog link (``acq_evt_*`` on clk_acq) and the digital link
(``dig_evt_*`` on clk_dig) are valid/ready inputs of the same form. An event is
transferred at a rising edge of the link's clock at which valid and ready are
both high. Its timestamp is the time of the event in samples of the RF input
stream, modulo 2^48. The source holds valid high and the timestamp stable until
the transfer.

While the link's copy of RF_ON is 0, ready is high and each event is taken,
dropped and counted in CNT_ACQ_OFF or CNT_DIG_OFF. While it is 1, ready is high
when the link's FIFO has room. The FIFO holds 8 events besides the one that
waits at its head, so a link takes 9 before ready falls. The events in it are
placed in frames by the alignment unit as the specification, section
Placement, gives, and the outcome appears in the record fields and in the
clk_rf counters of the link.

An event reaches the alignment unit at most 16 clk_rf cycles after the edge of
its transfer, when no earlier event of its link is waiting. The delay varies
with the phase of the two clocks. Each later event of the link is handled at
most 4 clk_rf cycles after the one before it. A testbench that transfers an
event within 16 clk_rf cycles before a frame of the event opens or closes
accepts the outcome for either side of that edge. A testbench also accepts
either outcome for an event whose frame opens within 8 clk_rf cycles before a
stream break or before the assertion of rst_rf_n or of the link's reset.

Record stream
=============

The record stream is an AXI4-Stream master with ``rec_tvalid``,
``rec_tready``, ``rec_tdata`` and ``rec_tlast`` only. A beat is transferred at
a rising edge of clk_mem at which ``rec_tvalid`` and ``rec_tready`` are both
high. A record is sent as four beats. Beat b (b = 0 to 3) carries record bits
64b + 63 to 64b, and ``rec_tlast`` is high on beat 3 only.

While ``rec_tvalid`` is high and ``rec_tready`` low, ``rec_tdata`` and
``rec_tlast`` do not change. Once beat 0 is offered, ``rec_tvalid`` stays high
until beat 3 has been transferred. Between records ``rec_tvalid`` can be low
for any number of cycles, and ``rec_tready`` can be held low for any time.

Records are sent oldest first, which is frame order. They wait in a ring of
256 records. Up to 257 records can wait while ``rec_tready`` is low, because a
record that is being sent is held in an output register and no longer
occupies the ring.
When the ring holds 256 records, a new record replaces the oldest record in
the ring, which is counted in CNT_REC_OVERWRITE and is not sent. Each record
written to the ring is counted in CNT_REC_WRITTEN.

Record layout
=============

========= ====== ==============================================================
bits      width  field
========= ====== ==============================================================
47:0      48     timestamp of the frame's first sample
48        1      analog valid, set when an analog event was placed in the frame
57:49     9      analog offset of the first analog event placed
59:58     2      analog count of events placed, saturating
60        1      digital valid
69:61     9      digital offset
71:70     2      digital count
76:72     5      trigger flags, bit 72 the peak and bits 73 to 76 markers 0 to 3
77        1      analog late, set when an analog event was placed late
78        1      digital late
79        1      first frame under a newly loaded snapshot
80        1      a record was lost before the ring since the previous record
81 + 35i  35     triple of point i, the peak for i = 0 and marker i - 1 for
                 i = 1 to 4
========= ====== ==============================================================

With no event of a link placed in the frame, the link's valid, offset, count
and late bits are 0. Bit 80 reports the records counted in CNT_REC_LOST only.
Records overwritten in the ring are reported by CNT_REC_OVERWRITE alone.

Each triple has this layout:

========= ====== ==============================================================
bits      width  field
========= ====== ==============================================================
8:0       9      signed frequency, the peak bin's for the peak and the
                 configured value for a marker
22:9      14     level A, unsigned (specification, section Power and level)
34:23     12     phase, signed (specification, section Phase)
========= ====== ==============================================================

APB
===

The register port is an AMBA APB slave with ``apb_pready`` and
``apb_pslverr``, without protection or strobe signals. A transfer has a setup
phase of one pclk cycle with ``apb_psel`` high and ``apb_penable`` low,
followed by an access phase with both high, which lasts until ``apb_pready``
is high. ``apb_prdata`` and ``apb_pslverr`` are defined in that last cycle
only. A write carries all 32 bits.

A register answered in pclk completes in the first cycle of the access phase.
An access answered in clk_rf or clk_mem crosses a bridge and holds
``apb_pready`` low until the far side answers. A register access over a bridge
holds ``apb_pready`` low for at most 4 pclk cycles once the release of both
sides' resets has reached the logic (section Resets), and does not depend on
the data path. A table access can wait longer, as section Table access gives.

These transfers complete with ``apb_pslverr`` high, change nothing and read 0:

* a write to a read-only register,
* an access to an unmapped address,
* a write to START_TS_LO or START_TS_HI while RF_ON is 1,
* a table access that section Table access refuses.

They are decided in pclk and complete without a wait.

Accesses take effect in the order in which they complete. A write completes
when it has been carried out, and a commit when clk_rf has taken the
snapshot. A write to CTRL changes RF_ON in pclk when it completes, and the
copies in clk_rf, clk_acq and clk_dig within one further pclk cycle. Any
access that starts after the write therefore finds the new state in all
domains.

Registers
=========

Bits outside a register's field read 0 and are ignored on write. The column
"answered in" names the domain that answers a read or takes a write, and
"bridge" marks the accesses that wait on a bridge.

.. list-table::
   :header-rows: 1
   :widths: 8 20 7 7 12 14 32

   * - offset
     - name
     - bits
     - access
     - reset
     - answered in
     - meaning
   * - 0x000
     - ID
     - 31:0
     - RO
     - 0x504E4D4B
     - pclk
     - block identifier
   * - 0x004
     - CTRL
     - 0
     - RW
     - 0
     - pclk
     - RF_ON, the RF channel bit (specification, section RF channel)
   * - 0x008
     - STATUS
     - 1:0
     - RO
     - 0
     - pclk, from clk_rf
     - bit 0 is set from the time clk_rf takes a snapshot until both units
       have loaded it, and bit 1 is set by a stream break and cleared when
       RF_ON changes from 0 to 1
   * - 0x010
     - START_TS_LO
     - 31:0
     - RW
     - 0
     - pclk
     - start timestamp, bits 31:0
   * - 0x014
     - START_TS_HI
     - 15:0
     - RW
     - 0
     - pclk
     - start timestamp, bits 47:32
   * - 0x020
     - CFG_WINDOW
     - 1:0
     - RW
     - 0
     - pclk
     - window number, staged (specification, section Window)
   * - 0x024
     - CFG_TRIG_EN
     - 9:0
     - RW
     - 0
     - pclk
     - trigger enable of points 0 to 4 in bits 0 to 4 (TRIG_EN) and their
       edge mode in bits 5 to 9 (TRIG_EDGE), staged. Release 1.0 has bits
       4:0 only, and its bits 9:5 read 0 and ignore writes
   * - 0x028
     - CFG_COMMIT
     - none
     - WO
     - none
     - clk_rf, bridge
     - a write of any value commits the staging registers, and a read
       returns 0 in pclk without a wait
   * - 0x030
     - CFG_MARKER0..3
     - 8:0
     - RW
     - 0
     - pclk
     - signed frequency of marker i at 0x030 + 4i, staged
   * - 0x040
     - CFG_THRESH0..4
     - 13:0
     - RW
     - 0
     - pclk
     - threshold of point i at 0x040 + 4i, staged
   * - 0x100
     - CNT_ACQ_OFF
     - 15:0
     - RO
     - 0
     - pclk, from clk_acq
     - analog events taken while the link's copy of RF_ON was 0
   * - 0x104
     - CNT_DIG_OFF
     - 15:0
     - RO
     - 0
     - pclk, from clk_dig
     - digital events taken while the link's copy of RF_ON was 0
   * - 0x110
     - CNT_ACQ_AHEAD
     - 15:0
     - RO
     - 0
     - clk_rf, bridge
     - analog events dropped as ahead
   * - 0x114
     - CNT_ACQ_MISSED
     - 15:0
     - RO
     - 0
     - clk_rf, bridge
     - analog events dropped as missed
   * - 0x118
     - CNT_ACQ_LATE
     - 15:0
     - RO
     - 0
     - clk_rf, bridge
     - analog events placed late
   * - 0x120
     - CNT_DIG_AHEAD
     - 15:0
     - RO
     - 0
     - clk_rf, bridge
     - digital events dropped as ahead
   * - 0x124
     - CNT_DIG_MISSED
     - 15:0
     - RO
     - 0
     - clk_rf, bridge
     - digital events dropped as missed
   * - 0x128
     - CNT_DIG_LATE
     - 15:0
     - RO
     - 0
     - clk_rf, bridge
     - digital events placed late
   * - 0x130
     - CNT_REC_LOST
     - 15:0
     - RO
     - 0
     - clk_rf, bridge
     - records dropped before the ring
   * - 0x134
     - CNT_FRAMES
     - 15:0
     - RO
     - 0
     - clk_rf, bridge
     - records assembled, one for each complete frame, whether they reach
       the ring or are lost
   * - 0x138
     - CNT_BREAKS
     - 15:0
     - RO
     - 0
     - clk_rf, bridge
     - stream breaks
   * - 0x140
     - CNT_REC_OVERWRITE
     - 15:0
     - RO
     - 0
     - clk_mem, bridge
     - records overwritten in the ring before they were sent
   * - 0x144
     - CNT_REC_WRITTEN
     - 15:0
     - RO
     - 0
     - clk_mem, bridge
     - records written to the ring
   * - 0x400
     - WINDOW[0..255]
     - 31:0
     - RW
     - not reset
     - clk_rf, bridge
     - window table word w at 0x400 + 4w (specification, section Window)
   * - 0x800
     - TWIDDLE0[0..N/4-1]
     - 27:0
     - RW
     - not reset
     - clk_rf, bridge
     - twiddle table 0 word r at 0x800 + 4r (specification, section Twiddle
       factors)
   * - 0xC00
     - TWIDDLE1[0..N/4-1]
     - 27:0
     - RW
     - not reset
     - clk_rf, bridge
     - twiddle table 1 word e at 0xC00 + 4e

All other addresses are unmapped, including the twiddle addresses of words N/4
and above. Registers in pclk are reset by rst_apb_n and STATUS by rst_rf_n.
The table contents are not reset and are undefined until software loads them.

The counters wrap at 2^16 and are cleared only by the reset of the domain in
which they count. That is rst_acq_n for CNT_ACQ_OFF, rst_dig_n for
CNT_DIG_OFF, rst_mem_n for CNT_REC_OVERWRITE and CNT_REC_WRITTEN, and rst_rf_n
for the others. With no reset in between, CNT_FRAMES equals the sum of
CNT_REC_WRITTEN and CNT_REC_LOST modulo 2^16 once the records in flight have
reached the ring.

STATUS, CNT_ACQ_OFF and CNT_DIG_OFF are read in pclk without a wait from
copies that pass through two-flop synchronizers, the counters in Gray code.
They are returned in binary. A read within three pclk cycles of a change can
return the earlier value. A counter read over a bridge returns the value that
the counter held at the edge at which the bridge took it, and an increment at
that edge appears in the next read.

Configuration snapshots
-----------------------

CFG_WINDOW, CFG_TRIG_EN, CFG_MARKER0..3 and CFG_THRESH0..4 are staging
registers. Writing them changes nothing in the data path, and reading them
returns the staged value. A write to CFG_COMMIT sends all of them across the
bridge as one snapshot. The clk_rf side tags the snapshot with the frame tag
of the next frame that the input unit will open.

The window and trace units each keep a shadow copy of the configuration. Each
loads the snapshot when the first sample (window unit) or the first bin (trace
unit) of a frame whose tag is at or after the snapshot's tag reaches it. A tag
f is at or after a tag s when (f - s) modulo 2^16 is below 2^15. When no frame
is in flight in the input, window, FFT and trace units, both units load the
snapshot at once. Both units therefore change over at the same frame, and no
record mixes two configurations. Record bit 79 is set in the record of the
first frame under a newly loaded snapshot. When that frame gives no record, no
record carries it. The reset configuration that rst_rf_n restores sets no
bit 79.

The commit write completes when clk_rf has taken the snapshot. A further
commit waits until both units have loaded the previous snapshot.

The reset configuration is window 0, all triggers disabled and in level
mode, markers at frequency 0 and thresholds of 0. The staging registers return to it with
rst_apb_n, and the window and trace units with rst_rf_n, which also clears a
snapshot that has not been loaded. Software commits again after rst_rf_n to
restore its configuration, because the staging registers keep their values.
After rst_apb_n alone the units keep the configuration they last loaded, and a
snapshot that clk_rf has taken is loaded as usual.

Table access
------------

The window table is reached at WINDOW and the twiddle tables at TWIDDLE0 and
TWIDDLE1. The rules depend on RF_ON as seen in pclk.

.. list-table::
   :header-rows: 1
   :widths: 14 12 42 32

   * - table
     - access
     - with RF_ON = 1
     - with RF_ON = 0
   * - window
     - read
     - answered at any time
     - answered at any time
   * - window
     - write
     - A write to the window selected by the latest commit is refused with
       PSLVERR and not written. A write to another window waits until no
       frame in the window unit uses it and no loaded or pending snapshot
       selects it.
     - The write waits until the input and window units are idle.
   * - twiddle 0, 1
     - read, write
     - refused with PSLVERR
     - The access waits until the input, window and FFT units are idle.

A wait holds ``apb_pready`` low. A word belongs to the window that its address
falls in, and a commit selects the window that its CFG_WINDOW value addresses
(specification, section Window). At N = 256, for example, the numbers 0 and 2
select the same window. Before the first commit, and after rst_rf_n, the
selected window is that of the reset configuration. The reset configuration
counts as no loaded snapshot for the wait of a window write. APB has no access
to the record banks.

Resets
======

The reset ports are asserted asynchronously and released synchronously inside
the design (specification, section Resets). The release reaches the logic
behind a port within 6 cycles of the port's clock after the reset port rises.
For a crossing it is counted from the later of its two reset ports.

=========== ====================================== ======== ================
reset       clears                                 counted  minimum length
                                                   in
=========== ====================================== ======== ================
rst_rf_n    every clk_rf register, both event      pclk     80 ns
            FIFOs, the record crossing and the
            clk_rf bridge
rst_acq_n   the analog link and its FIFO           clk_acq  12.8 ns
rst_dig_n   the digital link and its FIFO          clk_dig  16 ns
rst_mem_n   the ring, the stream, the record       pclk     80 ns
            crossing and the clk_mem bridge
rst_apb_n   the registers, the configuration       pclk     80 ns
            staging and both bridges
=========== ====================================== ======== ================

A reset is held for at least 8 cycles of the slowest clock on either side of
each crossing that it clears, so that the AND of two resets is seen by both
synchronizers. In the ``shift`` mode each minimum is 80 ns.

While either side of a crossing is in reset, its port answers no transfer.
``acq_evt_ready`` stays low during rst_acq_n or rst_rf_n, and ``dig_evt_ready``
during rst_dig_n or rst_rf_n. An APB access to clk_rf waits with
``apb_pready`` low during rst_rf_n, an access to clk_mem during rst_mem_n, and
any access during rst_apb_n. Registers answered in pclk are answered as
usual during rst_rf_n and rst_mem_n. ``rec_tvalid`` is low during rst_mem_n
only, and rst_rf_n alone does not interrupt the stream.

An access that waits on a bridge when the far side's reset is asserted is
carried out after the release. It keeps the outcome decided when it first
started to wait, so a window write that waited is not refused because rst_rf_n
returned the selected window to that of the reset configuration. A write that
had already reached the far side is then carried out a second time, with the
same result. Transfers accepted before a reset reaches the logic behind a port
may be lost.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - reset alone
     - outcome at the ports
   * - rst_rf_n
     - Frames in flight, queued events and any record not yet acknowledged by
       clk_mem are lost, with no record and no trigger. The clk_rf counters
       and STATUS are cleared, and so is the over state of the edge mode
       (release 1.1), so the first frame after the release is judged as the
       first of a stream. The pclk registers keep their values. With the
       channel on, the input unit waits for a new stream start, which has the
       timestamp START_TS again.
       Records in the ring and in the output register are kept and sent.
       The first record after the release has bit 80 clear unless a record
       is lost after the release.
   * - rst_acq_n, rst_dig_n
     - That link's queued events are lost and CNT_ACQ_OFF or CNT_DIG_OFF is
       cleared. Its clk_rf counters are kept. The other link and the RF path
       run on.
   * - rst_mem_n
     - The ring and its history are emptied, and a record on the stream is
       abandoned without ``rec_tlast``. A record that clk_rf has requested and
       clk_mem has not acknowledged is ended on the clk_rf side and counted in
       CNT_REC_LOST, and the frame in flight ends. A record that becomes
       ready while the record crossing is in reset is dropped and counted in
       CNT_REC_LOST, except that the last one is written after the release,
       however many frames complete during the reset. Records of later
       frames are written as usual, and the next one has bit 80 set.
   * - rst_apb_n
     - The pclk registers return to their reset values. RF_ON returns to 0, so
       the channel is switched off as if software had cleared it. An APB
       transfer in progress is abandoned. A bridge access in flight is
       carried out on the far side, and its answer is dropped.

From the first cycle after the release reaches the logic, each port accepts
transfers as usual. ``acq_evt_ready`` and ``dig_evt_ready`` are high, APB
accesses are answered, the stream offers any record that the ring holds, and
with the channel on the input unit looks for a stream start.

Contention and ordering
=======================

The table gives the outcome wherever two requests meet on one address or
resource, or states that their order is free.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - requests
     - outcome
   * - A second APB access while a bridge access waits
     - The second access is not issued before ``apb_pready`` has answered the
       first, because APB starts a transfer only after the previous one has
       completed. The bridges carry one access at a time.
   * - A commit while the previous snapshot is pending
     - The commit waits with ``apb_pready`` low until both units have loaded
       the pending snapshot. clk_rf then takes the new snapshot with the tag
       of the next frame to open, and the write completes. Staging writes
       after a commit has completed do not change the snapshot that it sent.
   * - Frames opening while a commit is in progress
     - A frame whose first sample is taken before the commit's setup phase
       uses the old configuration. One whose first sample is taken after the
       commit has completed uses the new configuration. A frame in between
       can use either, and record bit 79 marks the first frame under the new
       one.
   * - A read of a clk_rf or clk_mem counter while the channel runs
     - The bridge takes all 16 bits at one edge, and the value read is one
       that the counter held. Counting goes on during the read.
   * - A window table write against frame reads
     - A write to a window in use is refused or waits (section Table
       access), so a frame does not see a word of its window change. A write
       that completes before the commit that selects its window is used by
       each frame under that commit. A read does not delay the frame read.
   * - A twiddle access against a frame that drains after switch-off
     - While RF_ON is 1 the access is refused. After RF_ON is cleared it
       waits as section Table access gives. The draining frames use the old
       values, and the new values apply from the next switch-on.
   * - A ring write and a launch read due in one cycle
     - The write goes first and the launch read follows in the next cycle,
       so the launch takes the oldest record present after the write.
   * - A new record while the ring holds 256 records and a record is in the
       output register
     - The record in the output register is sent whole and unchanged. The
       new record replaces the oldest record in the ring. When a launch is
       due in the same cycle, the write goes first and the launch takes the
       oldest record that remains.
   * - A record ready before clk_mem has acknowledged the previous one
     - The new record is dropped and counted in CNT_REC_LOST (specification,
       section Records), and bit 80 of the next record written to the ring is
       set.
   * - Events of the two links at the alignment unit
     - The order is free. The two links have separate FIFOs and separate
       record fields, and both can place events in the same cycle. The order
       of two links' events therefore changes no record and no counter.
   * - Events of one link
     - They are handled one at a time in the order of their transfers
       (specification, section Placement).
   * - An event handled in the cycle in which one of its frames opens or
       closes
     - Opening and closing take effect before placement in the same cycle.
       An event that waits for its later frame is placed in the cycle in
       which that frame opens, in both frames if the earlier one is still
       open. An event handled in the cycle in which its earlier frame closes
       is placed in the later frame alone, sets that frame's late bit and is
       counted as late. One handled in the cycle in which its later frame
       closes is dropped and counted as missed.
   * - An event at the head of a FIFO when a stream break stops intake
     - The break closes the fields and drops waiting events as a switch-off
       does (specification, section Placement). The links keep taking events
       because RF_ON is still set, and the alignment unit counts them as
       missed or ahead.
   * - A commit that changes TRIG_EDGE or a threshold while frames run
       (release 1.1)
     - The over state is not cleared. The first frame under the new snapshot
       is judged with its own threshold and mode, and compared with the over
       state that the previous frame had under the old threshold. A point
       switched from level to edge mode while a tone stays over therefore
       gives no flag in that frame, and one switched while under gives a flag
       in the first frame in which it is over.
   * - A switch-off and on, a stream break or rst_rf_n while a point is over
       (release 1.1)
     - The frames of the old stream that drain are judged in order as usual.
       The first frame of the next stream is judged as if no point had been
       over before it, so a point in edge mode that is over there is
       flagged.
   * - Equal peak levels
     - The peak search starts with the first bin in output order (bin 0) and
       moves only to a strictly greater level, so of equal levels the bin
       that comes first in output order wins. Output order is bit-reversed
       bin order. At N = 256 bins 3 and 5 come at positions 192 and 160, and
       of the two at equal level bin 5 is the peak. A frame of zero power has
       its peak at bin 0.
   * - Markers on the same bin
     - Each marker gives a triple. Markers that capture one bin have equal
       level and phase, each frequency field holds its marker's configured
       value, and each flag follows the marker's enable and threshold.
       A value outside -N/2 to N/2 - 1 is accepted and captures bin f mod N,
       so two different values can select one bin.
   * - A marker on the peak's bin
     - The marker's triple has the level and phase of the peak's triple. The
       peak's frequency field holds the signed frequency of the bin and the
       marker's its configured value. The two flags are decided separately.
