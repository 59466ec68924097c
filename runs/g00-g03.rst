g00-g03, the 1200 grade's starting point
========================================

Release 1.1's final database and SPEF (e05) were timed at SS with the
grade's functional SDC, which differs from release 1.0's only in clk_rf's
period (833.3 ps), its setup uncertainty (25.0 ps) and the crossing and reset
bounds that follow the period (``scripts/endpoint_classes.tcl``,
``runs/g00_e05_at_833_classes.txt``). 736 endpoints fail, by 84.9 ps at
worst, and every unit of the clk_rf domain has some. No memory output, clock
gate enable or port path fails:

.. code-block:: text

   class                              endpoints   worst ps     total ps
   trace magnitude and dB                    92      -84.9      -4913.9
   FFT delay-line read and rewrite          155      -73.2      -3975.1
   alignment                                 55      -72.6      -1763.1
   trace phase                               55      -68.8      -1784.6
   FFT butterflies                           77      -65.2      -2638.3
   window                                   130      -64.1      -2649.3
   FFT twiddle multipliers                   93      -61.2      -1920.6

The grade's first synthesis (g01) gave a netlist byte for byte equal to
release 1.1's: the two ABC scripts differ only in the delay target (833
against 941 ps), and ABC maps for the least delay at both. Its cells are
49,147 RVT, 10,897 LVT (the flip-flops among them) and 2,076 SLVT, so ABC
took RVT for most logic. Placed with release 1.0's floorplan and placement
script, ideal clocks and placement estimates, clk_rf missed by 130.2 ps at
290 endpoints, the CORDIC and level units worst
(``runs/g01_place_classes.txt``).

The same RTL mapped to LVT alone (RVT and SLVT kept out of synthesis only,
setting ``synth_dont_use_cells``) placed with no failing endpoint, +12.6 ps
on the CORDIC's x register at worst, in the same cell area (g02,
``runs/g02_place_clk_rf_worst.txt``). Mapped to LVT and SLVT, ABC took 2,233
SLVT cells and the placement missed by 13.9 ps in the level unit (g03,
``runs/g03_place_clk_rf_worst.txt``), so the grade maps its logic to LVT and
leaves SLVT to timing repair on the cones that need it. g00 to g03 were run
in the working build at commit ``9523926`` with the flow of ``be38a82``;
g01 to g03 went through placement only.

========================== ========= ========= =========
run                        g01       g02       g03
========================== ========= ========= =========
flavours given to ABC      L, R, SL  L         L, SL
SLVT cells at placement    732       0         898
clk_rf WNS at placement    -130.2    +12.6     -13.9
failing endpoints          290       0         2
========================== ========= ========= =========
