g06, the grade's slew repair in the ECO stage
=============================================

The grade's ECO stage of commit ``93e9ba6`` was first run in the working
build beside release 1.0's and 1.1's release runs, and then in the fresh
clone after ``git pull`` to ``30ace27``, where ``make signoff`` rebuilt only
the grade's ECO stage onward (releases 1.0 and 1.1 were already built and
unchanged). Both runs split ``net3550`` as planned (39 of its 78 loads behind
``slew_split8173``), and both were lost:

- The first clean-checkout run was killed by the kernel's out-of-memory
  killer in the router's first optimization pass. The router held 24.7 GB,
  and the two release runs that shared the machine held 13 GB. The release
  runs were stopped, and no router runs beside another sign-off since.
- The second stopped in the router's first optimization pass on a pin
  beside the new buffer, after 91 markers in pass 0 (57 of them M2 spacing):

  .. code-block:: text

     [ERROR DRT-1231] Pin u_window.odd_half\[3\]$_DFF_P_/SE does not have access point

The new buffer takes sites that had held fill, under wiring of the nets
around it, and changes the pin access of the cells beside it. The stage now
also routes again every net of a cell within 2 um of a new buffer (173 nets
for ``net3550``). That run, in the working build, stopped on the same pin
after 326 markers in pass 0. A third, with the new buffer padded by two free
sites on either side and only the changed nets routed again, stopped on the
same pin after the same 91 markers, so the padding did not move the buffer's
effect on that pin. The grade's ECO file was then taken out (the flow runs
the common ECO stage again, which rebuilds g05), and the repair is listed in
``signoff/pending``. Release 1.0's and 1.1's release runs on r15 and e07 were
stopped part-way and not repeated.

========================= ========== ============ =========================
run of the ECO split      where      pass 0       end
========================= ========== ============ =========================
``93e9ba6``               clone      91 markers   killed, out of memory
``93e9ba6`` again         clone      91 markers   DRT-1231 in pass 1
neighbours routed again   working    326 markers  DRT-1231 in pass 1
new buffer padded         working    91 markers   DRT-1231 in pass 1
========================= ========== ============ =========================

Release 1.1 was rebuilt in the clone as run e07. Its netlist, DEF and GDS
(without dates) have the same md5 as e05's, and its SPEF is the same but for
its date line. Its final database differs from e05's in 187 bytes at equal
size, as e06's did, which lie in the order of internal records.

============== ================================ ================================
file           e05                              e07
============== ================================ ================================
6_final.v      85161db71fe97a4eab311fe90ddcaf13 85161db71fe97a4eab311fe90ddcaf13
6_final.def    65a7a7d2abd7dbff2d38db9d238e8a73 65a7a7d2abd7dbff2d38db9d238e8a73
SPEF, undated  eca75114c970eb7758dffb17de57e2b4 eca75114c970eb7758dffb17de57e2b4
GDS, undated   5fe23734ad442a4ddc1287b18475ef70 5fe23734ad442a4ddc1287b18475ef70
6_final.odb    425a410a4644d0a4d447e9673541fc08 6081b2ea6456228f38adcd8d04c1f0d4
============== ================================ ================================


``.ci/run`` on a fresh clone of ``d1627b4`` with an empty HOME and 8 threads
ended ``15 passed, 0 failed`` (exit 0) in about 16 minutes; the two
placements ran side by side in 473 s.
