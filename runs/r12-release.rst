r12 release, ``signoff run --release``
======================================

``signoff run signoff/penpont_mkr.toml -D build=<r12 build> --release``
from the project's checkout, where the lock is compared, on r12's database:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS penpont_mkr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

At a release the mutants and coverage count the design's own bench alone:
27 of 30 mutants (bar 26) and 19 of 20 in control logic (bar 14), 99.5% of
lines and 99.2% of branches. At the time of that release ``runs/signoff.csv``
still held the figures of r10, against which the record check compared,
because a release run cannot write it. Its release 1.0 rows were written
afterwards by a full ``signoff run signoff/penpont_mkr.toml --record`` on
r12's database (release 1.1 work), and r13 (``r13.rst``) compares against them.
