top-groute-1: the tree's nets routed ahead of the signals
=========================================================

In run top-route-4 the top's lclk registers came out about 130 ps later
than the tree stage aimed, since the global router detoured the trunk's
end, the centres, the halves and the east chain. This run found why, tried
four ways of routing the tree's nets, and built the one kept (commit
2a33aa6) through its global route and repair.

What was run
------------

Four global routes of run top-route-4's tree database (the build of commit
f94d2dc), each an OpenROAD session with the global route stage's settings
and the committed fix of the clock cut at the leaf buffers (commit ca7b768,
701 clock nets). Each reports the guides of the 35 tree nets against their
span, then the top's register arrivals and the slack before repair on the
global route's estimate. Then the build of commit 2a33aa6 from the same
tree database (build 5).

.. list-table:: Trials at global route, SS
   :header-rows: 1

   * - trial
     - global route
     - tree guides against span
     - top lclk registers, mean
     - setup before repair
   * - as committed (commit ca7b768)
     - 29 min, 0 overflow after 24 extra iterations, 1,004,386 um
     - lclk_trunk_3 287.8 um over 84.5 um; lclk_centre 302.7 over 172.2;
       lclk_half1 210.3 over 86.0; lclk_east_1 242.2 over 84.3, 130 um of
       it on M2 and M3; mclk_centre 266.8 over 172.2; mclk_half1 204.1
       over 86.0
     - 772.3 ps (latest 804.6)
     - -431.7 ps
   * - the tree's 35 nets alone, every other net made special
     - 1 s, 2,379 um
     - every net within 1.5 um of its span, on M6 and M7
     - (other nets unrouted)
     -
   * - CUGR (global_route -use_cugr)
     - 18 s, 47,277 of overflow on 16,005 nets
     - straight but for mclk_centre (213.2 over 172.2), mclk_half1 (111.2
       over 86.0) and lclk_east_1 (104.3 over 84.3)
     - 555.1 ps
     - -794.2 ps (overflowed guides)
   * - the tree's nets routed alone in detail first, then the rest
     - tree: 2 s global, 100 s detailed, 8 markers after the first pass
       and none after the second; rest: 30 min, 0 overflow, 42,012 nets,
       1,000,484 um
     - every net within 1.5 um of its span (the guides of the first route
       stay)
     - 554.8 ps at the lrst synchronizer's last stage, on a session that
       reads the guides from the database
     - -344.0 ps

Diagnosis
---------

Routed alone, the tree's nets run straight, so the detours come from the
signals. The global router routes in two dimensions first, where the
capacity of an edge is the sum over the layers. In the 7.7 um channel
under the north partitions the signal layers are nearly full, although M6
is not (at x 220 um the detailed route of top-route-4 has 8 to 17 M6 wires
in each 2 um of the channel's height, of about 31 tracks). The tree's nets,
held to M6 and M7, were routed around the channel in two dimensions, and
the layer assignment put the detours on M7 and, where the clock layers ran
out, on the signal layers. lclk_trunk_3's guides went south across the
macro band to y 88 um and back.

CUGR routes in three dimensions and keeps the tree straight, but leaves
47,277 of overflow, so it cannot serve the top.

Routed in detail first, the tree's wires stand as obstructions in the
global route of the rest: the router's M6 resource fell by 2,247 and its M7
resource by 1,911 against the trial as committed, and it routed the other
42,012 nets around them, with the same wire length. In the session that
ran that global route, the estimate had no route for the tree's nets
(their registers read 457.9 ps, as if the tree had no wire); a new session,
which reads every net's guides from the database, estimates them from
their guides.

Fix (commit 2a33aa6)
--------------------

A stage of its own (5_1_0_groute) routes the tree's 35 nets alone, globally
and in detail, with every other net made special for the time; it stops
unless the detailed route leaves no marker and every tree net has wires.
It then routes every other net globally and writes the database. The
repair stage (5_1_grt) reads it in a session of its own, holds the 68 cells
on the tree's routed nets in place for its placement legalisation, and
stops if any moved.

.. list-table:: Global route stage of the build of commit 2a33aa6, against top-route-4
   :header-rows: 1

   * - figure
     - top-route-4
     - this build
   * - setup at SS after the stage's repair
     - -157.2 ps (TNS -1.47 ns)
     - -10.1 ps (TNS -35.3 ps)
   * - hold at FF after the stage's repair
     - +6.5 ps
     - +7.9 ps
   * - top lclk registers at SS
     - 727.6 ps mean, 761.1 ps latest
     - 550.2 ps mean, 596.1 ps latest
   * - tree stage's estimate of the same
     - 549.2 to 590.3 ps
     - 549.2 to 590.3 ps
