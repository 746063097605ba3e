top-eco-1: the ECO route at the east end, and the repair's estimate
===================================================================

In run top-route-5 the ECO's route stood at 774 markers from its fifth pass
on, where the south and lane channels open into the east end, and the top
came out at -57.1 ps in func_f at SS, against +29.1 ps on the repair's
estimate. This run took that build's database after the ECO's three repair
steps (build 6, commit 6cbd08c, 5_3_3_eco_shift.odb) and tried other routes
and a second round of repair on it. Every figure is func_f setup at SS from
the ECO's judge (both corners loaded, each database extracted in a session
of its own), unless named otherwise.

What was run
------------

OpenROAD sessions on copies of the database, in scratch folders outside
the build, with the committed eco.tcl of each step and a short route script
for the first two trials.

- Trial A: the wires of every signal net with a pin east of x 340 um
  (27,552 nets, 10 um short of the partitions' east edge at 348.6 um) taken
  off, and the whole database routed in detail from its guides, eight
  passes on 7 threads. Clock nets kept their wires.
- Trial B: the same with every signal net's wires taken off (41,985 nets).
- Round 2 on trial A: the three repair steps again (ECO_ROUND=2), on trial
  A's extracted wires, then two routes of the result: C, with every
  east-end net's wires taken off as in trial A; D, only the nets that the
  repair left without wires, as the committed route did.

Results
-------

.. list-table::
   :header-rows: 1

   * - route
     - markers by pass
     - time
     - func_f SS
     - func_r SS, shift SS, hold
   * - committed (top-route-5), changed nets only
     - 11,024, 1,825, 1,389, 822, 774, 774, 774, then 774 in two further
       rounds
     - 77 min on 8 threads
     - -57.1 ps (final)
     - +128.6, +315.6 ps
   * - A, east end taken off
     - 17,258, 2,276, 1,530, 90, 12, 11, 11, 0
     - 30.8 min on 7
     - -44.7 ps, TNS -763.3 ps
     - +124.0, +311.1 ps; hold +8.2 ps SS, +5.5 ps FF
   * - B, every signal net taken off
     - 22,754, 2,976, 1,950, 177, 1, 0
     - 34.5 min on 7
     - -46.1 ps, TNS -801.1 ps
     - +120.0 ps; hold +7.4 and +5.1 ps
   * - round 2 repair on A (estimate)
     - (128 cells changed, 375 nets without wires)
     - 5 min for func_f
     - +32.3 ps
     - +174.7, +311.1 ps
   * - C, round 2, east end taken off
     - 0 after eight passes
     - 27.8 min on 8
     - -29.6 ps, TNS -368.9 ps
     - +172.9, +310.8 ps; hold +8.2 and +5.5 ps
   * - D, round 2, changed nets only
     - 3,989, 455, 223, 9, 1, 1, 0
     - 20.9 min on 6
     - -39.7 ps, TNS -636.8 ps
     - +172.7, +311.1 ps; hold +8.2 and +5.5 ps

Diagnosis
---------

- The committed route kept every other net's wires, and in the east end's
  congestion its later passes changed nothing: the count stood at exactly
  774 for 16 passes. With the east end's wires taken off, the router had
  the room to converge as the main route does.
- Even on a clean route the repair's estimate is 62 to 74 ps over the
  routed figure. The worst path runs from u_release/lookup_index[8] through
  the status table's lookup to u_release/window[80] in every route. Its
  cells are the same in A, C and D; its long u_status nets change with each
  route (the stage into wire19761 took 81.5, 76.8 and 80.9 ps, into
  wire19622 98.2, 106.9 and 109.3 ps). Where the repair resizes a cell on
  such a net, the net loses its extracted wires and is estimated from
  placement, without the detour that the router then takes again.
- D routed clean as well, with 375 nets to route, where the committed route
  stalled with 768.
- A second round aimed at 100 ps in place of 30 (to cover what the estimate
  loses) worked on 689 endpoints in place of 105, changed 1,278 cells (986
  of them swapped to another Vt) in place of 128, left 2,495 nets without
  wires, and ended at +22.3 ps on its estimate with RSZ-0062, in place of
  +32.3 ps. It was stopped before its route. Routing the changed nets alone keeps the wires that the
  repair timed, but the changed nets themselves lost as much as in C.

Changes made from it
--------------------

- The ECO route takes the east end's wires off and routes it again from its
  guides (commit d7619f8); a round that changed at most 500 nets routes them
  alone first and falls back on that only if markers are left (commit
  46e3bd0, route step in flow/rpk_top/eco_route.tcl).
- A second round of the three repair steps and the route works on the first
  round's extracted wires (commit d7619f8). It was set to aim at 100 ps
  (commit b9fc341) and set back to the 30 ps margin after the trial above
  (commit 543566c).
