g08-drc, two more DRC draws on the 1200 grade's GDS
===================================================

The sign-off's DRC deck checks 52 of the die's 260 windows in each draw, and
g08's sign-off ran the default draw only. Two more draws were run on g08's
GDS (``build/penpont_mkr_1200/6_final.gds``, md5
``5eea99d955d8c15c031bc1ef412de158``), each at 2 threads::

  signoff run signoff/penpont_mkr_1200.toml -D build=build/penpont_mkr_1200 --only drc --seed 2 -j 2 --out build/signoff/g08_drc_seed2
  signoff run signoff/penpont_mkr_1200.toml -D build=build/penpont_mkr_1200 --only drc --seed 3 -j 2 --out build/signoff/g08_drc_seed3

Both passed with no judged marker::

  PASS  drc          3 of 3 items passed, 1110 s
          note: 17705 markers lie in 15 rules that stock blocks break too, and are not judged
  PASS  drc          3 of 3 items passed, 1095 s
          note: 17407 markers lie in 16 rules that stock blocks break too, and are not judged

====== ============== ================= ========
draw   judged markers stock markers     time
====== ============== ================= ========
seed 2 none           17,705 (15 rules) 1,110 s
seed 3 none           17,407 (16 rules) 1,095 s
====== ============== ================= ========

Windows that no draw picked were not checked.
