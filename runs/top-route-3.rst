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
--------------------------------------------------------------------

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

The ECO's func_r and shift steps found nothing to repair beyond six slew
buffers, and every judge passed. The ECO's route took 16,224, 2,522, 1,958,
180, 33, 2 and 1 markers over its seven passes.

.. list-table:: Final database, extracted wires, slack in ps
   :header-rows: 1

   * - mode
     - SS setup
     - SS hold
     - FF setup
     - FF hold
   * - func_f
     - -89.0 (180 endpoints, TNS -6,487.7)
     - +22.0
     - +142.8
     - +4.2
   * - func_r
     - +96.5
     - +22.0
     - +461.6
     - +4.2
   * - shift
     - +358.9
     - +22.0
     - +577.6
     - +4.2

157 pins stayed over their slew limit, the worst by 67.8 ps. The ECO's
route cost about 110 ps of setup against the func_f step's figure, on the
same u_read/lane_select fan-out, whose nets the step had estimated: the
select net drives 82 to 91 loads per buffer along the lanes, and those
buffers and wires came back slower once routed. In top-route-2 the route
after the ECO cost about 44 ps. The final tree report reads the top's lclk
registers at up to 640.3 ps at SS (597.4 ps on average) and the partition
pins at 384.8 to 423.1 ps.

Next: rebuild the lane_select fan-out as a placed tree before the route, or
repair it on routed wires in a second ECO round, and trim the top tree's tap
on routed wires. The sign-off of this layout is recorded in top-signoff-3.
