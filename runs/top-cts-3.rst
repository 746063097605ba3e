top-cts-3: the H-tree out of the lane channel
=============================================

In top-route-2 the H-tree nets in the east half of the lane channel were
detoured around the macro band's read buses, although they were routed as
clock nets (centre to half1 108 ps and half1 to column2 102 ps at global
route, against about 30 ps each estimated). Flat insertion was 643.9 ps on
lclk and 658.7 ps on mclk at SS against 590 ps, and skew across the hierarchy
107.5 and 122.1 ps against 100 ps. Flat shift hold was -51.6 ps at FF while
the top's own sign-off read +4.2 ps.

Diagnosis
---------

Global-route guides of the routed top, summed per 2 um row over x 180 to
350 um, show where the tracks go. The lane channel (y 120 to 132 um) and the
strips beside the partition edges (y 158 to 166 and 84 to 92 um) carry 3,000
to 4,700 um of M4 and M6 in each row, and M6 over the partitions (y 168 um
and up) carries 150 to 400 um. The tree's nets took M4 and M5 in the lane.

Four global routes of the old tree's placement, judged on their guides
(length of the guides against the net's half perimeter):

.. list-table:: Trials at global route
   :header-rows: 1

   * - trial
     - worst ratio
     - result
   * - tree in the lane, clock nets on M4 to M7 (top-route-2)
     - 3.5 (lclk half1)
     - detoured in the lane's east half
   * - tree in the lane, only the tree's nets clock nets, on M6 and M7
     - 3.5 (lclk half1)
     - M6 in the lane is as full
   * - tree along the north partitions' edge, clock nets on M4 to M7
     - 3.5 (lclk trunk_2)
     - the edge strip is as full on M4; lclk at u_chan2's pin 501.8 ps at SS
   * - tree along the edge, the tree's nets alone on M6 and M7
     - 2.7 (mclk half1)
     - the trunk follows the edge; half1 joined its two columns inside the
       lane and detoured one branch over the south partitions: lclk at
       u_chan2's pin 449.6 ps against 390.4 ps at u_chan0

Fix
---

- The trunk, the centre and the halves run 1.6 um under the north
  partitions' lower edge. A drop buffer above each column node keeps each
  half's two branches apart until they turn down, and only the drops cross
  the north macro row, upright on M7.
- For the length of the global route, only the trunks, the H-trees and the
  top's own trees down to their leaf buffers are clock nets to the router,
  on M6 and M7. The clocks are cut at the partition pin buffers, the macro
  clock chains and the leaf buffers, whose short nets take the signal
  layers. Cut at the top tree's root instead (build of commit 2b03eeb), the
  top's registers came at 778 ps on average at SS after global route
  against 568 ps estimated, and setup was -82.9 ps after repair.
- The lclk and mclk muxes take ICGx3 and OR3x4 in SLVT instead of the RTL's
  x1 cells in the regular Vt.
- In shift both trees run on scan_clk, and a partition's crossings between
  them hold at FF only while its lclk pin comes between 20.2 ps before and
  8.6 ps after its mclk pin (the partition alone, with each pin on a clock
  of its own). The mclk partition chain, at no delay before, is now tapped
  to the lclk pins; the tree reports 0.8 to 1.4 ps at SS, the muxes'
  difference taken out.

.. list-table:: Partition pins at SS after global route, ps
   :header-rows: 1

   * - build
     - lclk pins
     - mclk pins
   * - top-route-2 (tree in the lane)
     - 375.8 estimated, up to 114 more routed
     - 338.0 estimated, 375.8 to 524.6 routed
   * - commit 2b03eeb (tree along the edge, top tree cut at its root)
     - 376 estimated, 388.9 and up routed
     - 376 estimated, 388.9 to 428.8 routed
   * - commit 4286538 (tree along the edge, top tree on M6 and M7 to its leaves)
     - 376 estimated, from 375.0 routed
     - 376 estimated, 375.0 to 421.8 routed

.. list-table:: The top's lclk registers at SS, ps
   :header-rows: 1

   * - build
     - estimated after the tree
     - after global route and repair
   * - top-route-2
     - 524.6 mean, 549.7 latest
     - 570.6 mean, 683.1 latest
   * - commit 2b03eeb
     - 568 mean, 585.7 latest
     - 778.1 mean, 804.6 latest
   * - commit 4286538
     - 568 mean, 585.7 latest
     - 598.5 mean, 631.5 latest

At commit 4286538, global route ended with no overflow, 969,610 um of wire
(931,154 um in top-route-2), setup -37.1 ps at SS and hold +8.0 ps at FF
after repair. In top-route-2 it had ended at -57.1 ps and +5.7 ps.

What is left: the top's own register tree comes 30 ps later on average than
its estimate, and its latest register (631.5 ps) lies over the 590 ps limit,
since the tree's tap aimed its mean 12.5 ps before the partitions' registers
on estimated wires. The tap is not trimmed again on routed wires.
