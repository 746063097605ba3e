eco-4: release 1.1's ECO route given the router's whole schedule
=================================================================

The same ECO as run eco-3 (build 22, the same patch stage database, not
rebuilt), with the detailed route of the changed nets given 64 iterations
in place of 8 (``ECO_ROUTE_ITERATIONS`` in mk/eco.mk), so that the router
reaches its stages of raised marker costs and its passes that rip up every
net of a worker. ``make -j 3 THREADS=4 final-eco views-eco``; the route
stage alone ran, on eight threads.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 4644.     (iteration 0)
   [INFO DRT-0199]   Number of violations = 70.       (iteration 1)
   [ERROR DRT-1231] Pin u_order/staging\[60\]$_DFF_P_/SI does not have access point
   eco route: net23148 routed again for u_order/staging\[60\]$_DFF_P_/SI
   [INFO DRT-0199]   Number of violations = 4698.     (iteration 0, again)
   [INFO DRT-0199]   Number of violations = 125.      (iteration 1)
   [INFO DRT-0199]   Number of violations = 55.       (iterations 5 to 60)
   [INFO DRT-0200] Skipping iteration 61 ... 64
   eco route: 55 markers after the changed route

The count reached 55 at iteration 5 and did not move again through the
raised marker costs and the passes that rip up whole workers (iterations
17, 25, 33, 41, 49 and 57): each such pass took under a second, with 55
violations at every tenth of the workers. The markers are those of run
eco-3, in the same places: about 30 on M2 and M3 beside the APB's lclk side
(x 360 to 380 um, y 217 to 233 um), about 20 in the macro rows (x 120 to
340 um, y 90 to 170 um), one pair at the west edge (x 6.8 um) and one short
on M4 in the north strip (``apb_prdata[19]``). Some name a supply stripe
(``VSS``, ``VDD``), a macro's obstruction (``u_mem_ch2_2/u_macro``) or a new cell's own shapes
(``u_apb/lrst_before[0]``, ``u_apb/int_enable[3]``); others lie between a
changed and a released net, or on one changed net alone (cut spacing on V4
and V5), among fill cells (read from the routed database in run eco-5).

Verdict: the router's schedule is not what held the route. No clean
route, so no routed database came from this run (the route stage then
stopped on markers). This is the third well-founded attempt on the ECO's
route (eco-2, eco-3, eco-4) to miss it within one router session; run eco-5
found that a second session clears the markers. The route stage keeps the
64 iterations, which cost about two minutes more than 8.
