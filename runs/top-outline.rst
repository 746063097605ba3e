rpk_top outline
===============

The top's outline as floorplanned from the partition's views (80.784 by
81.000 um) and built in runs top-place-2 to top-route-1. It is written by
flow/rpk_top/floorplan.tcl, which derives it from the partition, macro and
end-area sizes. It joins the locked limits once the RTL is frozen.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - die width
     - 384.912 um
   * - die height
     - 250.020 um
   * - die area
     - 96,236 um2
   * - core
     - 0.864 to 384.048 um by 1.080 to 248.940 um
