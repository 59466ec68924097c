e06, the route stage after the routing review
=============================================

The review of the new routing step (doc/design_review.rst, ER-7 to ER-12)
changed ``flow/lib/change_route.tcl`` (an old marker report is deleted
before routing and a new one is required, and only changed one-pin nets
lose their guides) and the Makefile (the wiring diff is a target of its
own, and a failing recipe deletes its target), in commit ``f545b06``. The
route stage's input hash changed, so ``make edge THREADS=12`` in the working
build ran it again on the same change database: edge route 1,079 s, final
83 s, views 118 s, with the same router counts (2,152, 369, 354, 19, 0) and
``change_route: 5 changed nets with one pin left unrouted``.

``scripts/route_diff.py`` between e05's and e06's ``5_eco.odb`` finds all
69,003 signal nets with the same wiring, and a read of both databases
finds the same guides on every net and the same master, place, orientation
and status for all 155,349 instances. 187 bytes of the two databases
differ, in the order of internal records. The netlist, LEF and Liberty views
are equal byte for byte to e05's, and the DEF and SPEF are equal apart from
their date lines. The sign-off of e06, ``signoff run
signoff/penpont_mkr_edge.toml -D build=build/penpont_mkr_edge -j 12 --out
build/signoff/e06`` without ``--record``, ended
``SIGNOFF PASS penpont_mkr-edge: 30 passed``, every group passing and the
record check comparing all 15 figures equal to e04's rows.

``.ci/run`` on a clean clone of ``f545b06`` with an empty home, while the
e06 sign-off shared the machine: 11 passed, 0 failed, in about 15 minutes.
