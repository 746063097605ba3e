rpk_top detailed route
======================

The first detailed route of the top, on global route top-grt-1 (no
overflow, 19.1% of the tracks used, setup +11.7 ps at SS and hold +8.0 ps
at FF). A run of the router to the end did not converge: its markers fell
fast for eight passes and then by less than a tenth a pass.

.. list-table:: Router markers after each pass, 8 threads
   :header-rows: 1

   * - pass
     - markers
   * - 0
     - 22,700
   * - 1
     - 7,167
   * - 2
     - 6,929
   * - 3
     - 2,368
   * - 4
     - 1,940
   * - 8
     - 926
   * - 13
     - 639

That run was stopped after fourteen passes. The flow now stops the router
after pass 4 (TOP_ROUTE_ITERATIONS), so that the top reaches GDS and
sign-off, and the remaining markers are left to a later ECO stage on the
routed database. Most markers are shorts and spacing on M2 and M3 (pass 8:
96 and 19 on M2, 72 and 45 on M3, 35 and 14 on M4).
