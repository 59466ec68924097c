rtl pairing of the FFT delay lines
==================================

Release 1.1's configuration lists ``u_fft.u_delay4.taps*`` and
``u_fft.u_delay5.taps*`` under ``[[retimed]]`` because e01's rtl check left
188 FFT registers unmatched, although release 1.0's check pairs the same
cells against the same RTL. To find why, the check was run with ``--only rtl
-j 3`` in the working checkout (commit ``9523926``). The probe configuration
is a copy of ``signoff/penpont_mkr_edge.toml`` without that one entry and
under another name, written outside ``signoff/`` and deleted afterwards. For
e01, ``-D build`` named a folder with e01's final database, kept from e01's
sign-off folder (sha256 ``704ffd80...``, the checksum that e01's report
gives for its ``6_final.odb``), and the patched synthesized netlist, whose
checksum equals e01's and e05's.

.. code-block:: text

   probe, e05's database (build/penpont_mkr_edge)            --out build/signoff/h1_rtl_probe
   PASS  rtl          7 of 7 items passed, 407 s
   signoff/penpont_mkr.toml, r13's database (release 1.0)    --out build/signoff/h1_rtl_r10
   PASS  rtl          7 of 7 items passed, 398 s
   probe, e01's database                                     --out build/signoff/h1_rtl_probe_e01
   FAIL  rtl          5 of 6 items passed, 352 s
           fail registers: 188 of 10448 registers' next states differ from the RTL: u_fft.stage4_delayed_im[0], ...
           note: 392 registers of the RTL have no partner: u_fft.u_multiplier1.u_real.sum[1], ...
           note: 474 registers of the final netlist have no partner: u_fft.u_delay4.taps[0][100], ...

================================= =============== =============== =============== ================
item                              e05, no entry   release 1.0     e01, no entry   e04, e05, e06
                                                  (r13)                           with the entry
================================= =============== =============== =============== ================
registers proved                  10,661 of       10,639 of       188 of 10,448   10,823 of
                                  10,666          10,644          differ          10,828
compare points on random cycles   5 of 33,013     5 of 32,947     not run         5 of 33,231
registers with no partner         0               0               392 RTL,        12 RTL
                                                                  474 netlist
================================= =============== =============== =============== ================

The five points on random cycles are the CORDIC queue bits in every run. The
866 registers with no partner on e01 are all ``u_fft.u_delay4.taps`` (624)
and ``u_fft.u_delay5.taps`` (230) and the twelve bits 1:0 of the
multipliers' ``sum`` registers, and ``points.txt`` of the e01 probe is the
same file, byte for byte, as that of e01's own sign-off (run at ``-j 12``).
So the failure follows e01's database, not the run. With the entry the same
twelve sum bits are the only registers without a partner, and the check
passes.

The FFT is the same in all three designs. The RTL files and the synthesized
netlist have the same checksums in the e01 and e05 reports, and in the final
netlists that the check wrote (``layout/final.v``) every instance of r13's
netlist but ten keeps its master and connections in e01 and in e05. The ten
are the registers whose D pin the ECO moved, ``res_flags[4:0]`` and
``apb_prdata[9:5]``. The designs differ only in the ECO's own logic, beside
the same 22 new registers (e01: 465 copied cone cells and 22 flag and
read-back gates; e05: 808 copied cone cells and 7 flag gates).

The difference lies in how the command reads the RTL. Each run's ``rtl/``
folder holds two readings by Yosys. ``read_slang-written/read.ys`` keeps the
RTL as written (``proc -norom``, ``memory_map``), in which the delay line
arrays keep the RTL's word layout, so their flip-flops do not pair with the
netlist's by name. ``read_slang-optimised/read.ys`` runs ``synth -run
coarse:fine`` and ``memory_map``, which maps the arrays and recodes the
state machines as the flow's synthesis does, so the names match. The
``read_verilog`` reading fails in every run on a syntax error
(``mkr_fft_butterfly.sv:62``). By the command's code
(``checks/equivalence.py`` of signoff 1.6d), the written reading is compared
first. The optimised one is tried only when that comparison finds a
difference, and it is kept only if it finds no difference and nothing on one
side only. In all three runs the optimised reading was made (e05: written at
05:22, optimised at 05:25), so on release 1.0 and e05 too the written
reading found a difference, and the check passes through the optimised one.
On e01 the optimised reading was refused and the written one reported. The
command does not print why it refused it, and the last counterexample in
``abc.cases`` names no signal. The likely cause is a difference in
``apb_prdata[9:5]``: e01's read-back gates took IDLE from the one-hot bit of
the APB state machine as Yosys recodes it, and e01's equiv check, which
compares against Yosys's own recoded netlist in every state, failed on
exactly those five registers. No run confirmed this.

So the unmatched FFT registers of e01 came from the command's choice of RTL
reading, set off by a difference elsewhere in e01's netlist, and not from
the FFT. Release 1.1's database passes the rtl check without the entry. The
entry is kept, since release 1.1's configuration stays as released, and with
it the check proves every register but the five CORDIC points. The runs'
``report.json``, scripts and logs are in the three ``--out`` folders.
