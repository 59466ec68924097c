r13 release, ``signoff run --release`` for release 1.0
======================================================

``signoff run signoff/penpont_mkr.toml --release -j 3 --out
build/signoff/r13_release`` from the project's checkout, where the lock is
compared, on r13's database (release 1.0 rebuilt from its own files):

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  mutants      2 of 2 items passed, 2322 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS penpont_mkr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check compared against release 1.0's own rows of
``runs/signoff.csv`` (r12's figures, which r13 repeats).
