===========================
Penpont-MKR unit interfaces
===========================

The block is built from the units below, each in its own file under rtl/.
Signals between units are registered at the sender unless the table says
otherwise. ``rst`` inputs are active-high synchronous resets taken from the
reset synchronizers of ``mkr_rf_clocking`` and the top. Widths use N =
``FFT_POINTS`` and LN = log2(N).

Hierarchy
=========

============================ ================ =====================================
instance                     module           clock
============================ ================ =====================================
u_clocking                   mkr_rf_clocking  clk_rf (ungated), gates root, A, F, T
u_input                      mkr_input        clk_rf_a
u_window                     mkr_window       clk_rf_a
u_fft                        mkr_fft          clk_rf_f
u_trace                      mkr_trace        clk_rf_t
u_align                      mkr_align        clk_rf_t
u_record                     mkr_record       clk_rf_t, clk_mem (gate inside)
u_link_acq, u_link_dig       mkr_event_link   clk_acq, clk_dig
u_regs                       mkr_regs         pclk, clk_rf, clk_rf_t, clk_mem
============================ ================ =====================================

Sample stream (input to window)
===============================

One sample per cycle while a frame is read, N consecutive cycles per frame.

================= ====== ====================================================
signal            width  meaning
================= ====== ====================================================
smp_valid         1      sample valid
smp_first         1      first sample of a frame
smp_last          1      last sample of a frame
smp_data          32     I in 31:16, Q in 15:0
smp_tag           16     frame tag, valid with smp_first
================= ====== ====================================================

Windowed stream (window to FFT)
===============================

================= ====== ====================================================
w_valid           1      sample valid, N consecutive cycles per frame
w_first, w_last   1      frame boundaries
w_re, w_im        32     windowed components (31 significant bits)
w_tag             16     frame tag, valid with w_first
================= ====== ====================================================

Bin stream (FFT to trace)
=========================

================= ====== ====================================================
f_valid           1      bin valid, N consecutive cycles per frame
f_first, f_last   1      frame boundaries (position 0 and N - 1)
f_re, f_im        24     bin components
f_tag             16     frame tag, valid with f_first
================= ====== ====================================================

Bins arrive in bit-reversed order: position t carries bin bitrev(t).

Trace results (trace to alignment and record)
=============================================

================= ====== ====================================================
trig_valid        1      one cycle: the frame-end decision of a frame
trig_flags        5      flags of that frame (bit 0 the peak)
res_valid         1      one cycle: the frame's triples are complete
res_tag           16     frame tag
res_flags         5      the frame's flags
res_triples       175    triple i in bits 35i + 34 to 35i
res_cfg_new       1      the frame used a newly loaded snapshot
================= ====== ====================================================

``trig_valid`` comes at a fixed number of cycles after the frame's last bin,
and ``mkr_align`` registers ``rf_trig`` and ``rf_trig_marker`` from it in the
next cycle.

Frame events (input to alignment)
=================================

================= ====== ====================================================
sample_count      48     timestamp of the next sample to be taken
stream_start      48     S, timestamp of the stream's first sample
intake_on         1      samples are being taken
frame_open        1      one cycle: a frame opened (its first sample taken)
open_tag          16     tag of that frame
frame_done        1      one cycle: a frame is complete (its last sample taken)
done_tag          16     tag of that frame
intake_stop       1      one cycle: intake stopped; frames not complete are
                         discarded, complete ones drain
next_tag          16     tag that the next frame to open will get (to the
                         registers, for snapshot tags)
break_flag        1      sticky stream break since RF_ON was last set
cnt_breaks        16     CNT_BREAKS
================= ====== ====================================================

Event fields (alignment to record)
==================================

================= ====== ====================================================
ev_valid          1      one cycle: a complete frame's event fields closed
ev_seq            16     number of the complete frame (specification, section
                         Frames)
ev_start          48     timestamp of the frame's first sample
ev_fields         24     record bits 71:48 (analog bits 11:0, digital 23:12)
ev_late           2      record bits 78:77 (bit 0 analog)
res_keep          1      the frame last decided is complete; set at its
                         ``trig_valid`` and held to the next
res_seq           16     number of that frame, when complete
================= ====== ====================================================

The record unit takes ``res_valid`` only with ``res_keep`` and joins the
results with the event fields whose ``ev_seq`` equals ``res_seq``, also while
the record crossing is in reset (specification, section Records). Releases
1.0 to 1.4 carry the frame tag in ``ev_tag`` in place of ``ev_seq``, and have
neither ``res_keep`` nor ``res_seq``; releases 1.0 to 1.5 pause the join
during a reset of the record crossing.

Event FIFOs (link to alignment)
===============================

Storage and write pointer are in the link's clock, read pointer in clk_rf.

================= ====== ==========================================================
fifo_data         384    eight 48-bit entries, entry i in bits 48i + 47 to 48i
fifo_wptr_gray    4      write pointer, Gray code, register of the link clock
fifo_rptr_gray    4      read pointer, Gray code, register of clk_rf (to the link)
cnt_off_gray      16     CNT_ACQ_OFF or CNT_DIG_OFF in Gray code (to the registers)
================= ====== ==========================================================

Configuration snapshot (registers to window and trace)
======================================================

================= ====== ====================================================
cfg_pending       1      a snapshot waits to be loaded; held until loaded
cfg_tag           16     first frame tag the snapshot applies to
cfg_now           1      no frame in flight: load at once
cfg_window        2      window number
cfg_trig_en       5      trigger enables
cfg_marker        36     four signed 9-bit frequencies, marker i in 9i + 8:9i
cfg_thresh        70     five 14-bit thresholds, point i in 14i + 13:14i
win_loaded        1      window unit has loaded the pending snapshot (level)
trace_loaded      1      trace unit has loaded the pending snapshot (level)
================= ====== ====================================================

``cfg_pending`` stays high until both ``win_loaded`` and ``trace_loaded`` are
high, and then falls, after which the loaded flags fall. The window unit also
reports ``win_active`` (2 bits), the window used by the frame it holds, and
``win_in_use`` (1 bit), high while it holds a frame.

Table port (registers to window and FFT)
========================================

================= ====== ====================================================
tbl_req           1      held high until tbl_ack
tbl_write         1      write (1) or read (0)
tbl_addr          8      word address (window); twiddle word in 7:0
tbl_select        1      twiddle table 0 or 1 (FFT only)
tbl_wdata         32     write data
tbl_ack           1      one cycle: access done
tbl_rdata         32     read data, valid with tbl_ack
================= ====== ====================================================

``mkr_regs`` applies the hold rules of the Penpont-MKR interface manual,
section Table access, before it raises ``tbl_req``, from ``win_active``, ``win_in_use``,
the pending snapshot and the busy flags. Refusals with PSLVERR are decided in
pclk, where RF_ON and the latest committed window are known. The window unit
performs an access in the next cycle that its frame read leaves free, and
the FFT performs it at once, since it is then idle.

Busy flags (units to clocking)
==============================

``input_busy``, ``window_busy``, ``fft_busy``, ``trace_busy``,
``align_busy`` and ``record_busy`` are registers of their unit. The bridge
gives ``bridge_a``, ``bridge_f`` and ``bridge_t`` from its request
synchronizers on the ungated clk_rf.
