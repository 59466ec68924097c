r09e, threshold-flavour ECO on the r09 routing
==============================================

The ECO stage was rewritten to leave the routing alone: cells only change
their threshold flavour, which keeps footprint and pins. On the r09 routing,
with parasitics extracted in the stage and read for each corner, it moved the
driver of the 128-load net to SLVT, which took setup from -6.24 to +1.95 ps
in the flow's view, and made two cells on the failing hold paths one flavour
slower, which took hold from -0.17 to +0.24 ps. The net itself kept its slew
(385 ps at FF), since the wire, not the driver, sets it. The routing stage
now repairs slew and capacitance once more on the global-route estimate, and
the clock nets and port registers are repaired in the tree stage, so that
these misses do not reach the routed database.
