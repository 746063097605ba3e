release-1.0: the release run
============================

``make signoff`` from an empty build folder (build 14, a clean clone), on
commit a50f718's files: both levels from RTL to GDS, ``signoff run`` on
each, whole, with ``--record``, then every own check. Started at 09:33
UTC and done at 14:31 UTC on 2026-12-27.

How it ran
----------

- Started at commit ccaa7f6 (``make signoff``, THREADS 4).
- Restarted at commit 204b813 (the ECO of run top-eco-4) as the top's
  main route ended. The extraction of ``5_route`` had just begun; it was
  cut off, its partial SPEF removed, and it ran again. No stage before
  it had read a file that commit 204b813 changed.
- Restarted at commit a50f718 as make began the partition's sign-off, with
  ``make signoff THREADS=8 SIGNOFF_RUN_FLAGS=--record``: the sign-offs ran
  on eight jobs, not four, and recorded their figures to runs/signoff.csv.
  The partition's sign-off, cut off at its start, ran again whole.

Every stage is stamped with the content of its inputs, so the restarts
ran no finished stage again. The partition's database and views, the
top's placement, tree and main route are the same files as those of
build 11 (the clean build of commit aa39c8d), and every ECO database and
the top's final database are the same files as those of trial build 15
(run top-eco-4). The top's sign-off figures are those of build 15's
sign-off (top-signoff-10), all 152 of them.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS rpk_chan: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF OPEN rpk_top (not signed off): 28 passed; open: sdc; not applicable: frozen, antenna, rebuilt, faults, record

The record check of both levels had nothing to compare: the run wrote its
figures to runs/signoff.csv (committed with this record). rpk_top's sdc
check fails the same six items as in every sign-off since top-signoff-3,
on the AXI ports' budgets, and stays open in signoff/pending as a limit
of the tool, with ``make check-flat-timing`` standing in for it.

Figures
-------

.. list-table:: rpk_chan, sign-off
   :header-rows: 1

   * - figure
     - value
   * - setup at SS, func_f / func_r / shift
     - +143.9 / +339.9 / +826.6 ps
   * - hold at FF, func_f / func_r / shift
     - +6.4 / +6.4 / +0.3 ps
   * - cell area, utilization
     - 3,699.5 um2, 58.4%
   * - power at the workload
     - 4.69 mW
   * - static IR drop
     - 0.246% VDD, 0.226% VSS
   * - coverage, mutants
     - lines and branches 100%, mutants 100%

.. list-table:: rpk_top, sign-off
   :header-rows: 1

   * - figure
     - value
   * - setup at SS, func_f / func_r / shift
     - +1.6 ps (u_release ``g_arriving[0].chan[0]`` to ``window[57]``) /
       +204.5 / +212.1 ps; ord_ready output +30.6 ps
   * - hold at FF, every mode
     - +15.8 ps (``u_chan5/mem_wdata[106]`` to
       ``u_mem_ch5_1/u_macro/wdata_in[42]``); at SS +39.9 ps, +28.3 ps in
       shift
   * - slew
     - 0 pins over 320 ps; worst ``u_read/_4657_/A`` 319.0 ps at SS,
       ``u_release/_5699_/B`` 298.2 ps at FF
   * - cells, wire
     - 5,689.6 um2 of cells on a 97,939 um2 die; 914,495 um of wire; 0 DRC
       markers, 0 router markers
   * - power at the workload
     - 264.8 mW, 242.3 mW of it in the macros and partitions
   * - coverage, mutants
     - lines 99.71%, branches 99.63%, mutants 100%

.. list-table:: Own checks, on the release build
   :header-rows: 1

   * - check
     - figures
     - verdict
   * - ``make checks``
     - four-state reset runs; rate switch: shortest 0.500 ns (lclk), 0.625
       ns (mclk), no line lost in 8 seeds; release latency at most 6 cycles
     - pass
   * - ``make check-scan``
     - rpk_chan 2 chains, 4,945 flops; rpk_top 16 chains, 43,835 flops
     - pass
   * - ``make check-flat-timing``
     - setup +1.6 ps at SS; port setup +23.9 ps (order), +207.0 ps (AXI) at
       SS; AXI input hold +5.2 ps at FF; macro write pins' hold +5.3 ps at
       FF; shift port hold +28.6 ps at SS
     - pass
   * - ``make check-insertion``
     - lclk 578.1 ps, mclk 564.9 ps at SS; skew lclk 76.3 ps, mclk 36.6 ps,
       26.1 ps in a partition; write clocks 4.9 to 39.0 ps early at SS,
       19.9 to 36.9 ps at FF
     - pass
   * - ``make check-layout``
     - SLVT 12.3% (rpk_chan), 15.8% (rpk_top); utilization 58.4%; channels
       4.32, 7.72 to 7.75 and 11.69 um; IR 2.413% VDD, 2.336% VSS over both
       levels
     - pass

The flat checks (``check-flat-timing``, ``check-insertion``) ran during
the top's sign-off, in a make of their own in the same build, as soon as
the sign-off had written the netlist and SPEF that they read; make's own
run of them then found them done and printed their summaries.

Noticed
-------

- The partition's shift setup reads +826.6 ps here and in chan-signoff-4,
  and +946.8 ps was quoted for chan-signoff-5 and build 9's sign-off, on
  the same layout files. Read afterwards, the sign-off's report of the
  release build holds both: the shift setup figure (+826.6 ps) is the
  worse of two items, output setup to the ``rate_held`` port, and the
  item of the paths that end at registers reads +946.8 ps (``mrst_n`` to
  the lclk reset synchronizer). The +946.8 ps was that second item. The
  reports of builds 11, 12 and 15, which remain, read the same two
  figures; build 9's no longer exists.
- The least slew margin is 1.0 ps (``u_read/_4657_/A``, 319.0 ps), a pin
  that the ECO's second round had within its 5% margin but left as it
  was, since the repair works on its estimate of the net.
