e03, third ECO run, in the working build (stopped)
==================================================

``make edge-change edge-route THREADS=12`` with the new cells legalised with
one free site on either side (working tree of the commit that added the
padding): 837 logic cells, 1,248 fill cells gave way (1,222 in e02), and
1,231 held nets crossed a new cell. The routing passes:

.. code-block:: text

   pass 1  round 1: 0 router markers; 2,400 nets spliced
           rule check: 404 markers on rerouted nets, 263 held nets in them; 665 markers of held nets alone
   pass 2  round 1: 27 router markers, 37 held nets in or beside them
           round 2: 5 router markers, 65 held nets in or beside them

The run was stopped in round 3 of pass 2 at the end of the session. The
padding did not change the first pass's picture: the rule check after the
splice finds a few hundred corner spacing and end-of-line markers between
rerouted nets and held special wiring, and freeing those held nets brings
new markers in the next pass. What the routing method needs next is open;
the ways seen so far are to keep the held nets as ordinary wiring that the
router checks against, or to copy fewer cells for the read data bits.
