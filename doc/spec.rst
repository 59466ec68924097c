=========================
Penpont-MKR specification
=========================

Penpont-MKR is the time-correlated spectrum marker engine of the acquisition
ASIC. It takes the RF down-converter's I/Q stream, cuts it into frames of N
samples with 50% overlap, windows each frame, runs a streaming FFT, finds the
peak and four user markers of every frame, places analog and digital trigger
events at their sample within the frame, raises an RF trigger when a marker
crosses its threshold, and writes one 256-bit record per frame into a
256-frame history that the acquisition memory fabric reads over AXI4-Stream.

The block is one flat level, ``penpont_mkr``, implemented in ASAP7 and signed
off at SS 0.63 V 100 C for setup and at SS and FF for hold. The limits that
the block is held to are the specification's limits file
(``signoff/penpont_mkr.limits.toml``). The plan behind this document is the
Penpont-MKR architecture note; the customer's text is the Penpont-MKR
requirements.

Parameters
==========

================ ======= =====================================================
parameter        value   meaning
================ ======= =====================================================
``FFT_POINTS``   256     N, the FFT length; the RTL and the model accept 128,
                         256 and 512, and the layout is built at 256
hop              N/2     samples between the first samples of two frames
================ ======= =====================================================

At N = 256 every memory maps onto a kit macro. At 128 and 512 the memory
wrappers fall back to flip-flop arrays, because the kit has no 256-word
two-port memory and the twiddle tables change size.

Ports
=====

The ports are given in the Penpont-MKR interface manual, section Ports.

Clocks and modes
================

========= ========= ========= =================================================
clock     frequency period    contents
========= ========= ========= =================================================
clk_rf    1.0625GHz 941 ps    input, window, FFT, trace, alignment, record
                              assembly, FIFO read sides, clk_rf side of the bridge
clk_acq   625 MHz   1600 ps   analog event link
clk_dig   500 MHz   2000 ps   digital event link
clk_mem   800 MHz   1250 ps   record banks and stream
pclk      100 MHz   10 ns     APB registers
========= ========= ========= =================================================

The five clocks are mutually asynchronous. Setup uncertainty is 3% of each
period and hold uncertainty is 8 ps. In the ``shift`` mode every clock runs at
100 MHz with ``scan_en`` and ``test_mode`` at 1. The ``func`` mode has both at 0.
The 1200 speed grade runs clk_rf at 1.2 GHz (833.3 ps) and every other clock
as above (1200 speed grade, ``doc/grade_1200.rst``).

Clock gates
-----------

clk_rf is built as a planned trunk. The root gate sits beside the clk_rf pin
and stops the whole domain. The trunk carries the root's output east to three
regional gates on the centre line, with an ordinary tree below each. Section
clk_rf distribution gives the trunk's layout and budget.

======== ============================================ =========================
gate     drives                                       enable register clocked by
======== ============================================ =========================
root     the trunk                                    clk_rf (ungated)
A        input unit, window unit, overlap buffer,     its branch of the trunk
         window table
F        FFT, delay lines, twiddle tables             its branch of the trunk
T        trace, alignment, record assembly, FIFO      its branch of the trunk
         read sides, bridge data registers
mem      record banks, ring and stream registers      clk_mem (ungated)
======== ============================================ =========================

Every enable is the Q output of a flip-flop placed beside its gate, with no
logic between the flip-flop and the gate. The enables are:

===== =========================================================================
gate  open (enable register set) while
===== =========================================================================
root  RF channel on, or any unit busy, or a bridge access to clk_rf pending,
      or the drain timer running, or the reset hold of clk_rf
A     RF channel on, or the input or window unit busy, or a bridge access to
      the window table pending, or the reset hold of clk_rf
F     the window or FFT unit busy, or a bridge access to a twiddle table
      pending, or the reset hold of clk_rf
T     RF channel on, or the FFT, trace, alignment or record unit busy, or any
      bridge access to clk_rf pending, or the drain timer running, or the
      reset hold of clk_rf
mem   a record write or a stream read pending, or the reset hold of clk_mem
all   ``test_mode``
===== =========================================================================

The reset hold of a clock is true while its own reset, or the reset of any
crossing that has a side in that clock, is asserted inside the design, and for
16 cycles of that ungated clock after it is released. It is generated on the
ungated clock. This opens the gates for every synchronously reset flip-flop
behind them (DR-1), including the clk_rf side of an event FIFO that a clk_acq
or clk_dig reset clears while the RF channel is off.

The drain timer is loaded with 64 when the RF channel bit falls in clk_rf and
counts down to 0. It keeps the root and gate T open long enough for the event
links to see the channel off and for their last writes to reach the FIFO read
sides, which are behind gate T.

A unit is busy while it holds a frame, a sample of a frame, a pending record or
a pending table access. Each unit's busy flag is a register of its own clock.

Every bridge access into clk_rf opens gate T, where the bridge data registers
are, and the gate of the table that it reaches. The clk_mem side of the bridge
runs on the ungated clk_mem and reads the record counters without opening the
mem gate, which freezes them while it is closed. A committed snapshot counts as
a pending bridge access for gates A and T until both units have loaded it and
dropped their loaded flags.

The only flip-flops on the ungated clk_rf net are the root enable register,
the reset synchronizers and reset hold counters, the RF channel synchronizer,
the drain timer, and the request synchronizers of the bridge into clk_rf.

Resets
======

Each domain has its own active-low reset port. Each is asserted
asynchronously into ``mkr_reset_sync``, which releases it synchronously and
then passes it through two plain flip-flops, so that inside the design both the
assertion and the release of every reset happen on a clock edge. All other
flip-flops use synchronous reset.

Each crossing is reset as one unit. Its two sides take the AND of both
domains' reset ports, synchronized into each clock. The minimum length of each
reset and its outcome at the ports are given in the Penpont-MKR interface
manual, section Resets.

RF channel
==========

CTRL.RF_ON is set and cleared over APB and synchronized into clk_rf, clk_acq
and clk_dig. The clk_rf copy runs on the ungated clock.

Switching on. The input unit empties the overlap buffer, loads the sample
counter with START_TS and waits for a stream start (Penpont-MKR interface
manual, section RF input stream).

Running. Every sample with ``rf_iq_valid`` high is taken and increments the
48-bit sample counter, which is the timestamp of the next sample. Comparisons
of timestamps are modulo 2^48.

Switching off. Intake stops in the cycle in which the clk_rf copy of RF_ON
falls. The frame whose last sample has not been taken is discarded. Every
complete frame drains to its record and its RF trigger. The root gate then
closes once all units are idle and the drain timer has expired.

Frames
======

Frame k (k = 0, 1, ...) after a stream start covers samples S + kN/2 to
S + kN/2 + N - 1, where S is the timestamp of the first sample. Every sample
after the first N/2 falls in two frames. Frame k opens when its first sample
is taken and is complete when its last sample is taken. The input unit numbers
frames with a 16-bit frame tag that increments for every frame opened, skips
one value between streams in the one case given in section Peak and markers,
and is cleared only by rst_rf_n.

A tag names a frame but does not order frames of different streams: a stream
that takes fewer than N/2 + 1 samples opens one frame and reads none, so any
number of tags can pass between two streams. Neither the alignment unit nor
the record unit orders two frames by the difference of their tags. The
alignment unit keeps the tag of each complete frame, in the slot of its tag
modulo 4, from frame_done until the trace unit decides that frame, and numbers
the complete frames with a 16-bit count that only frame_done advances. A
decided frame is complete when its slot holds its tag. The record unit takes
the trace results of complete frames only, and pairs them with their event
fields by that number, which frames that open and are never read do not
change. It orders the two halves by bit 15 of the difference of their numbers,
and neither half waits for the other while frames complete: the pairing runs
in a reset of the record crossing too (section Records), so the two numbers
stay within a few frames of each other however long a reset is held and
however many frames complete during it. The trace unit's test of the first
frame of a stream compares tags for equality only (section Peak and markers).
The window and trace units compare a frame's tag with a pending snapshot's
(Penpont-MKR interface manual, section Configuration snapshots). That
comparison meets only frames within a few tags of the snapshot's: a snapshot
still pending when no frame is in flight is loaded at once, frames are in
flight only while a stream is read and for the drain after it, and each frame
that opens and is never read takes a stream of its own.

Overlap buffer
--------------

The overlap buffer is a 128 x 64 two-port memory. Word w holds samples 2w and
2w + 1 of the stream modulo N (sample of timestamp offset j = t - S lies in
word (j mod N) / 2), with the even sample in bits 31:0 and the odd sample in
bits 63:32, each as I in 31:16 and Q in 15:0. A word is written once both its
samples have been taken.

A frame is read at one word every two cycles, so that the window unit
receives one sample per cycle in natural order. Because the stream delivers a
sample every two cycles, the read catches up with the writes at the end of the
frame. The read of frame k starts at a fixed cycle relative to its samples,
chosen so that its last sample reaches the window unit 6 cycles after it is
taken at the port. Every word is then read after it is written and before
the samples of frame k + 2 replace it. With a sample exactly every two cycles
the reads of a frame fall at even cycle offsets from a word's write and the
writes at odd ones, so a read and a write of one address never fall in one
cycle.

The read of frame k begins in the cycle after frame k + 1 opens, so the frames
that reach the window unit, the FFT and the trace unit are exactly those whose
next frame has opened, in tag order. When intake stops after the read of
frame k has begun and before its last sample is taken, the frame is still sent
to the window unit in full, because the FFT takes whole frames only. The words
not yet read at the stop are sent as zeros and are not read from the buffer.
Such a frame has no frame_done, and it is the last frame to reach the trace
unit before the next stream start. Its trace results must give no RF trigger
and no record: the alignment unit holds no tag of its own for it (section
Frames), so it drops its ``trig_valid`` and the record unit drops its
``res_valid`` without counting a lost record.

The stream is gap-free while the channel runs, and a stream break is handled
as the Penpont-MKR interface manual, section RF input stream, gives.

Window
------

The window table is a 256 x 32 single-port memory holding 512 / N windows of
N / 2 words each (two windows at N = 256). Word w of window b, at address
b N/2 + w, holds the unsigned 16-bit coefficient of sample 2w in bits 15:0 and
that of sample 2w + 1 in bits 31:16. The active window is chosen by the
configuration (CFG_WINDOW) and changes only at a frame boundary. The address
is taken modulo 256, so a window number of 512 / N or more selects window
b mod (512 / N).

The window unit holds words 0 and 1 of every window in flip-flops, because
their reads would be due before the first sample of a frame arrives, and reads
every later word from the table three cycles before its first sample. It loads
these copies from the table after rst_rf_n, before it serves a table access,
and updates them with every table write.

For sample j of a frame with components x (I or Q, signed 16 bits) and
coefficient c (unsigned 16 bits), the window output is::

  y = (x * c + 1) >>> 1          (31 significant bits, carried as 32)

The table is read once every two cycles. An APB access to the table uses a
cycle that the frame read leaves free.

FFT
===

The FFT is a radix-2^2 single-path delay feedback pipeline that takes one
sample per cycle in natural order and delivers bins in bit-reversed order:
output position t (0 to N - 1) of a frame holds bin bitrev(t), with
log2(N)-bit reversal. The arithmetic below defines the result bit for bit; the
reference model computes it on whole arrays, and any pipeline that performs the
same operations on the same values gives the same output.

Stages
------

The log2(N) butterfly stages are taken in pairs. Pair p (p = 1, 2, ...)
works on blocks of M = N / 4^(p-1) positions. When log2(N) is odd the last
stage is a single radix-2 stage on blocks of two.

First stage of a pair (BF2I), for every block and j in 0 to M/2 - 1::

  a = x[j],  b = x[j + M/2]
  x[j] = a + b,  x[j + M/2] = a - b

Second stage of a pair (BF2II), for each half of the block (offset h = 0 or
M/2) and j in 0 to M/4 - 1::

  a = x[h + j],  b = x[h + j + M/4]
  if h = M/2:  b = (b.im, -b.re)            multiplication by -j
  x[h + j] = a + b,  x[h + j + M/4] = a - b

The final radix-2 stage (odd log2(N)) is a BF2I stage on blocks of two.

Twiddle multiplication follows every pair whose block M is 8 or more. Position
t of the block, with quarter q = t div (M/4) and n = t mod (M/4), is
multiplied by W_M^e with e = n * (0, 2, 1, 3)[q] and W_M = exp(-j 2 pi / M).

At N = 256 the pairs are M = 256, 64, 16 and 4, so three multipliers follow
stages 2, 4 and 6. At N = 128 they are M = 128, 32 and 8 and a radix-2 stage;
at N = 512, M = 512, 128, 32 and 8, four multipliers, and a radix-2 stage.

Scaling and widths
------------------

All values are two's complement integers. ``r >>> s`` is an arithmetic shift.

=============================== ======================================== =======
step                            operation                                width
=============================== ======================================== =======
window output                   see Window                               31
stage 1 (BF2I)                  a + b, a - b                             32
stage 2 (BF2II)                 (a + b + 1) >>> 1, (a - b + 1) >>> 1     32
multiplier input                (v + 2^(s-1)) >>> s, s = width - 18      18
multiplier output               see below                                22
each later stage                a + b, a - b                             +1 bit
FFT output                      sign-extended                            24
=============================== ======================================== =======

The multiplier input shift s is 14 after stage 2 and 6 after every later pair
(whose output is 24 bits wide). For an input a + jb and a twiddle factor with
integer parts C and S (below)::

  re = (a*C + b*S + 512) >>> 10
  im = (b*C - a*S + 512) >>> 10

These bounds follow from a component bound of 2^30 at the window output, a
doubling per stage, the halving in stage 2 and a growth of at most sqrt(2) in
each multiplier. Every value written to a delay line fits its width: stage 1
and stage 2 store 32-bit components, stage 3 stores 23-bit components (inputs
of 22 bits and differences of 23). A full-scale tone under a rectangular
window reaches 2^31 - 2^16 at stage 1 and stays below 2^31 after stage 2
(DR-7).

At N = 256 the output of stage 8 is 24 bits. At 128 and 512 the final
radix-2 stage gives 23 bits, sign-extended to 24.

Twiddle factors
---------------

For a factor W_M^e with theta = 2 pi e / M::

  C = clamp(round(8192 cos theta)),  S = clamp(round(8192 sin theta))

where round is to the nearest integer and clamp limits to -8192 to 8191.

The first multiplier reads twiddle table 0, which holds one quarter wave of
W_N: word r (0 to N/4 - 1) holds C in bits 27:14 and S in bits 13:0 for
e = r. For e = qN/4 + r the multiplier uses (C, S) for q = 0, (-S, C) for
q = 1 and (-C, -S) for q = 2, from word r. The second multiplier reads twiddle
table 1, word e of which holds the factor W_(N/4)^e directly, for e from 0 to
N/4 - 1. The third and fourth multipliers use constants of W_M in logic,
computed by the same formula.

The tables are loaded over APB. The values above are the ones that software
loads and that the reference model assumes; the hardware uses whatever the
tables hold.

Delay lines
-----------

At N = 256 the delay lines are 128, 64, 32, 16, 8, 4, 2 and 1 samples. The
three longest are two-port memories (128 x 64, 64 x 64 and 32 x 46) with one
read and one write every cycle; the rest are flip-flops. Each memory loop
(read, butterfly, write back) registers the memory output and the butterfly
output, and the memory part of the delay is shortened by the registers in the
loop so that the loop still holds exactly D samples. The read and write
addresses of a loop differ by the constant number of registers in the loop,
so a read and a write of one address never fall in one cycle.

Trace
=====

For every output bin the trace unit computes the power and its level in dB.

Power and level
---------------

For FFT output components I and Q (24 bits each)::

  P = I*I + Q*Q                                 (48 bits, unsigned)

The level A is a 14-bit unsigned value in units of 1/64 dB relative to a
power of 1::

  if P = 0:  A = 0
  e = position of the leading one of P          (0 to 47)
  m = the 6 bits below the leading one          (zeros shifted in when e < 6)
  L = 256 e + T[m]
  A = (L * 3083 + 2048) >> 12

P needs its 48th bit, and e reaches 47, only when I and Q are both -2^23.

T[m] = round(256 log2(1 + m/64)) for m = 0 to 63:

.. code-block:: text

   0   6  11  17  22  28  33  38  44  49  54  59  63  68  73  78
  82  87  92  96 100 105 109 113 118 122 126 130 134 138 142 146
 150 154 157 161 165 169 172 176 179 183 186 190 193 197 200 203
 207 210 213 216 220 223 226 229 232 235 238 241 244 247 250 253

Peak and markers
----------------

The five points of a frame are the peak (point 0) and markers 0 to 3
(points 1 to 4). The signed frequency of bin k is k for k < N/2 and k - N
otherwise. A marker is configured by its signed frequency f (-N/2 to N/2 - 1)
and captures bin f mod N.

The peak is the bin with the greatest level, with equal levels resolved as the
Penpont-MKR interface manual, section Contention and ordering, gives.

Point i is over in a frame when its level is at least threshold i. Each point
has a trigger enable and, from release 1.1, a trigger mode (TRIG_EDGE i).
Release 1.0 has the level mode alone.

======= ==================================================================
mode    flag i of a frame is set when
======= ==================================================================
level   trigger enable i is set and point i is over
edge    trigger enable i is set, point i is over, and point i was not over
        in the previous frame of the same stream
======= ==================================================================

The previous frame is the one whose first sample came N/2 samples earlier in
the same stream. The first frame of a stream has none, and is judged as if
every point had not been over before it. A steady tone over the threshold
therefore gives one flag in edge mode, in the first frame in which it is
over, and a tone that falls below the threshold and rises again gives one
flag at each rise.

The trace unit keeps the over state of all five points from the last frame
that it decided, whether a point is enabled or not. rst_rf_n clears it. Each
frame is judged with the enable, mode and threshold of its own snapshot
(section Registers), and a commit does not clear the state, so the first
frame under a new snapshot is compared with the over state that the previous
frame had under its own threshold. With every TRIG_EDGE bit at 0 the flags,
the RF trigger and the records are exactly those of release 1.0.

The trace unit recognises the first frame of a stream by its tag. The frames
of one stream reach it with consecutive tags (modulo 2^16), the frames that a
stop cuts off included, whose pulse the alignment unit drops. The last frame
opened in a stream is never read, because its reading starts only when the
next frame opens, so the first frame of the next stream comes at least two
tags after the last frame that reached the trace unit. Once 2^16 frames have
opened without being read, the next tag would follow that frame again, so the
input unit, while it waits for a stream start, skips one tag when the next tag
is that of the last frame read plus 1. A frame is therefore the first of its
stream when it is the first frame since rst_rf_n, or when its tag is not the
tag of the previous frame plus 1. This holds however soon a new stream starts
after a stop and however many frames open between two streams. The test
compares tags for equality; whether a decided frame is complete, and so gives
its flags as an RF trigger, is decided from the tags that the alignment unit
holds for complete frames, never from the distance between two tags (section
Frames). The result is taken at the frame's last bin and held in a register
until the frame is decided, and the edge term acts only at the decision, so a
flag that has been decided is not changed while the record unit waits for it.

The flags leave as the RF trigger given in the Penpont-MKR interface manual,
section RF trigger, and are written to record bits 76 to 72. The edge mode
adds no cycle to the RF trigger latency or to the frame period.

Phase
-----

The phase of each point is computed after the frame's last bin by one
iterative CORDIC shared by the five points, in at most 16 cycles a point.
For a point with components I and Q (24 bits)::

  x = I, y = Q, z = 0                         x and y carried in 27 bits
  if x < 0:  x = -x, y = -y, z = 32768        z is 16 bits and wraps
  for i = 0 to 13 (x, y, z from the previous step):
    if y >= 0:  x = x + (y >>> i), y = y - (x >>> i), z = z + ATAN[i]
    else:       x = x - (y >>> i), y = y + (x >>> i), z = z - ATAN[i]
  phase = ((z + 8) mod 65536) >> 4            12 bits, 2048 means -pi

ATAN = 8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1
(round(65536 atan(2^-i) / (2 pi))). The phase is read as a signed 12-bit
value in units of 2 pi / 4096. A point of zero power gives the phase that the
iteration yields (z = 8192 + 4836 + ... accumulated with y = 0 taken as
positive).

Events
======

Links
-----

Each link (analog on clk_acq, digital on clk_dig) writes the events that it
takes into a FIFO, which crosses into clk_rf with Gray-coded pointers. Its
handshake is given in the Penpont-MKR interface manual, section Event links.

Placement
---------

The alignment unit takes the event at the head of each FIFO. For an event of
timestamp t and the current stream start S, with d = (t - S) mod 2^48 read as
a signed 48-bit number:

* d < 0: the event falls in no frame. It is dropped and counted as missed.
* The event's frames are the later frame k = d div (N/2) and the earlier frame
  k - 1 (none when k = 0). Its offset in frame j is t - (S + j N/2).
* The event waits at the head, holding back its link, until frame k has
  opened. If t is more than 2^20 samples ahead of the sample counter it is
  dropped at once and counted as ahead.
* Once frame k is open it is placed in one step in each of its frames whose
  event fields are still open. If the earlier frame exists and is closed, the
  event is placed in the later frame alone, and that frame's late bit for the
  link is set and the event counted as late. If both are closed it is dropped
  and counted as missed.

Placing an event in a frame sets the link's valid bit, stores its offset if it
is the first event placed there, and increments the link's saturating count
(at most 3).

Frame j's event fields close when frame j + 4 opens (when sample
S + (j + 4) N/2 is taken), or at once when the channel is switched off. When
the channel is off, an event at the head of a FIFO that cannot be placed at
once is dropped and counted as missed. An event with d < 0 is counted as
missed even if it also reads as ahead, and an event more than 2^20 samples
ahead is counted as ahead also while the channel is off.

Events of the two links meet as the Penpont-MKR interface manual, section
Contention and ordering, gives.

Records
=======

A frame's record is assembled when its trace results and its event fields are
both ready, paired by the number of the complete frame (section Frames), and
crosses to clk_mem as one 256-bit word through a held register with request
and acknowledge. One record is pending at a time; if the next one is ready
before the acknowledge, it is dropped and counted in CNT_REC_LOST.

The record unit holds the results of the latest complete frame and queues up
to four frames' event fields. Whenever it holds results and the queue is not
empty, it compares the held number with that of the queue's head. Event
fields with the older number are dropped and counted in CNT_REC_LOST; results
with the older number are dropped uncounted, since their event fields were
counted when the full queue dropped them; equal numbers make the record. The
pairing goes on while the record crossing is in reset, and only the launch
waits: a pair that matches in the reset stays in place. The next frame's
results replace it, and its event fields are then dropped and counted, or the
reset ends and it is launched as the first record after the release, with bit
80 set. Each complete frame's results and event fields reach the unit within
about two frames of each other and neither waits while frames complete, so
the two numbers never part by more than a few frames, and bit 15 of their
difference orders them whatever the length of a reset (Penpont-MKR interface
manual, section Resets).

Layout
------

The record layout is given in the Penpont-MKR interface manual, section Record
layout.

Ring and stream
---------------

Record bank b (b = 0 to 3) holds bits 64b + 63 to 64b of every record, and
one word of each bank makes a ring slot. A record is written into all four
banks at the write pointer in one cycle, and launched by reading all four
banks at the read pointer in one cycle into a 256-bit output register. The
ring's capacity, the beats at the pins and the order of writes and launches
are given in the Penpont-MKR interface manual, section Record stream.

Registers
=========

The register map is given in the Penpont-MKR interface manual, section
Registers.

Configuration snapshots
-----------------------

Configuration snapshots are given in the Penpont-MKR interface manual, section
Configuration snapshots.

Table access
------------

The table access rules are given in the Penpont-MKR interface manual, section
Table access.

Crossings
=========

=============== =============== ================================== ===========================
from            to              scheme                             content
=============== =============== ================================== ===========================
clk_acq,        clk_rf          FIFO, Gray pointers                event timestamps
clk_dig
clk_rf          clk_mem         held register, request and         one record a frame
                                acknowledge
pclk            clk_rf, clk_mem held request and acknowledge       snapshots, table words,
                                (bridge)                           counter reads
clk_rf, clk_mem pclk            held answer of the bridge          read data
clk_rf          pclk            two-flop synchronizers             STATUS, window of the
                                                                   latest commit
pclk            clk_rf, clk_acq two-flop synchronizer              RF_ON
                clk_dig
pclk            clk_rf          static, qualified by RF_ON         START_TS
clk_acq,        pclk            Gray count, two-flop synchronizers CNT_ACQ_OFF, CNT_DIG_OFF
clk_dig
=============== =============== ================================== ===========================

No crossing runs through a scan chain, and no chain ends on a synchronizer's
first stage.

Memories
========

============== ================== ======= ======= ===========================================
role           kit macro          words   bits    addressing rule
============== ================== ======= ======= ===========================================
overlap buffer fakeregfile_128x64 128     64      write and read of one word are at least
                                                  2w + 2 cycles apart (Frames)
window table   fakeram7_256x32    256     32      single port; frame read every other cycle
twiddle 0, 1   fakeram7_64x28     64      28      single port; APB only while the input,
                                                  window and FFT units are idle
delay 128      fakeregfile_128x64 128     64      read and write addresses a fixed distance
delay 64       fakeregfile_64x64  64      64      apart (FFT, Delay lines)
delay 32       fakeregfile_32x46  32      46
record bank    fakeram_256x64     256     64      single port; write before read (Records)
============== ================== ======= ======= ===========================================

Every macro output is registered before any logic. Every macro has a
typical-only Liberty view, so its arcs are derated in the SDC by the kit's
ratio for a flip-flop at each corner (1.45 at SS), and figures that rest on
these views are estimates.

RF trigger latency
==================

The latency is counted from the frame's last sample. Its window input comes
6 cycles after it is taken, and the FFT's last bin N - 1 + log2 N + 4m cycles
after its last input. Of these, N - 1 are inherent, one is the register of
each of the log2 N butterfly stages, and four belong to each of the m
multipliers, which are three at N = 128 and 256 and four at N = 512 (section
Stages).

============================================ =================== ======= ======= =======
step                                         cycles              N = 128 N = 256 N = 512
============================================ =================== ======= ======= =======
port register to window input                6                   6       6       6
window multiply                              3                   3       3       3
FFT, last input to last bin                  N - 1 + log2 N + 4m 146     275     536
power and level                              8                   8       8       8
compare, frame-end decision, output register 3                   3       3       3
total                                                            166     295     556
============================================ =================== ======= ======= =======

The measured value is given by the bench as ``FIGURE trigger_latency_cycles``.

Floorplan
=========

The die is a 3:2 rectangle sized from 54% starting utilization over the
synthesized cell area and the 4,234 um2 of macros. The first synthesis of
the full design gave 61,743 cells (run r04), so the planned size is about
62,000 cells rather than 50,000. At RTL freeze the synthesis gives 61,879
cells and 8,123.5 um2 of cells, so (8,123.5 + 4,233.7) / 0.54 = 22,884 um2
of core is needed, and the 3:2 core on the placement grid is
184.68 x 123.12 um (22,738 um2, 54.3%). With margins of 3.24 um east and
west and 2.16 um north and south for the pins and the power ring the die is
191.16 x 127.44 um (24,361 um2), within the specification's goal of
24,362 um2. Every macro has its signal
pins on its west edge on M4 and its supplies as horizontal M4 stripes, so
macros stand in R0, MY, MX or R180, where the M5 straps cross the stripes
(DR-9), and face their pins toward the logic they serve. The 1200 speed grade
sizes its outline by the same rule from its own synthesis and keeps this
floorplan (1200 speed grade, ``doc/grade_1200.rst``).

=============== ===============================================================
place           content
=============== ===============================================================
west edge       overlap buffer (north-west) and window table (south-west),
                pins east; I/Q pins and clk_rf between them; root gate beside
                the clk_rf pin
south edge      delay lines 128, 64 and 32 upright in pipeline order, pins
                toward their butterflies; APB and scan pins east of them
north edge      twiddle tables unrotated above the first two multipliers;
                trigger pins north-east of centre over the event FIFOs
east edge       record banks in a north-east and a south-east pair, one R0
                and one MY, facing a shared channel of bank logic; stream pins
                and clk_mem between the pairs
centre line     clk_rf root gate at the pin, its three branch buffers beside
                it, gates A, F and T at 16%, 35% and 45% of the core width
=============== ===============================================================

The clk_rf insertion delay from the pin is at most 350 ps at every leaf and
120 ps at every regional gate, and skew is at most 80 ps among all registers
and macro clock pins of each domain. The power grid has M1 rails, M2
followpins, M5 and M6 straps and M7 straps that are the block's supply pins.
Static IR drop is at most 3% per rail at the typical corner with 3 mW per
macro. SLVT cells are at most 35% of cells.

clk_rf distribution
-------------------

The regions overlap in the placement. Region A's registers lie mostly in the
west third of the core, region F's across the south and centre, and region
T's from the centre to the east edge, with the record banks. The latest
regional gate must still be reached within 120 ps, and at SS the port driver
and the root gate alone take about 60 ps of it, so the trunk is a star of one
stage rather than a chain.

The clk_rf pin drives the root gate and, beside it, the buffer of the ungated
registers, so that the port net stays a few microns long. The root gate is
the kit's eight-times clock gate and drives three branch buffers (BUFx16f)
placed beside it. Each branch buffer drives one wire to its regional gate and
to the gate's enable register beside it, and nothing else. The gates stand on
the centre line at 16% (A), 35% (F) and 45% (T) of the core width, at the
west side of the load centre of their regions (33, 68 and 125 um in run r10),
as far east as the 120 ps budget allows for gate T. The regional gates are
five-times cells, because each drives the root buffer of a tree of up to
4,000 sinks. At SS with the flow's parasitic estimate the clock report of
run r11b's tree stage gives:

=============================== ======== ======== ========
stage                           A        F        T
=============================== ======== ======== ========
pin to root gate                33.2 ps  33.2 ps  33.2 ps
root gate                       28.8 ps  28.7 ps  28.7 ps
branch buffer and wire          26.7 ps  33.7 ps  38.6 ps
at the regional gate            88.7 ps  95.7 ps  100.5 ps
=============================== ======== ======== ========

Gate T keeps about 20 ps of the 120 ps at the estimate. That margin covers
the routing of the branch wires, which are plain wires on the clock layers
M4 to M7 rather than the architecture note's M6 and M7 trunk, because a
non-default rule could not be tried through detailed routing before the
sign-off run. With the routed parasitics of run r12 the gates are reached at
31.5 (root), 85.3 (A), 93.7 (F) and 98.3 ps (T) at SS, so gate T keeps
21.7 ps (``runs/r12_clock_report.txt``).

The trees below the gates are built by the tree builder with 20 um leaf
clusters, to no common latency. The sinks are then balanced leaf by leaf. A
leaf is the group of registers on one net of a tree, one enable register, or
one macro clock pin with the buffer in front of it. Every leaf whose mean
arrival is earlier than 40 ps before the latest sink of the domain gets a
chain of delay buffers (BUFx4, about 26 ps each at SS) ahead of the leaf's
own buffer, placed beside it, so no sink is made later than the latest one
of the unbalanced trees. Registers on a trunk net take the chain at their own
pins. The spread within a leaf and half a delay buffer stay on top of the
40 ps. In run r11b the balance put 132 delay buffers on 58 leaves, and the
clock report gives the sinks at 269.0 to 315.6 ps at SS, a window of 46.6 ps
against the 80 ps limit. The latest sink is set by the macro clock pins and
by region T's tree (gate T at 100.5 ps, the gate and five buffer levels).
After routing, run r12 gives the clk_rf sinks at SS a latest arrival of
303.7 ps and a skew of 51.3 ps, 41.1 ps at TT and 35.4 ps at FF.

The three enable registers of gates A, F and T are clocked from their
branches and therefore get the longest chains to reach the window. The root
gate's enable register is on the ungated buffer and is balanced with the
other ungated registers. The enables then change while their gate's clock is
high, so they cannot cut a pulse, and the setup budget below still holds.

Gate enable budget
------------------

An enable register at a leaf of the tree is clocked up to 350 ps after the
pin, and the gate it drives up to 120 ps after the pin. Its path therefore
has 941 - 350 + 0 - 28 (uncertainty) - 5% OCV on the launch side, about
545 ps, for clock-to-output, wire and the gate's setup. Placing the register
beside its gate leaves about 500 ps of margin at SS.
