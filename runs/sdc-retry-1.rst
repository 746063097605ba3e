sdc-retry-1: the port-budget check on the release layout
========================================================

``signoff run signoff/rpk_top.toml --only sdc`` with signoff 1.6d, on the
release build's top (build 14, the final database of run release-1.0), at
commit 08c511e, in a folder of its own. Only the sdc check ran. Its
output, with the pending row's reason cut from each failing line:

.. code-block:: text

   signoff 1.6d: rpk_top (block, asap7); logs in /var/cache/pessac-rpk/so_sdc_retry
   fail input_delay/func_f: ch0_bid[0], ch0_bid[1], ch0_bid[2] and 1181 more: [0.11, 0.694] ns against the mean clock arrival at SS (min at most 0, max at least 0.5)
   fail output_delay/func_f: ch0_bready, ch0_rready, ch1_bready and 13 more: [-0.194, 0.39] ns against the mean clock arrival at SS (min at most 0, max at least 0.5)
   fail input_delay/func_r: ch0_bid[0], ch0_bid[1], ch0_bid[2] and 1181 more: [0.11, 0.8608] ns against the mean clock arrival at SS (min at most 0, max at least 0.6668)
   fail output_delay/func_r: ch0_bready, ch0_rready, ch1_bready and 13 more: [-0.194, 0.5568] ns against the mean clock arrival at SS (min at most 0, max at least 0.6668)
   fail input_delay/shift: ch0_bid[0], ch0_bid[1], ch0_bid[2] and 1181 more: [0.11, 4.194] ns against the mean clock arrival at SS (min at most 0, max at least 4)
   fail output_delay/shift: ch0_bready, ch0_rready, ch1_bready and 13 more: [-0.194, 3.89] ns against the mean clock arrival at SS (min at most 0, max at least 4)
   SIGNOFF PARTIAL rpk_top (not signed off): 0 passed; open: sdc; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, constrained, exceptions, rebuilt, levels, goals, faults, record

The same six items fail as in every sign-off of the top since
top-signoff-3, so the pending row ``rpk_top:sdc`` stays a tool row, with
``make check-flat-timing`` standing in for it.
