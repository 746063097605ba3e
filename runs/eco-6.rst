eco-6: release 1.1's ECO routed clean with the north strip's tracks open
=========================================================================

The ECO of run eco-5 (build 22, the same cones and patches), with the two
changes that run eco-5 gives for the next run: the north strip's tracks
open to the changed nets in the patch stage's global route (new cells
still kept out of the strip by a placement blockage), and the second
round's route taking up the markers that the first round left. ``make -j 3
THREADS=4 final-eco views-eco`` from the patch stage on, at commit
c3b7ec1, 58 minutes to the views.

.. code-block:: text

   eco patch: 216 cells added, 392 swept
   eco patch corner slow: setup wns -1752.9 ps tns -26543.9 ps, hold wns -26.5 ps tns -246.0 ps
   eco patch, repaired corner slow: setup wns 98.4 ps tns 0.0 ps, hold wns -26.5 ps tns -246.0 ps
   eco patch: 628 new or resized cells legalized with two free sites each side
   eco patch: 786 changed nets, 0 of them lost their wires
   eco route: 785 nets without wires                          (2_route)
   eco route: 66 markers after the changed route
   eco repair, routed corner slow: setup wns -132.0 ps tns -132.0 ps, hold wns 28.0 ps
   eco repair, repaired corner slow: setup wns 1.6 ps tns 0.0 ps, hold wns 28.0 ps
   eco route: 7 nets without wires                            (4_route)
   [INFO DRT-0199]   Number of violations = 88.   1.   0.
   eco route: 0 markers after the changed route
   func_f 4_route corner slow: setup wns 1.6 ps tns 0.0 ps, hold wns 28.1 ps tns 0.0 ps
   func_f 4_route corner fast: setup wns 139.4 ps tns 0.0 ps, hold wns 8.4 ps tns 0.0 ps
   func_f 4_route: 0 setup and 0 hold endpoints missed; 0 pins over their slew limit (worst slack 1.0 ps), 0 over capacitance
   func_r 4_route corner slow: setup wns 172.4 ps tns 0.0 ps, hold wns 28.1 ps tns 0.0 ps
   shift 4_route corner slow: setup wns 212.1 ps tns 0.0 ps, hold wns 28.1 ps tns 0.0 ps

The first round's route left 66 markers (25 beside the APB's lclk side, 22
in the north strip, 19 elsewhere), as one router session had in runs
eco-2 to eco-5. The first round's repair resized six cells (two up, four
threshold swaps) for the one endpoint that missed, ``u_apb/snapshot[3]``
at -132.0 ps, and took no wire off. The second round's route, a new router
session, routed the seven nets that the repair changed and cleared the 66
markers in two iterations. Every mode meets setup and hold at SS and FF
with no pin over its slew limit, and the judges find no figure worse than
the release's beyond their margins: func_f setup +1.6 ps at SS is the
release's own path (``u_release`` to the release window), and the 32
paths from ``u_apb/snapshot`` to ``u_apb/apb_prdata`` now meet their
1,000 ps (the least slack of the maximum-delay paths is 172.4 ps at SS,
``make eco-paths``). Hold is 8.4 ps at FF, against the release's 15.8 ps.

Its sign-off, ``signoff run signoff/rpk_top_eco.toml -j 8 --record``
after the frozen table was written again from this layout (``make
frozen-eco``, flow/rpk_top_eco/frozen.py), gave SIGNOFF FAIL with 27
checks passing: routing, DRC, LVS, slack, corners, clocks, electrical,
IR, crossings and equivalence pass; sdc is open on its six AXI items
alone, each matched by its own row; the sustained-output goal is open on
its row; and two checks fail on one cell:

.. code-block:: text

   FAIL  frozen       4 of 5 items passed, 333 s
           fail placement: 1 changes: u_status._20225_ (was 369.954 162.81 MX, is 369.738 162.81 MX)
   FAIL  goals        4 of 6 items passed, 0 s
           fail cells_moved: 1 (at most 0)

The first round's repair sized ``u_status/_20225_``, a released NAND2 on
a rewired net of the path into ``u_apb/snapshot[3]``, up from
``NAND2x1_ASAP7_75t_R`` to ``NAND2x2_ASAP7_75t_SL``; the wider cell did
not fit at its origin, and the legalizer, which held only the cells whose
master had not changed, moved it four sites west.

Verdict: clean route and every mode met, but a released cell moved; not
kept. For the next run: the repair's legalizer holds every cell of the
first round's database where it stands, and a cell that the repair sizes
up and that no longer fits at its origin gets its own footprint back at
the fastest threshold and is held, before the setup repair runs again.
