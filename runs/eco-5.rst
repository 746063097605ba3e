eco-5: release 1.1's ECO routed through both rounds, markers kept
==================================================================

The same ECO as run eco-4 (build 22, the same patch stage database), with
the route stage writing its database when markers are left, so that the
stages after it run on the route as it came out. ``make -j 3 THREADS=4
final-eco views-eco``, from the first round's route on.

.. code-block:: text

   eco route: 817 nets without wires
   eco route: 55 markers after the changed route        (2_route)
   eco repair, routed corner slow: setup wns -466.4 ps tns -4528.0 ps, hold wns 29.6 ps
   eco repair, repaired corner slow: setup wns 1.6 ps tns 0.0 ps, hold wns 29.6 ps
   eco repair: wires of 69 nets removed
   eco route: 71 nets without wires
   [INFO DRT-0199]   Number of violations = 1260.     (4_route, iteration 0)
   [INFO DRT-0199]   Number of violations = 10.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.
   eco route: 0 markers after the changed route        (4_route)
   func_f 4_route corner slow: setup wns -471.0 ps tns -4318.0 ps, hold wns 29.6 ps
   func_f 4_route corner fast: setup wns -182.5 ps tns -289.6 ps, hold wns 8.2 ps
   func_f 4_route: 28 setup and 0 hold endpoints missed; 114 pins over their slew limit (worst slack -603.5 ps)
   shift 4_route against release, corner slow setup: 212.1 ps before, 212.0 ps after, met

The first round's route stopped at the same 55 markers as run eco-4, as a
route of the same database on a fixed thread count must. The second
round's route, a new router session on the repaired database, cleared
them in its third iteration along with the 71 nets that the repair had
changed: the route of the ECO is clean. The markers, read from the first
round's database against the cells around them, were not all against
fixed shapes: many lay between a changed and a released net, or on one
changed net alone (cut spacing on V4 and V5), among fill cells.

The judges then stopped the flow: func_f and func_r miss setup by
471.0 ps at SS, on the 32 paths from ``u_apb/snapshot`` (lclk) to
``u_apb/apb_prdata`` (pclk), which the constraints hold to a 1,000 ps
maximum delay. The patch stage buffers each of them across the die in the
channels between the partitions, at x 7, 93, 179, 265 and 350 um (y 235 to
240 um), 85 um apart. The partitions block M1 to M5, and the north strip's
tracks were closed to the changed nets (run eco-3), so the nets between
two channels took about three times their length: ``net27350`` reads
10.5 kOhm and 54 fF for its 85 um, and its stage 354.6 ps; the path is
1,438.9 ps long. The second round's repair swapped the threshold of 32
cells and estimated +1.6 ps, but it estimated the 69 nets whose wires it
took off from placement, which hides a detour, and the route gave them
back their detours.

Verdict: clean route, setup missed by 471 ps; not kept. For the next
run: the north strip's tracks open to the changed nets again (new cells
still kept out of it), and the second round's route runs its router when
the first round left markers, even if the repair changed no net.
