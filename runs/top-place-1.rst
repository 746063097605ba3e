rpk_top placement
=================

The first placement of the top on the partition's placed views (80.78 by
81.00 um). The die is 384.91 by 250.02 um: four partitions a row at a pitch
of 84.67 um, the two macro rows between them, and the east and west ends
sized from their cell area at 55% (flops counted as scan flops).

.. list-table:: Channels, measured from the database by the floorplan script
   :header-rows: 1

   * - channel
     - width (um)
   * - between neighbouring partitions
     - 4.32
   * - partition to its macro row
     - 7.96 to 8.00
   * - between the two macro rows
     - 11.74
   * - pin channel of a macro pair
     - 12.00

Synthesis gave 29,235 cells of the top's own (status table 12,739, read
lanes 6,632, release 3,843) against 19,000 planned. Placed, the top holds
33,543 cells on 4,360 um2 with 14.3% SLVT.

A first run with the rate controller and the lclk side of APB at the west
end missed lclk by 207 ps on a path from the west to the east end and back
in one cycle. Both moved east. The placed timing at SS, ideal clocks::

  mode func_f, corner SS   lclk  -6.8 ps (ord_ready)   mclk +307.3 ps
  mode func_r, corner SS   lclk +463.2 ps              mclk +544.9 ps

The remaining miss runs from the lrst synchronizer at the west end through
u_order to the ord_ready port on the east edge. Registering ord_ready after
its reset terms is the fix for the next run. A global route of this
database in a scratch run had no overflow (18.2% usage).

Not checked: the gap between neighbouring partitions' macro groups inside
one row is 27.66 um, since four 8.36 um macros cannot fill an 84.67 um
column with every gap under 12 um. The fences guide global placement only
and are removed before legalization. scan_en has no buffer tree yet, the
chains are not joined at the top and the macros' clock pins are untouched.
