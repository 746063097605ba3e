eco-7: release 1.1's ECO with the released cells held in place
===============================================================

The ECO of run eco-6 (build 22, the same patch stage and first round's
route, not rebuilt), with the change that run eco-6 gives for the next
run: the second round's repair holds every cell of the first round's
database at its origin, and a cell that it sizes up past its room gets
its own footprint back at the fastest threshold and is held before the
setup repair runs again. ``make -j 3 THREADS=4 final-eco views-eco`` from
the second round's repair on, at commit 48b7139 (its flow files), about 25
minutes to the views.

.. code-block:: text

   eco repair, routed corner slow: setup wns -132.0 ps tns -132.0 ps, hold wns 28.0 ps tns 0.0 ps
   eco repair: u_status/_20225_ does not fit at its origin as NAND2x2_ASAP7_75t_SL; NAND2x1_ASAP7_75t_SL, held
   eco repair: u_apb/eco_1769_ does not fit at its origin as NAND2x2_ASAP7_75t_SL; NAND2x1_ASAP7_75t_SL, held
   eco repair, repaired corner slow: setup wns 1.6 ps tns 0.0 ps, hold wns 28.0 ps tns 0.0 ps
   eco route: 10 nets without wires                           (4_route)
   [INFO DRT-0199]   Number of violations = 52.   1.   0.
   eco route: 0 markers after the changed route
   func_f 4_route corner slow: setup wns 1.6 ps tns 0.0 ps, hold wns 28.1 ps tns 0.0 ps
   func_f 4_route corner fast: setup wns 139.4 ps tns 0.0 ps, hold wns 8.4 ps tns 0.0 ps
   func_f 4_route: 0 setup and 0 hold endpoints missed; 0 pins over their slew limit (worst slack 1.0 ps), 0 over capacitance
   func_r 4_route corner slow: setup wns 172.4 ps tns 0.0 ps, hold wns 28.1 ps tns 0.0 ps
   shift 4_route corner slow: setup wns 212.1 ps tns 0.0 ps, hold wns 28.1 ps tns 0.0 ps

The two cells that the repair had sized up did not fit at their origins
and went back to their own footprints on SLVT; the setup repair then
swapped one more threshold and closed ``u_apb/snapshot[3]`` from -22.6 ps.
The second round's route cleared the first round's 66 markers again. The
frozen table was written again from this layout (``make frozen-eco``).

Its sign-off, ``signoff run signoff/rpk_top_eco.toml -j 8 --record`` (47
minutes), gave SIGNOFF OPEN with 28 checks passing, so release 1.1 is not
signed off:

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 325 s
   PASS  slack        54 of 54 items passed, 852 s
   OPEN  sdc          28 of 34 items passed, 1629 s       (the six AXI items, each on its tool row)
   PASS  routing      5 of 5 items passed, 1902 s
   PASS  drc          3 of 3 items passed, 2406 s
   OPEN  goals        5 of 6 items passed, 0 s
           fail bench_out_bytes_per_cycle: 63.84 (at least 64) [open: ...]
   SIGNOFF OPEN rpk_top_eco (not signed off): 28 passed; open: sdc, goals; not applicable: antenna, rebuilt, faults, record

Its figures, recorded in runs/signoff.csv: setup +1.6 ps at SS in func_f
(the release's own path), hold +8.3 ps at FF, func_r setup +172.4 ps and
shift +212.1 ps at SS; 629 cells added (at most 651), 392 removed (at most
392), none moved, 1,197 nets rerouted (at most 1,200); IR drop 15.8 mV
(2.25%); 267.9 mW. The six sdc items are those of release 1.0's sign-off,
on the AXI ports that the ECO does not touch; the goal is the
sustained-output figure measured on mixed lines in run eco-2, outside the
ECO's unit. Both stay open on their rows in signoff/pending.

The own checks on this layout, run by the parts of ``make
eco-own-checks``, each PASS: the scan chains (16 chains, 43,841 flops),
flat timing with every partition copy (func_f setup +1.6 ps at SS, hold
+5.2 ps at FF, every port budget met), insertion and skew, and the layout
check (SLVT share, utilization, channels, IR drop: VDD 2.252% of the
top's 2.4% share, 2.498% with the partition's against 3%). ``make
handoff-eco`` wrote the views and loaded each mode and corner alone in
OpenSTA at the sign-off's figures, once its port check read the whole
joined constraints (it had failed on a broken pipe under pipefail, with
grep -q stopping at the first match).

Verdict: kept. Release 1.1's layout on the mended RTL, routed clean and
met in every mode and corner, with the released placement held; not
signed off, on the same two open items as its rows give.
