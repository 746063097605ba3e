top-route-6: macro chain feeds, the top registers a delay cell early, and the ECO in two rounds
===============================================================================================

Build 8 of the session: the top on the partition of run chan-signoff-4
(its views unchanged), every stage from the tree on, since the top's
placement and floorplan did not change (they were copied from build 6, run
top-route-5). The tree, global route, repair and main route ran on commit
493818d, the ECO's first round on commit 46e3bd0 and its second on commit
543566c. The first round's code is the same in all three (the margin that
commit 543566c names for it is the 30 ps that it had), so the build is the
one that commit 543566c makes. Every figure is at SS unless named otherwise.

What changed, and why
---------------------

- Macro clock chains (commit 3da43e7). A macro clock pin is 25 fF. On
  top-signoff-4's layout a BUFx4 driving two of them behind a BUFx2's
  57 um wire took 98 to 149 ps, and column 2's chain ends were detoured to
  224.0 and 162.4 um of guide over 57 um spans by the global route. Each
  chain now ends in a BUFx12f feed beside its column node, the drivers in
  the pin channels are BUFx12f, and the chains and the partition pin
  buffers' nets are routed with the tree, ahead of the signals (commit
  b89bf27).
- H-tree nodes on BUFx24 were tried at the tree stage and taken back: the
  partitions' pins came 15 ps later (391 against 376 ps).
- The top's lclk registers aim a whole delay cell (25 ps) before the
  partitions' registers, in place of half (commit 493818d): their gated
  tail came 25 ps after their mean on top-signoff-4's layout (599.1 ps),
  over the 590 ps limit.
- The ECO route takes the east end's wires off and routes it again, and a
  second round of repair works on the first round's extracted wires
  (commits d7619f8, 46e3bd0 and 543566c, run top-eco-1).
- The global route and repair stages run on THREADS (4) and no longer take
  the main route's 8 (commit 628666f).

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - this build
     - top-route-5
   * - tree, at placement
     - partitions' lclk pins 375.1 to 376.3 ps; top lclk registers 529.1 to
       570.0 ps; lclk macros 541.6 to 547.2 ps, mclk macros 537.8 to
       540.3 ps
     - top lclk registers 549.3 to 590.1 ps
   * - tree's own route
     - 195 nets, 160 of them macro chain and partition pin nets, no marker
       after the fourth pass, 3,771 um
     - 35 nets
   * - global route of the rest
     - 0 overflow after 28 extra iterations, 1,013,159 um
     - 0 overflow, 1,013,906 um
   * - after the global route stage's repair
     - -50.7 ps (TNS -313.6 ps), hold +8.0 ps at FF; top lclk registers
       527.6 ps mean, 553.9 ps latest
     - -8.8 ps; 549.2 and 644.4 ps
   * - main route, five passes
     - 24,219, 3,454, 2,300, 164, 10 markers
     - 40 markers
   * - 5_route judged, func_f
     - -83.9 ps (TNS -5.30 ns), FF hold -0.3 ps
     - -65.6 ps
   * - ECO round 1, repair (estimate)
     - +29.3 ps; 444 cells changed, 1,043 nets without wires (more than
       500, so the route took the east end's wires off at once)
     - +29.1 ps
   * - ECO round 1, route (east end taken off)
     - 17,351, 2,223, 1,542, 67, 10, 5, 0 markers, 25.3 min on 8 threads;
       func_f -36.8 ps (TNS -414.7 ps), func_r +92.3 ps, hold +6.1 ps at
       FF
     - 774 markers (changed nets only)
   * - ECO round 2, repair (estimate)
     - +29.8 ps; 129 cells changed, 394 nets without wires
     - (no second round)
   * - ECO round 2, route
     - changed nets alone (after one DRT-1231 restart): 6,544, 2,589,
       2,435, 2,214, then 2,213 from the fifth pass to the ninth (29.8 min
       in all); then the east end's wires taken off: 17,827, 4,298, 3,691,
       2,299, 2,218, then 2,213 from the sixth pass to the ninth (25.7 min).
       Stopped during its further passes.
     - (no second round)
   * - final (first round's database), func_f
     - -36.8 ps on 40 endpoints (TNS -414.7 ps), func_r +92.3 ps, shift
       +92.3 ps, hold +6.1 ps at FF in every mode; 11 pins over the slew
       limit (worst -101.2 ps at u_release/wire20723/A)
     - -57.1 ps on 31 endpoints, 9 pins over the slew limit

The second round
----------------

The second round's 2,213 markers lie at x 360 to 380 um, y 50 to 140 um
(354 end-of-line keep-outs on M2, 291 shorts on M3, 246 on M2, 204 and 193
keep-outs on M3 and M4, 166 shorts on M5), on u_status nets for the most
part, among them nets that the round's repair made (u_status/net24056 in 63
markers). The count stood still from the fifth or sixth pass on in both of its
routes, as the committed route of top-route-5 did at 774, although the
first round's route of the same build and the second-round trial of run
top-eco-1 routed to none. Its cause was not found in this session. The
round is left out of the flow (commit 1a6db05): the final stage reads the
first round's database. The make run was stopped there, so the final
stage, its reports, the GDS and the routed picture were run by hand with
the flow's settings (the same commands, in a shell), since make would
otherwise have walked back through the ECO's content stamps, which the
later commits of eco.tcl changed without changing the first round.

The worst path
--------------

u_release/lookup_index[12] to u_release/window[80], -36.8 ps: 960 ps from
the launching register's clock pin to the capture's D pin, through the
status table's lookup. Its cells go from y 35.6 um (u_release) up to
y 130 um and back down to y 22 um across the table, so the path runs about
300 um upright. The capture register's clock comes 22.3 ps before the
launching register's (543.3 against 565.6 ps at SS, after the
reconvergence credit), which the path pays for.

Sign-off and own checks (run top-signoff-5)
-------------------------------------------

``signoff run signoff/rpk_top.toml -j 4`` (signoff 1.6d) on this build,
after ``make sources-top``, with the partition's run chan-signoff-4, and
the own checks (``make check-scan check-flat-timing check-insertion
checks check-layout``) on the same layout. signoff was called directly
rather than through ``make signoff-top``, for the reason given above.

- SIGNOFF OPEN rpk_top: 26 passed, none failed; open: slack, electrical,
  sdc, record. Pass: lock, size, design, structure, equiv, bench, coverage,
  lvs, grid, placement, gatesim, crossings, parasitics, corners, power, ir,
  macros, exceptions, clocks, constrained, routing, rtl, mutants, drc (3 of
  3 items, 3,751 s), levels, goals.
- record: cell area 5,415.2 um2, hold -12.7 ps and wire length 906,640 um
  differ from the figures recorded from top-signoff-1; power 264.29 mW.
- slack: setup func_f SS -36.8 ps on 40 endpoints (TNS -0.41 ns),
  u_release/lookup_index[12] to u_release/window[80]; func_r and shift SS
  +92.3 ps; hold +6.1 ps at FF in every mode, +22.2 ps at SS, except shift
  at SS: -12.7 ps on scan_in[15] to u_apb/request_clear[1] SI. The ECO's
  judges read shift hold at SS as +22.2 ps: with both corners loaded in one
  session their port budgets' reference differs from sign-off's, one
  corner a session. In shift the APB's pclk registers come 138 ps after the
  lclk registers' reference (624.7 ps at SS), and four hold buffers on the
  scan input do not cover it; why the pclk tree comes that late in shift
  was not found.
- electrical: 11 pins over the 320 ps slew limit at SS (6 at TT and FF),
  worst 421.2 ps at u_release/wire20723/A.
- sdc: the same six AXI items as before (28 of 34), a limit of the tool.
- Own checks: the scan shift passes (16 chains, 43,835 flops); the
  four-state, rate and latency simulations pass; check-flat-timing and
  check-insertion fail with the figures below; check-layout passes (SLVT
  16.9%, channels 7.75 um, IR 2.410% on VDD and 2.333% on VSS over both
  levels).

.. list-table:: Flat checks on this layout
   :header-rows: 1

   * - check
     - figure
     - top-signoff-4
   * - flat setup, func_f SS
     - -36.8 ps; order port setup -2.3 ps (ord_valid[0] to u_order/ready)
     - -57.1 ps
   * - flat hold
     - -4.2 ps at FF on 174 channel macro write pins (u_mem_ch5_1
       wdata_in[33]); +22.1 ps at SS
     - -11.0 ps at SS and -4.8 ps at FF, on column 2's write pins
   * - AXI input hold at FF with the port budgets
     - -0.6 to -1.1 ps
     - -0.3 to -1.5 ps
   * - shift port hold at SS
     - -11.1 ps on scan_in[15]
     - +10.0 ps
   * - insertion at SS
     - lclk 581.4 ps (a u_status class register), mclk 558.8 ps (a
       partition register); pclk 629.2 ps, reported
     - 673.5 and 604.4 ps
   * - skew across the hierarchy at SS
     - lclk 41.5 ps, mclk 33.6 ps; 26.1 ps inside a partition
     - 40.5 and 38.3 ps
   * - write clock against the launching flops at SS
     - from 20.2 ps late (u_mem_ch6_0) to 10.2 ps early; at FF 6.9 to
       22.7 ps early (the limit: 0 to 50 ps early)
     - column 2 61.5 to 74.5 ps late, the others 3.4 ps late to 14.7 ps
       early

Next
----

- The write clocks: the macro chains' taps are chosen on the tree stage's
  estimate (macros aimed at 25 ps before their partitions' registers,
  537.8 to 547.2 ps at SS), and the routed chains come 10 to 15 ps later.
  A tap trim on the tree's routed wires, in the global route stage, comes
  next.
- Setup: u_release at the middle of the status table's height, so that the
  lookup path does not cross the table twice; useful skew on the window
  registers, whose clock comes 22.3 ps before the lookup index registers';
  an ECO estimate that keeps a resized cell's detoured wires.
- The second ECO round's stall at 2,213 markers, whose cause was not found.
- Shift hold on scan_in[15], and the pclk tree's lateness in shift.
