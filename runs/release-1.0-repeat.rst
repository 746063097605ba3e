release-1.0-repeat: release 1.0 built again, in one run
=======================================================

``make signoff THREADS=4 SIGNOFF_RUN_FLAGS="-j 8"`` in a clean clone of
commit f93b51c with an empty build folder (build 16), run once from start
to end without a restart: both levels from RTL to GDS, ``signoff run`` on
each, whole, then every own check. Started at 15:08 UTC and done at
18:41 UTC on 2026-12-27. The sign-offs ran without ``--record``, so that
their record check compared every figure with those that the release run
recorded in runs/signoff.csv. Commit f93b51c differs from the release
run's commit a50f718 in documents and run records, in the figures that
the release run recorded (runs/signoff.csv, which the record check reads)
and in the wording of the pending row's reason; no file that the flow or
an own check reads changed.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS rpk_chan: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
   SIGNOFF OPEN rpk_top (not signed off): 29 passed; open: sdc; not applicable: frozen, antenna, rebuilt, faults

The record check passes on both levels (19 of 19 items each). The top's
sdc check fails the same six AXI items as in every sign-off since
top-signoff-3 (28 of 34 items passed), the one row in signoff/pending.
Every own check passes: ``make checks``, ``make check-scan``,
``make check-flat-timing``, ``make check-insertion`` and
``make check-layout``.

Against the release run
-----------------------

Compared file by file with the release build (build 14):

- The 61 databases, DEF files, netlists, slack files and partition views
  of both levels are the same files, byte for byte.
- The partition's SPEF and the top's extracted SPEF differ only in their
  ``*DATE`` line.
- Each GDS differs only in its date records: 151 of 3,956,738 records in
  the partition's and 243 of 18,130,808 in the top's (a record-by-record
  comparison of the two streams).
- Each sign-off report holds the same figures, 112 for the partition and
  152 for the top, all equal but ``rtl_simulation_s``, the simulation's
  run time.
- The own checks' summaries read the same figures: flat setup +1.6 ps at
  SS, AXI input hold +5.2 ps at FF, lclk insertion 578.1 ps and mclk
  564.9 ps at SS, 16 chains of 43,835 flops at the top, IR 2.413% and
  2.336% over both levels.

So one uninterrupted ``make signoff`` on the committed files gives the
release's layout and figures, with its two restarts left out.
