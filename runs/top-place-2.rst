rpk_top placement with scan
===========================

The second placement of the top. The lclk reset synchronizers moved from
the west end to the east end, where the order queue and the release read
them, and the chains were stitched after global placement: eight chains on
the partitions' mclk chains, seven on the partitions' lclk chains followed
by the top's 4,227 lclk flops in runs of 603 or 604, and one on the 51 pclk
flops. The scan enable has its own port buffer and buffer tree.

.. list-table::
   :header-rows: 1

   * - figure
     - top-place-1
     - top-place-2
   * - func_f lclk, SS, ideal clocks
     - -6.8 ps (ord_ready)
     - +11.2 ps
   * - func_f mclk
     - +307.3 ps
     - +113.3 ps
   * - func_r lclk, mclk
     - +463.2, +544.9 ps
     - +581.8, +350.9 ps
   * - cells, area
     - 33,543, 4,359.5 um2
     - 33,630, 4,400.0 um2
   * - SLVT share
     - 14.3%
     - 14.3%

mclk now reads less slack because the AXI budgets count from the
partitions' registers, with their insertion added to the input delay.

A first stitched run, with the scan enable left free during global
placement, had the cells outside the fences at an overflow of 0.29 and a
growing penalty after 1,300 iterations, and was stopped. The enable is held
during global placement since. The loose cells still take about 1,500
iterations to settle after the fenced regions (25 minutes for the stage).
