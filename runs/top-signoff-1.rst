rpk_top first sign-off
======================

The first whole sign-off run of the top (signoff 1.6d, 8 cores), on the
database of run top-route-1, with the partition's views and its passing
run chan-signoff-1. The extracted timing of the flow's own final stage
agreed with it (func_f SS setup -53.0 ps, FF hold +3.8 ps, shift FF hold
-156.6 ps against the sign-off's -160.2 ps).

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 23 s
   PASS  design       14 of 14 items passed, 28 s
   PASS  structure    7 of 7 items passed, 39 s
   N/A   antenna      the kit has no antenna rules
   PASS  bench        19 of 19 items passed, 61 s
   PASS  coverage     3 of 3 items passed, 90 s
   FAIL  equiv        5 of 6 items passed, 126 s
   PASS  gatesim      22 of 22 items passed, 258 s
   PASS  grid         7 of 7 items passed, 267 s
   FAIL  rtl          4 of 6 items passed, 362 s
   PASS  crossings    16 of 16 items passed, 420 s
   PASS  placement    4 of 4 items passed, 450 s
   FAIL  lvs          6 of 7 items passed, 462 s
   PASS  power        8 of 8 items passed, 519 s
   PASS  macros       11 of 11 items passed, 540 s
   PASS  parasitics   3 of 3 items passed, 558 s
   FAIL  electrical   9 of 19 items passed, 558 s
   FAIL  slack        47 of 54 items passed, 558 s
   PASS  corners      14 of 14 items passed, 558 s
   PASS  mutants      2 of 2 items passed, 725 s
   FAIL  clocks       21 of 24 items passed, 1078 s
   PASS  constrained  26 of 26 items passed, 1078 s
   PASS  exceptions   3 of 3 items passed, 1078 s
   OPEN  sdc          28 of 34 items passed, 1082 s
   FAIL  ir           0 of 2 items passed, 1112 s
   FAIL  routing      3 of 31 items passed, 1298 s
   FAIL  drc          3 of 10 items passed, 1663 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   figures: bench_out_bytes_per_cycle=64 bench_out_bytes_per_cycle_r=64 bench_empty_ready_cycles=0 bench_mixed_lines_per_word=1.12 synth_cells=29194 die_area_um2=96236 core_area_um2=94976 cell_area_um
   SIGNOFF FAIL rpk_top (not signed off): 19 passed; failed: equiv, rtl, routing, ir, drc, lvs, slack, clocks, electrical; open: sdc; not applicable: frozen, antenna, rebuilt, faults, record

What failed, and the cause as far as it was read:

- routing, lvs. The router was stopped after five passes, and its 1,940
  markers lie mostly in u_status at the middle of the east end, where the
  status table (53% of its fence) meets the lane wires from the channel.
  The 74 shorts are among them.
- slack. Setup misses by 53 ps in func_f at SS on the release window. Hold
  in shift misses on the APB's pclk to lclk paths, which only shift times
  synchronously: the pclk tree ends at about 137 ps and the lclk registers
  at about 550 ps, and the hold repair of the global route ran in func_f
  only.
- electrical and clocks. The PLL pins reach the mux legs' synchronizers and
  clock gates with no port buffer or tree, and 93 pins miss the slew limit,
  most on long APB nets.
- ir. The drop reaches 7.7% at u_mem_ch7_1 with feed points on the M7
  straps only, so the grid between M7 and the macros' M4 pins is too thin.
  The run counts each macro at its Liberty's own 5.0 mW with the
  specification's 1.2 mW added, so 242 of the 262.5 mW are macros and
  partitions.
- equiv and rtl. The chains rewire the partitions' scan inputs, which the
  RTL ties low and [[inserted]] can name only as ports, and synthesis
  re-encoded the APB's register-index enum, which the RTL check cannot
  match.
- sdc. The port-budget check reads the AXI delays as written, which count
  from the partitions' registers (see signoff/pending, a limit of the
  tool).

The run was made with --record, so its figures stand in runs/signoff.csv
as the top's first record, to be replaced by a passing run's.

Not judged here: the flat timing and the insertion across the hierarchy,
which the project's own checks measure (make check-flat-timing,
check-insertion).
