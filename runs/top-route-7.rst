top-route-7: macro clocks one delay cell earlier, hold margins for the views, and the ECO's shift step at SS
============================================================================================================

The top rebuilt from its clock tree on, with the flow of commit 0159050,
and signed off as top-signoff-6. It answers the misses of top-signoff-5
(run top-route-6) that runs top-eco-2 traced: the macro write clocks up to
20.2 ps late, flat hold at FF on the macro write pins and the AXI inputs,
shift hold at SS on ``scan_in[15]``, and 11 pins over the slew limit.

What was run
------------

Build 9, in a worktree of the commit: the partition (chan-signoff-4) and
the top's synthesis, floorplan and placement were copied from build 8,
whose inputs the commit does not change, and the stamps of the tree stage
and every later stage were removed, so that make ran them all again.
``make final-top sources-top`` started on commit efd28b6; commits 8673013
and 0159050 change only flow/rpk_top/eco.tcl, and the worktree was moved
to each before the ECO began (at the global route and at the detailed
route). Then ``signoff run signoff/rpk_top.toml -j 8``, and beside it
``make check-flat-timing check-insertion check-scan``, then
``make check-layout``.

The changes
-----------

- The tree aims the macro clocks 50 ps ahead of the partition registers
  (25 before). The tree stage's estimate put them 36 to 40 ps ahead, and
  channel 6's mclk macros 55 ps (16 to 20 ps and 15 ps in build 8).
- The tree's and the global route's hold repairs aim at 18 ps (8 before),
  and the ECO's at 15 ps (5; its judges keep 5).
- The ECO's ``shift_slow`` step repairs shift hold at SS alone, with the
  generated clocks' source latency set (lclk 51.5/59.5 ps, mclk 52.4/60.4
  ps, pclk 88.5/100.4 ps early/late).
- The ECO buffers, halfway, each load more than 50 um from its driver that
  was over its slew limit on the extracted wires before or after the
  repair.

Stage figures
-------------

.. list-table::
   :header-rows: 1

   * - stage, func_f
     - build 8 (top-route-6)
     - build 9 (this run)
   * - tree's repair: hold buffers
     - 1,129
     - 3,117
   * - tree's repair: SS setup, FF hold
     - +9.7 ps, +7.7 ps
     - +9.6 ps, +17.2 ps
   * - global route after repair: SS setup, FF hold
     - -50.7 ps, +8.0 ps
     - -24.1 ps, +17.0 ps
   * - design area after the global route's repair
     - 67,108 um2 (69%)
     - 67,253 um2 (70%)
   * - routed (5 passes): markers, SS setup, slew pins
     - 10, -83.9 ps, 204
     - 65, -74.5 ps, 164
   * - ECO func_f step: cells changed, loads split
     - 
     - 523, 36 of 164 loads given a buffer halfway
   * - ECO func_f step: SS setup on its estimate
     - +29.1 ps
     - +2.1 ps (worst on ``u_lrst_sync`` to ``ord_ready``)
   * - ECO shift_slow step: SS shift hold
     - (no such step)
     - +2.6 ps before, +12.2 ps after 32 delay cells; 14 endpoints short
       of the 15 ps aimed at
   * - ECO route
     - 0 markers
     - 0 markers, 1,213 nets without wires, 28,934 east-end nets routed
       again, 31.2 min on 8 threads
   * - after the ECO: SS setup, SS hold, FF hold
     - -36.8 ps (40 endpoints), +22.2 ps, +6.1 ps
     - -45.0 ps (36 endpoints, TNS -710.6 ps), +31.2 ps, +12.5 ps
   * - after the ECO: func_r and shift SS setup
     - +92.3 ps
     - +126.2 and +295.5 ps
   * - design area after the ECO
     - 67,146 um2
     - 67,304 um2 (70%)

Sign-off: top-signoff-6
-----------------------

``signoff run`` (1.6d, 8 jobs, 37.6 min for its drc on 203 of 1,014
windows) ended::

    SIGNOFF OPEN rpk_top (not signed off): 26 passed; open: slack,
    electrical, sdc, record; not applicable: frozen, antenna, rebuilt, faults

drc, lvs, routing, clocks, levels, ir, power and the rest pass. The items
that did not:

- slack: setup func_f SS -45.0 ps, ``u_release/lookup_index[8]`` to
  ``u_release/window[81]``, 35 of 12,639 endpoints, 697.5 ps in all; output
  setup func_f SS -11.3 ps, ``u_clkrst/u_lrst_sync/stage[0][1]`` to
  ``ord_ready``. Shift hold at SS, -12.7 ps in top-signoff-5, no longer
  fails.
- electrical: 1 pin over the slew limit, ``input3350/A`` at 356.8 ps at SS
  and 327.6 ps at TT (11 pins in top-signoff-5, worst 421.2 ps).
- sdc: the same six AXI items as before (the tool: row).
- record: cell area 5,572.7 um2, hold 12.5 ps and wire length 909,520 um
  differ from top-signoff-1's record, which is kept until a whole run
  passes. Power at the workload is 264.6 mW (264.3 mW in top-signoff-5).

Own checks on the layout
------------------------

.. list-table::
   :header-rows: 1

   * - check
     - top-signoff-5
     - top-signoff-6
   * - ``make check-insertion``
     - FAIL: write clocks 20.2 ps late to 10.2 ps early at SS
     - PASS: write clocks 4.8 to 38.8 ps early at SS, 20.0 to 36.6 ps at
       FF; insertion lclk 578.6 ps, mclk 555.8 ps at SS; skew 45.5 and
       31.7 ps; partition skew 1.9 and 26.1 ps
   * - ``make check-flat-timing``
     - FAIL: setup -36.8 ps, order port setup -2.3 ps, macro write pins
       -4.2 ps at FF (174 pins), AXI input hold -1.1 ps, shift port hold
       -11.1 ps
     - FAIL: setup -45.0 ps, order port setup -11.1 ps (``ord_ready``);
       macro write pins +6.2 ps at FF (none failing); AXI input hold
       -0.9 ps at FF (ch1); shift port hold +28.5 ps at SS
   * - ``make check-scan``
     - PASS, 16 chains, 43,835 flops
     - PASS, 16 chains, 43,835 flops
   * - ``make check-layout``
     - PASS (IR 2.410% and 2.333% over both levels, SLVT 16.9%)
     - PASS: IR at the top 2.167% VDD and 2.110% VSS, 2.413% and 2.336%
       over both levels; SLVT 16.1%; channels 7.75 and 11.69 um

Reading
-------

The three fixes did what they were for. The write clocks sit inside their
window at both corners, the macro write pins hold flat at FF with 6.2 ps
to spare, shift hold at SS passes in the sign-off and flat, and one slew
pin is left of eleven.

Setup got worse: -45.0 ps against -36.8 ps on the same lookup-to-window
paths, and a new output miss on ``ord_ready``. The ECO's func_f step could
only bring its estimate to +2.1 ps, against +29.1 ps in build 8, and the
route took the usual 47 ps more. The ``ord_ready`` path crosses the die
from the lclk reset synchronizer to the east edge, and one of its nets is
among those that the ECO split (``eco_func_f_split25976``, 112 ps with the
wire before it in the judge after the func_f step). Whether that buffer
cost the path more than the slew it removed was not measured.

AXI input hold stays at -0.9 ps flat while the top's own hold passes by
12.5 ps, so the larger hold margin did not reach these paths. The flat
path report (func_f, FF) shows why they differ. The flat check starts
``ch1_rdata[54]`` at 327.2 ps, the partition copy's mean register arrival
as the check takes it. The data reaches
``u_chan1/u_axi_in.g_r_slot[0].data[54]`` at 384.9 ps, and that register's
clock, behind its slot's clock gate, arrives at 375.4 ps. The top's SDC
starts the same port at the partition's mclk pin plus 110 ps (264.4 +
110 = 374.4 ps), 47 ps later, so the top reads this path with ample hold
and never repairs it. Which reference the hold budget should take, and
whether 110 ps states the partition's insertion at FF as the flat check
counts it, was not settled in this run.
