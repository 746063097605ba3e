rpk_chan sign-off
=================

The whole sign-off of the routed partition, on the database of run
chan-route-2, passes every check (signoff 1.6d, 4 cores). The figures in
runs/signoff.csv come from this run and the record check compares later runs
with them.

.. code-block:: text

   signoff 1.6d: rpk_chan (block, asap7); logs in /var/cache/pessac-rpk/build/signoff_chan
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   N/A   macros       the layout holds no macro
   PASS  size         2 of 2 items passed, 26 s
   PASS  structure    6 of 6 items passed, 27 s
   PASS  design       14 of 14 items passed, 42 s
   PASS  crossings    11 of 11 items passed, 63 s
   PASS  lvs          7 of 7 items passed, 77 s
   PASS  placement    4 of 4 items passed, 90 s
   PASS  grid         7 of 7 items passed, 97 s
   PASS  equiv        5 of 5 items passed, 98 s
   PASS  parasitics   3 of 3 items passed, 221 s
   PASS  electrical   19 of 19 items passed, 222 s
   PASS  slack        45 of 45 items passed, 222 s
   PASS  corners      14 of 14 items passed, 222 s
   PASS  routing      5 of 5 items passed, 322 s
   PASS  power        4 of 4 items passed, 428 s
   PASS  bench        15 of 15 items passed, 442 s
   PASS  coverage     3 of 3 items passed, 446 s
   PASS  clocks       21 of 21 items passed, 525 s
   PASS  constrained  26 of 26 items passed, 526 s
   PASS  exceptions   3 of 3 items passed, 526 s
   PASS  sdc          30 of 30 items passed, 526 s
   PASS  ir           2 of 2 items passed, 564 s
   PASS  rtl          5 of 5 items passed, 615 s
   PASS  gatesim      22 of 22 items passed, 723 s
   PASS  drc          3 of 3 items passed, 774 s
   PASS  mutants      2 of 2 items passed, 806 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   figures: bench_out_bytes_per_cycle=64 bench_out_bytes_per_cycle_r=64 bench_empty_ready_cycles=0 bench_mixed_lines_per_word=1.12 synth_cells=19251 die_area_um2=6543.5 core_area_um2=6232.8 cell_area_um2=3649.8 wire_length_um=1.3288e+05 power_mw=4.7123 period_ns=1 setup_slack_ns=0.14499 hold_slack_ns=0.006108 timed_endpoints=36919 exceptions=10 excepted_endpoints=172 max_delays_ns=1
   SIGNOFF PASS rpk_chan: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
