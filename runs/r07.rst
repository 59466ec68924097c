r07, global route and repair
============================

Global routing of r06 on M2 to M7, with parasitics estimated from the global
routes, found clk_rf at -70.2 ps (worst endpoint ``sample_count[37]``, the
input unit's 48-bit sample counter). Setup repair brought the worst endpoint
to -0.001 ps with 169 resized instances (149 of them Vt swaps) and 66 buffers,
and hold repair inserted 149 buffers for +10.0 ps:

.. code-block:: text

   final |  2 | 169 | 66 | 0 | 0 | +0.0% | -0.001 | -10330.8 | 0.0 | 0 | u_trace.u_cordic.x\[19\]$_DFF_P_/D
   [INFO RSZ-0032] Inserted 149 hold buffers.
   final |  0 | 149 |  0 | +0.1% | 10.008 | 0.000 | u_fft.u_delay4.taps[1][249]$_DFF_P_/SI

The congestion figures of this global route were not read: the stage's log
does not hold them. Detailed routing of the 70,572 cells followed and took about 65 minutes at 8
threads (23 GB peak). Its log then showed no iterations, which made it look
stalled at the pin access step; the flow now logs them. The result is run r08.
