top-eco-2: shift hold at SS, the views' hold margin, and long nets over their slew limit
=========================================================================================

top-signoff-5 (run top-route-6, build 8) left three kinds of miss that the
ECO could reach: shift hold at SS of -12.7 ps on ``scan_in[15]`` to
``u_apb/request_clear[1]`` SI, which the ECO's own judge read as +22.2 ps;
flat hold at FF of -4.2 ps on 174 macro write pins and -1.1 ps on the AXI
inputs, where the top's own hold read +6.1 ps; and 11 pins over the 320 ps
slew limit. This run found the cause of the first, and tried the ECO of
commit efd28b6 on build 8's routed database.

What was run
------------

- OpenROAD sessions on build 8's final ECO database (``5_3_eco.odb`` with
  its extracted SPEF), one corner loaded, shift constraints: the path
  ``scan_in[15]`` to ``u_apb/request_clear[1]`` with the clock paths
  expanded, then ``report_dcalc`` on the arcs of the clock muxes.
- The ECO of commit efd28b6 (hold repair aiming at 15 ps, a ``shift_slow``
  step, a buffer halfway along each routed net with a load over its slew
  limit) on a copy of build 8's ``5_route.odb``: the four repair steps,
  each extracted and judged in every mode, the route, then the judges. The
  driver script was outside the repository; the steps are those of
  flow/rpk_top/rules.mk.
- The func_f step of commit 0159050 on the same database, to see which
  loads the changed split takes.

Shift hold at SS: the cause
---------------------------

In shift the three generated clocks (lclk, mclk, pclk) come from
``scan_clk`` through an ICG (``u_gate_scan``) whose enable ``test_mode``
holds at 1, then the mux's OR gate. OpenSTA passes no rising edge through
such a gate: the arrival at ``u_gate_scan/GCLK`` was -INF for the rising
edge and only the falling edge was reported. The flow's sessions therefore
time each generated clock from its mux output with no source latency. The
sign-off counts the path from ``scan_clk``: 50.0 ps up to lclk's mux output
at SS and 100.5 ps up to pclk's, since pclk's mux is an OR2x2 behind an
ICGx1 and drives a 9.2 fF net (55.1 ps), where lclk's is an OR3x4 behind an
ICGx3 (18.1 ps).

The path launches from a port whose input delay counts from an lclk
register (``u_status/valid[174]``) and is captured by a pclk register, so
the 50.5 ps do not cancel. The earlier explanation, that the judges load
both corners and mix the generated clocks' latencies, was wrong: a session
with SS alone read the same +33.4 ps.

.. list-table::
   :header-rows: 1

   * - session (SS, shift, build 8's layout)
     - lclk source latency
     - pclk source latency
     - hold on scan_in[15] to u_apb SI
   * - sign-off, top-signoff-5
     - 50.0 ps (early)
     - 100.5 ps (late)
     - -12.7 ps
   * - flow session, SS alone
     - 0
     - 0
     - +33.4 ps
   * - flow session with the source latency set (commit 8673013)
     - 51.5 ps early, 59.6 late
     - 88.5 ps early, 100.4 late
     - -15.5 ps

The remaining 2.8 ps are the sign-off's reconvergence credit on the shared
``scan_clk`` port buffer, which a source latency cannot carry, so the flow
reads this path on the safe side. Commit 8673013 sets these latencies in
the ECO's ``shift_slow`` step, which loads SS alone and repairs shift hold
there. The ECO trial below ran the step before that commit, without them,
and its ``shift_slow`` step found nothing to repair.

ECO trial on build 8's route (commit efd28b6)
---------------------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - top-route-6 (build 8, ECO of 1a6db05)
     - this trial
   * - func_f step: delay cells for hold
     - (target 5 ps)
     - 2,411 (target 15 ps), 2,403 of them in the first round
   * - func_f step: cells new, resized or moved
     -
     - 2,858; wires of 3,181 of 5,843 changed nets removed
   * - func_f SS setup, repair's estimate
     - +29.1 ps
     - +30.3 ps
   * - nets without wires before the route
     -
     - 6,115; the wires of 25,032 east-end signal nets taken off
   * - route
     - 0 markers
     - 0 markers after the east passes, 31.3 min on 8 threads (35.0 min
       the step)
   * - func_f SS setup, judge after the route
     - -36.8 ps
     - -42.3 ps on 22 endpoints
   * - hold, judge after the route
     - +22.2 ps SS, +6.1 ps FF
     - +30.9 ps SS, +14.0 ps FF
   * - func_r and shift SS setup
     - +92.3 ps
     - +113.6 and +135.9 ps
   * - pins over the slew limit
     - 11, worst -101.2 ps (u_release/wire20723/A)
     - 5, worst -74.9 ps (input3351/A)

The route took the 2,411 delay cells and 6 halfway buffers to no marker,
as the east-end reroute did in top-route-6. Setup at SS ended 72.6 ps
under the repair's estimate, within the 62 to 74 ps seen before (run
top-eco-1). Hold at FF rose from +6.1 to +14.0 ps, which leaves the margin
that the partition's views need (they read hold 10.3 ps better than flat
timing on the macro write pins). Sign-off and the flat checks were not run
on this trial.

Of the 11 slew pins, the 6 that the func_f step still listed after its
repair got a buffer halfway and passed. Five stayed or came back: the
repair, working on placement estimates, had resized their drivers, so the
step no longer listed them, and once routed they were over again
(input3351/A, 177 um from the port ``ord_valid[1]``; u_cpl/wire20602/A,
wire20600/A; wire20560/A and wire20556/A by 2 ps). Commit 0159050 also
takes the loads that were over the limit on the extracted wires before the
repair, and splits those more than 50 um from their driver: on the same
database the func_f step then gave 40 of 204 such loads a buffer.

The repair's estimate against the extracted wires
-------------------------------------------------

A Python session read build 8's routed database and its SPEF and compared,
for every signal net of at least 20 um half-perimeter, the extracted wire
capacitance and resistance with the flow's placement estimate of a wire of
that half-perimeter (0.173 fF and 32.3 ohm a um):

.. list-table::
   :header-rows: 1

   * - nets
     - count
     - capacitance, median and 90th percentile
     - resistance, median and 90th percentile
   * - centre east of x 300 um
     - 3,994
     - 1.25 and 1.76 times
     - 1.08 and 2.39 times
   * - the rest
     - 1,896
     - 1.13 and 1.59 times
     - 0.97 and 1.38 times

The median net is close to its estimate; the loss sits in a tail of
detoured nets at the east end, such as u_release/net20723 (49 fF and
6.7 kohm for a 105 um span, 2.7 and 2.0 times). A uniform scale of the
estimate would not reach that tail. The repair was not changed on this.

What follows
------------

The ECO of commit 0159050, with the tree aimed as in commit efd28b6, runs
from the tree stage on in run top-route-7.
