top-route-5: the top with its tree routed first, to GDS
=======================================================

Build 6 of the session: the top of commit 6cbd08c on the partition of run
chan-signoff-4, every stage from the floorplan on (the partition's views
changed, so the top was built again from synthesis). It carries the tree
routed ahead of the signals (run top-groute-1, commit 2a33aa6), the scan
outputs' functional budget of 10% (commit 08e6202), and two ECO changes
made on the way (below). Every figure is at SS unless named otherwise.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - this build
     - top-route-4
   * - tree's own route
     - 35 nets, no marker after the second pass, every net within 1.5 um of
       its span
     - (routed with the signals)
   * - global route of the rest
     - 40 min, 0 overflow, 1,013,906 um
     - 34 min, 0 overflow, 1,005,800 um
   * - after the global route stage's repair
     - -8.8 ps (TNS -12.2 ps), hold +7.3 ps at FF; top lclk registers
       549.2 ps mean, 644.4 ps latest
     - -157.2 ps (TNS -1.47 ns), hold +6.5 ps; 727.6 and 761.1 ps
   * - main route, five passes
     - 40 markers, 33 of them at x 360 to 380 um
     - 9 markers
   * - 5_route judged, func_f
     - -65.6 ps on 182 endpoints (TNS -5.11 ns), FF hold -1.3 ps on one,
       192 pins over the slew limit (worst -124.3 ps)
     - -120.2 ps on 95 endpoints, FF hold -13.2 ps, shift FF hold -77.0 ps
   * - after the ECO's three steps, estimated
     - func_f +29.1 ps, func_r +129.0 ps, shift +319.4 ps, hold +5.5 ps at
       FF in every mode, no slew miss
     - func_f -100.0 ps, shift hold -13.3 ps
   * - ECO route
     - 774 markers after six passes and two further rounds, 738 of them
       east of x 340 um, most at x 360 to 380 um, y 40 to 140 um
     - stopped at 4,202 markers
   * - final, func_f
     - -57.1 ps on 31 endpoints (TNS -0.96 ns), hold +5.5 ps at FF, 9 pins
       over the slew limit (worst -86.4 ps)
     - (no final database)

The worst paths before the ECO run from u_order's arrival index through the
status lookup to u_order's staging registers, and from u_cpl into the east
end. No sts_ready or lane select path is among them.

ECO changes made on the way
---------------------------

- The func_f step of the session's first build (the tree of commit
  2a33aa6 on the older partition) stopped on RSZ-0074 at
  u_mem_order/net17908: the resizer builds a net's tree from its global
  route, and a route that a session reads back from the database's guides
  need not reach every pin. The ECO's repair now estimates the nets that it
  changes from their placement (commit f9c3532); the others keep their
  extracted wires.
- Estimating from placement, the resizer does not see a net that the
  global route detoured: u_cpl/net20634 ran 301 um, 118 um of it on M2, for
  a 130 um span, and reached its load at 499 ps. Routed nets over their slew
  limit on the extracted wires now lose their wires, and the incremental
  route takes them the short way (commit 6cbd08c). In this build the
  func_f step took 6 such nets; after it no mode had a slew miss on the
  estimate.

The ECO route's markers
-----------------------

774 markers: 370 end-of-line keep-outs, 181 shorts, 108 spacing, 73
end-of-line spacing, 40 cut spacing, 2 cut shorts, on M2 and M3 for the
most part. They lie where the south channel (y 80 to 100 um) and the lane
channel (y 120 to 140 um) open into the east end, at x 360 to 380 um, and in
the east end's west column between them. The main route had already left
33 of its 40 markers there. The func_f step changed 440 cells there and
elsewhere and removed the wires of 768 nets, among them every net on the 124
cells that it only swapped to another Vt.

A trial ECO on the same routed database (build 7 of the session, commit
d90047c) kept the wires of the cells that the repair only swapped to
another Vt, whose layouts differ only in their implant layers. Its func_f
step removed the wires of 458 of 711 changed nets, against 768 of 1,021,
but the ECO route also stopped once on DRT-1231, started again, and stood
at 1,343 markers after its first further round, against 774 here. The
change was reverted (commit 4aa4b0e) and the trial stopped there.

Next:

- The channel mouths at the east end need room for the wires that enter
  there: a soft placement blockage or a density limit over x 355 to 385 um
  at the channels' heights, judged at global route, as was done for the
  lookup cone. The global route of this build (its database's congestion
  map of stage 5_1_0, summed over 10 by 20 um bins) has the vertical layers
  M3 at 84 to 95% and M5 at 86 to 92% of their capacity at x 360 to 380 um
  from y 60 to 140 um, where the routes were left with most of their
  markers, and M2 at 73 to 84%, against 55 to 62% on M4 and 41 to 57% on
  M6. Of the vertical guides on M3 and M5 in x 360 to 380 um, y 60 to
  140 um, 46,687 um belong to u_status's own nets, against 1,485 um for
  u_release and under 1,100 um for any other unit. The longest are nets of
  21 to 44 loads (u_status/_08253_, _08153_, _08251_ and others) that run
  the whole 80 um height of the status table's cells between x 369 and
  381 um. The status table is placed as a tall, narrow column, and its
  broadcast nets fill the vertical layers there, so the mouths are not the
  whole cause: the table's shape, or a balanced tree on those broadcasts as
  the lane selects got, comes first.
- The channel macros' clock chains (column 2's write clocks are 61.5 to
  74.5 ps late against their partition's flops at SS, below) are not among
  the nets routed ahead of the signals; they and the tap trim on routed
  wires come next.

Sign-off and own checks (run top-signoff-4)
-------------------------------------------

``make signoff-top`` (signoff 1.6d, 4 cores) on this build, after the
partition's run chan-signoff-4, and ``make own-checks`` on the same layout.

- SIGNOFF FAIL rpk_top: 22 passed; failed: routing, lvs, clocks, levels;
  open: slack, electrical, sdc, record.
- Pass: lock, size, structure, design, equiv, crossings, bench, coverage,
  placement, grid, power, parasitics, corners, rtl, ir, macros, gatesim,
  constrained, exceptions, mutants, drc (3 of 3 items, 4,013 s), goals.
- lvs, clocks, routing and levels find nothing to fail. The run fails them
  only because signoff/pending still held rows for them ('nothing fails
  under the pending row: remove the row'); those rows are removed.
- record: cell area 5,362.6 um2, hold +5.5 ps and wire length 906,380 um
  differ from the figures recorded from top-signoff-1; the top is not
  recorded until a whole run passes. Power 263.86 mW.
- Open, under their pending rows: slack (func_f SS -57.1 ps on 31
  endpoints, u_release/lookup_index[8] to u_release/window[81], TNS
  -0.96 ns), electrical (5 pins over 320 ps at SS, 8 at FF, worst 406.1 ps
  at wire20771/A) and sdc (the AXI port budgets, a limit of the tool; the
  scan outputs no longer fail).
- Own checks: the scan shift passes (16 chains, 43,835 flops; the
  partition's 2 chains, 4,945 flops); the four-state, rate and latency
  simulations pass. check-flat-timing and check-insertion fail with the
  figures below. check-layout ran before the sign-off had written its
  report and failed for want of it.

.. list-table:: Flat checks on this layout
   :header-rows: 1

   * - check
     - figure
     - top-signoff-3
   * - flat setup, func_f SS
     - -57.1 ps
     - -89.0 ps
   * - flat hold
     - -11.0 ps at SS and -4.8 ps at FF, on column 2's macro write pins
     - -49.5 ps at SS in shift, inside the partitions
   * - shift hold inside the partitions
     - passes
     - -49.5 ps at SS, -33.7 ps at FF
   * - AXI input hold at FF with the port budgets
     - -0.3 to -1.5 ps
     - -1.6 to -5.6 ps
   * - insertion at SS
     - lclk 673.5 ps (u_mem_ch2_1 rclk), mclk 604.4 ps (u_mem_ch2_2 wclk)
     - 639.9 and 603.4 ps
   * - skew across the hierarchy at SS
     - lclk 40.5 ps, mclk 38.3 ps; 26.1 ps inside a partition
     - 42.6 and 62.5 ps
   * - write clock of column 2's macros against their flops at SS
     - 61.5 to 74.5 ps late (the limit: 0 to 50 ps early)
     - up to 28.7 ps late
