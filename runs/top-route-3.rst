top-route-3: detailed route of the new placement
=================================================

The placement of run top-place-3 was routed twice. The first build (commit
2b03eeb) cut the clocks at the top tree's root for global routing, which put
the top's registers 210 ps late (run top-cts-3). Its detailed route still
shows what the new placement does to the router's hot spot, since the
placement and the signal nets are the same. The second build (commit
4286538) keeps the top's trees on M6 and M7 down to their leaf buffers.

Router's hot spot
-----------------

.. list-table:: Detailed route, five passes on 8 threads, markers after each
   :header-rows: 1

   * - pass
     - top-route-2
     - commit 2b03eeb
   * - 0
     - 23,153
     - 19,666
   * - 1
     - 7,179
     - 3,764
   * - 2
     - 6,789
     - 3,162
   * - 3
     - 2,126
     - 65
   * - 4
     - 1,455
     - 14

The 14 markers left are 6 metal spacing, 3 shorts, 3 end-of-line keep-outs,
1 end-of-line spacing and 1 cut spacing, at x 222.6 um (one) and x 363 to
385 um, spread over y 64 to 200 um, with no cluster. In top-route-2 every one
of the 1,455 lay in the lookup cone's root at x 370 to 390, y 70 to 100 um.
The ECO's route repairs what is left.

Not yet run on this placement: the sign-off's DRC and LVS.
