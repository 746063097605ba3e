eco-3: release 1.1's ECO with the north strip blocked and the new cells spread
==============================================================================

The same ECO as run eco-2 (build 22, the same cones and patches), with the
patch stage changed as run eco-2 gives under Fix for the next run: a
placement blockage over the strip between the partitions' north edges and
the core's while the new cells are legalized, none of that strip's tracks
for the changed nets in the global route, and two free sites on each side
of each new or resized cell. ``make -j 3 THREADS=4 final-eco views-eco``,
from the patch stage on.

.. code-block:: text

   eco patch: no new cell or changed net in the north strip {0.864 249.75 387.504 251.1} um
   eco patch: 216 cells added, 392 swept
   eco patch corner slow: setup wns -3202.2 ps tns -71643.9 ps, hold wns -26.9 ps tns -251.8 ps
   eco patch, repaired corner slow: setup wns 98.5 ps tns 0.0 ps, hold wns -26.9 ps tns -251.8 ps
   eco patch: 660 new or resized cells legalized with two free sites each side
   eco patch: 818 changed nets, 0 of them lost their wires
   eco route: 817 nets without wires
   eco route: 55 markers after the changed route

The route fell from 4,644 markers to 55 and stayed there for its last
three iterations, so the stage stopped. No marker is left in the north
strip, but the changed nets now pass through the macro rows in the die's
middle, where about 20 new markers lie against the macros' outlines and
the released wires there (x 120 to 340 um, y 90 to 170 um, M2 to M6). The
cluster on M2 beside the APB's lclk side (x 360 to 380 um, y 217 to
233 um) is still there, about 30 markers, each a new net or cell against a
released net that kept its wires (``u_order/_0775_``,
``lclk_gate_101_leaf_0``, ``u_apb/_0293_``), so the two free sites per
cell did not cure it. Run eco-2 showed that routing again only the nets
that the markers name does not move them.

Verdict: no clean route, so no routed database, sign-off or own check on
the ECO's layout came from this run either. The patch stage stays as this
run had it (55 markers against eco-2's 80). What the cluster beside the
APB's lclk side needs is not yet known: the released wires around the new
cells in that box, not only those that a marker names, may have to lose
their wires with them, or the lclk side's new cells may have to stand
where the released logic is less dense. Neither was tried.
