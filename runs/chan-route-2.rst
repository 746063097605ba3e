rpk_chan with leaves of limited span
====================================

Two changes followed chan-route-1. A gate or leaf group is now halved
until it spans at most 30 um (half the perimeter of its box) as well as
holding at most 24 registers, and the hold margin went from 5 to 8 ps. The
partition was built again from synthesis, since the RTL had changed in the
meantime (FIFO write sides reset by the lclk copy brought back into mclk,
and no ``test_mode`` port).

The span limit took mclk from 304 to 378 gates (345 copies) and narrowed
the spread of arrivals::

  clock tree mclk: 378 gates (345 copies), 378 leaves, 2 branch levels, 0 delay cells
  clock mclk corner slow: 4893 registers, insertion 166.4 to 193.7 ps (mean 185.0), skew 27.3 ps

Sign-off's worst clock-pin slew at the typical corner fell from 60.1 to
21.8 ps, and its clocks check passed. The higher margin took 1,620 hold
buffers at the tree (1,009 before) and left 6.1 ps of hold at the fast
corner once extracted.

.. list-table:: Stages, slack in ps (setup at SS, hold at FF)
   :header-rows: 1

   * - stage
     - func_f setup / hold
     - func_r setup / hold
     - shift setup / hold
     - area (um2)
   * - tree and repair
     - 142.9 / 7.7
     - 339.4 / 8.0
     - 823.3 / 8.0
     - 3,669
   * - global route and repair
     - 131.1 / 7.9
     - 327.1 / 7.9
     - 820.5 / 7.8
     - 3,680
   * - extracted
     - 145.3 / 6.1
     - 341.3 / 6.1
     - 832.4 / 6.1
     - 3,680

Total negative slack is zero everywhere. Global routing left no overflow
(M2 47%, M3 48%, M4 21%, M5 9% used), and detailed routing converged in
five iterations (6,610, 765, 371, 10 and 0 markers).

.. list-table:: Clocks once extracted (ps)
   :header-rows: 1

   * - clock, corner
     - insertion
     - skew
     - behind the tree's first cell
   * - lclk, slow
     - 195.6 to 197.2
     - 1.6
     - 193.3 to 194.9
   * - mclk, slow
     - 166.4 to 193.7
     - 27.3
     - 147.3 to 174.6
   * - lclk, fast
     - 114.4 to 115.9
     - 1.5
     - 113.2 to 114.7
   * - mclk, fast
     - 109.8 to 124.2
     - 14.4
     - 99.1 to 113.5

Sign-off agreed with the flow to 0.3 ps of setup (145.0 ps, func_f at SS)
and exactly on hold (6.1 ps, FF). It passed every check but two: mutants
(23 of 30 caught, 76.7% against 85%) and record (no row in
``runs/signoff.csv``, which only a run with ``--record`` writes). The IR
drop was 0.27% against 1.0%, at 4.9 mW. Only 36 of the die's 81 windows
went through the DRC deck.
