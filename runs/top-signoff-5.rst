top-signoff-5: release 1.0's top signed off again under the per-item tool rows
==============================================================================

``signoff run signoff/rpk_top.toml -j 5 --out build/signoff_top`` with
signoff 1.6d, without ``--record``, on build 22's release 1.0 top (built
again from an empty build folder at commit 3f45d54, its final report
reading the release's figures; see run eco-2), after the partition's
sign-off on the same build gave SIGNOFF PASS. The pending list holds the
top's port-budget misses as two rows keyed on the failing items,
``rpk_top:sdc:input_delay/*`` and ``rpk_top:sdc:output_delay/*``, in place
of the earlier row on the whole check. The run took 58 minutes.

.. code-block:: text

   PASS  lock, size, design, equiv, structure, crossings, bench, placement,
         coverage, gatesim, rtl, lvs, power, grid, parasitics, electrical,
         slack, corners, ir, macros, routing, exceptions, clocks,
         constrained, mutants, drc, levels, goals, record
   OPEN  sdc          28 of 34 items passed
   SIGNOFF OPEN rpk_top (not signed off): 29 passed; open: sdc; not applicable: frozen, antenna, rebuilt, faults

The six open items are the same as in every sign-off of the top since
top-signoff-3, each now matched by its own row (the row's reason cut):

.. code-block:: text

   fail input_delay/func_f: ch0_bid[0], ch0_bid[1], ch0_bid[2] and 1181 more: [0.11, 0.694] ns against the mean clock arrival at SS (min at most 0, max at least 0.5)
   fail output_delay/func_f: ch0_bready, ch0_rready, ch1_bready and 13 more: [-0.194, 0.39] ns against the mean clock arrival at SS (min at most 0, max at least 0.5)
   fail input_delay/func_r: ch0_bid[0], ch0_bid[1], ch0_bid[2] and 1181 more: [0.11, 0.8608] ns against the mean clock arrival at SS (min at most 0, max at least 0.6668)
   fail output_delay/func_r: ch0_bready, ch0_rready, ch1_bready and 13 more: [-0.194, 0.5568] ns against the mean clock arrival at SS (min at most 0, max at least 0.6668)
   fail input_delay/shift: ch0_bid[0], ch0_bid[1], ch0_bid[2] and 1181 more: [0.11, 4.194] ns against the mean clock arrival at SS (min at most 0, max at least 4)
   fail output_delay/shift: ch0_bready, ch0_rready, ch1_bready and 13 more: [-0.194, 3.89] ns against the mean clock arrival at SS (min at most 0, max at least 4)

The other 28 items of the check (periods, uncertainty, derates and the
other port budgets) pass, so an eased constraint would now show as a
failing item with no row. The record check compared every figure with the
release run's and passed (19 items): setup +1.6 ps, hold +15.8 ps,
264.77 mW, 5,689.6 um2 of cells. The tool rows
were tried again as part of this run and still fail on the same ports
with the same tool version, so they stay open.
