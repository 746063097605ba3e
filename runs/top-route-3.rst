top-route-3: detailed route of the new placement
=================================================

The placement of run top-place-3 was routed twice. The first build (commit
2b03eeb) cut the clocks at the top tree's root for global routing, which put
the top's registers 210 ps late (run top-cts-3). Its detailed route still
shows what the new placement does to the router's hot spot, since the
placement and the signal nets are the same. The second build (commit
4286538) keeps the top's trees on M6 and M7 down to their leaf buffers.

Router's hot spot
-----------------

.. list-table:: Detailed route, five passes on 8 threads, markers after each
   :header-rows: 1

   * - pass
     - top-route-2
     - commit 2b03eeb
   * - 0
     - 23,153
     - 19,666
   * - 1
     - 7,179
     - 3,764
   * - 2
     - 6,789
     - 3,162
   * - 3
     - 2,126
     - 65
   * - 4
     - 1,455
     - 14

The 14 markers left are 6 metal spacing, 3 shorts, 3 end-of-line keep-outs,
1 end-of-line spacing and 1 cut spacing, at x 222.6 um (one) and x 363 to
385 um, spread over y 64 to 200 um, with no cluster. In top-route-2 every one
of the 1,455 lay in the lookup cone's root at x 370 to 390, y 70 to 100 um.
The ECO's route repairs what is left.

Timing on extracted wires (commit 4286538, then ab78e8e for the ECO)
-------------------------------------------------------------------

The build of commit 4286538 routed the same placement with 18,879, 3,786,
3,094, 83 and 16 markers over its five passes. On its extracted wires,
before the ECO:

.. list-table:: Judge of the routed database, slack in ps
   :header-rows: 1

   * - mode
     - SS setup
     - SS hold
     - FF setup
     - FF hold
   * - func_f
     - -126.6 (368 endpoints)
     - +22.0
     - +104.3
     - +5.0
   * - func_r
     - +95.7
     - +22.0
     - +461.0
     - +5.0
   * - shift
     - +359.0
     - +22.0
     - +577.6
     - +5.0

1,228 pins were over their slew limit, the worst by 145.6 ps. The worst
setup path ran from u_read/lane_select through a select net of 82 to 91
loads per buffer, whose buffers took up to 222 ps each.

The ECO's func_f step (slew, setup and hold repair, each judged in every
mode) brought func_f to +21.9 ps at SS and +6.4 ps hold at FF, with func_r
at +99.6 ps and shift at +359.5 ps, and 9 pins over their slew limit, on
the extracted wires with the 1,600 changed nets estimated. The judge of the
func_f step first stopped on an unrouted net driven by an input port
(STA-0100), fixed in commit ab78e8e.

Not yet run on this layout when this record was written: the ECO's route,
the final stage and the sign-off.
