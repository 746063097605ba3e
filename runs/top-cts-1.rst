rpk_top clock trees
===================

The first clock trees of the top, built on placement top-place-2 by the
project's own tree stage (make cts-top). Each mux output drives a BUFx24
and an M5 trunk along the lane channel to the die centre, an H-tree to the
eight partition pins, delay chains for the channel macros, and the east
trunk to the top's register tree. Arrivals at SS after the taps, from
reports/tree_arrivals.rpt::

  lclk top registers: 4227, 526.7 to 568.3 ps
  lclk u_chan0: pin 344.5 ps, registers about 540.9 ps, macros 527.1 to 527.8 ps
  lclk u_chan2: pin 344.0 ps, registers about 540.4 ps, macros 508.1 to 508.9 ps
  mclk u_chan0: pin 343.5 ps, registers about 528.5 ps, macros 502.9 to 503.5 ps
  mclk u_chan7: pin 342.9 ps, registers about 527.9 ps, macros 502.8 to 503.5 ps
  lclk order macro: 570.6 and 570.7 ps

A partition register is counted as its pin's arrival plus the partition's
own insertion (196.4 ps for lclk and 185.0 ps for mclk, the means of run
chan-route-2). Every channel macro's write clock comes 24 to 26 ps before
its partition's registers, and u_chan2's read clock 32 ps before. The
pclk tree has 51 registers at 135.2 to 135.8 ps.

A first build on the previous placement had the mux's OR3x1 drive the
first trunk buffer 87 um away, 190 ps with a 440 ps slew, which put the
partition pins at 555 ps. A BUFx24 beside the mux and a BUFx24 every 90 um
brought them to 344 ps. Its delay chains were tapped on arrivals that had
not been updated after a chain was cut, so the east chain kept 11 cells
and the top's registers came 200 ps late. Timing is now updated before
each measurement, and three trimming rounds add or remove cells by the
remaining error (17 removed here).

.. list-table:: Timing after the trees and repair (func_f), and after shift hold repair
   :header-rows: 1

   * - stage
     - setup SS
     - hold FF
     - hold buffers
   * - trees, before repair
     - -15.6 ps
     - -44.8 ps
     -
   * - repair (func_f, both corners)
     - +15.4 ps
     - +7.8 ps
     - 786
   * - hold repair in shift
     - +313.5 ps (shift)
     - +8.0 ps (shift)
     - 49

Before the AXI budgets counted from the partitions' registers, the top had
no mclk register to measure, the AXI inputs arrived at the ideal edge, and
hold at the partitions' AXI pins missed by 332 ps. Before the mux legs'
synchronizers became plain flops, scan_en reached their scan enables and
missed the PLL clocks by 5.2 ns in shift.
