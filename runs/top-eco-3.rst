top-eco-3: the ECO's estimate of the nets that it changes
=========================================================

The sixth attempt at setup at SS in func_f, on the ECO alone. In build 10
(run top-route-8) the window paths read +41.0 ps on the ECO's estimate and
-56.4 ps once the ECO route had routed them; the loss from the ECO's
estimate to the routed figure was 47 to 97 ps in every build so far.

What was read
-------------

Three OpenROAD sessions on build 10, the slow corner alone, each reading
the wire capacitance of the 1,292 nets that the ECO's last repair step
(``5_3_4_eco_shift_slow``) left without wires: on that database with the
ECO's own estimate (its SPEF, then each net without wires estimated as
the ECO's judges do), on the main route's database with its SPEF, and on
the ECO route's database with its SPEF. Nets with at least 0.5 fF of
estimated wire and a routed figure after the ECO: 995.

.. list-table:: Wire capacitance at SS, estimate against routed, build 10
   :header-rows: 1

   * - nets
     - count
     - estimated
     - routed after the ECO
     - routed / estimated
   * - all
     - 995
     - 7,757 fF
     - 9,445 fF
     - 1.22
   * - u_status
     - 533
     - 3,728 fF
     - 5,080 fF
     - 1.36
   * - u_read
     - 38
     - 146 fF
     - 193 fF
     - 1.32
   * - u_release
     - 100
     - 582 fF
     - 676 fF
     - 1.16
   * - the top's own level
     - 247
     - 2,584 fF
     - 2,777 fF
     - 1.07
   * - u_cpl
     - 46
     - 560 fF
     - 566 fF
     - 1.01

Of these nets, 664 were routed before the ECO as well: routed before
against estimated, median 1.31; routed after against routed before,
median 0.97. The route does not make the nets worse; the estimate is what
is low, and lowest where the cells stand densest (u_status, whose upright
nets read 1.37). The estimate from placement and the one from the global
route's guides gave the same figures on these nets. By direction the
ratio did not separate (upright nets 1.09 at the top's level, 1.37 in
u_status), so the region, not the direction, is what counts.

What was run
------------

Builds 12 and 13, each a copy of build 10 up to its main route (the tree
of commit 84b831b), then ``make eco-top``:

- first try, build 12: every ECO session (repair steps and judges) took
  estimated wires at 1.3 times the kit's resistance and capacitance a
  micron (``scale_estimates`` in flow/rpk_top/eco.tcl). The func_f step's
  own estimate then read -67.2 ps after its repair (-3.5 ps in build 10),
  its judge -53.7 ps, on u_cpl paths through the top's long nets from the
  partitions (``u_chan4/cpl_id[7]`` through four BUFx16f wires, 112 to
  148 ps each), which route at 1.07 times their estimate, so the scale
  made them false misses. The window paths stood at +20.7 ps and u_order's
  staging at +7.2 ps on the scaled estimate. The func_r step changed 9
  cells, and the func_f judge after it read -66.7 ps against -53.7: the
  judge stopped the flow as worse than its margin.
- build 12 again: the scale in the func_f step alone, whose setup repair
  works on the binding paths; the other steps and every judge keep the
  kit's figures.
- build 13: as build 12, and a buffer halfway between each input port and
  its loads' centre where the loads reach farther than 100 um
  (``split_port_wires``): 27 ports, the ``ord_*`` inputs on the east edge
  (130.8 to 187.9 um), ``mrst_n`` (103.6 um), ``rate_req`` and
  ``rate_done`` (about 180 um).

Stage figures
-------------

.. list-table::
   :header-rows: 1

   * - func_f, SS setup
     - build 10 (top-route-8)
     - build 12
     - build 13
   * - ECO func_f step, on its own estimate after repair
     - -3.5 ps
     - -67.2 ps (scaled)
     - -67.2 ps (scaled)
   * - judge of the func_f step (kit's figures)
     - -9.3 ps
     - +38.3 ps
     - +37.8 ps
   * - ECO func_f step: cells new, resized or moved
     - 552
     - 835
     - 862
   * - ECO route: nets without wires; markers; time (three runs side by
       side for builds 12 and 13)
     - 1,292; 0; 28.3 min
     - 1,732; 0; 62.7 min
     - 1,786; 0; 61.0 min
   * - after the ECO route: SS setup func_f (endpoints)
     - -56.4 ps (29)
     - -1.9 ps (1), ``u_order/flag_dup_record``; the window paths +18.3 ps
       and more
     - -11.8 ps (5), ``u_release/window[83]``
   * - after the ECO route: func_r, shift SS setup; SS, FF hold
     - +137.4, +203.9 ps; +30.4, +15.8 ps
     - +139.7, +206.6 ps; +30.4, +15.0 ps
     - +140.0, +207.1 ps; +27.6, +0.8 ps
   * - after the ECO route: pins over the slew limit at SS (worst)
     - 22 (399.0 ps)
     - 55 (345.0 ps)
     - 29 (392.0 ps)

Findings
--------

- The ECO's func_f step now sees its binding paths as they route: its own
  scaled estimate read -67.2 ps after the repair, the kit's estimate
  +38.3 ps, and the routed figure came between them, at -1.9 ps. In
  build 10 the same step read -3.5 ps on its own estimate and routed at
  -56.4 ps. The step changes more (835 cells against 552), and the ECO
  route takes longer.
- The buffers halfway along the long input port wires (build 13) cost
  10 ps of setup on the window paths and 14 ps of FF hold, and left the
  weak clones' pins over the limit; they are not kept. The slew pin behind
  a long port wire is back as one pin in build 12 (``input3342/A``,
  320.65 ps).
- Build 12's 55 slew pins are of two kinds. 34 are scan enable pins of
  u_release flops: the scan enable runs as a chain of BUFx24 repeaters
  that the repair inserted (``load_slew`` and ``wire`` cells), each
  driving 59 to 89 loads on a net of 10 by 20 um, and the last of them
  (``wire26128``, 62 loads, 12.5 fF of wire) gives 323 to 345 ps where
  its input has 24 ps; the routed nets' resistance, not their
  capacitance, is what the estimate misses there. 19 are loads of weak
  gates that repair_timing cloned (``clone25927``, an OR4x1 driving 10
  loads over 74 um upright, 337.5 ps), which the repair's own slew pass,
  run before repair_timing, never sees. Build 13 has no scan enable pin
  among its 29, so the scan enable nets' figure varies with the route.
- The main route of build 11, the clean build of this commit, gave the
  same database as build 10 (identical files), so build 12's ECO is the
  one that build 11 runs.

Decision
--------

The scale is kept in the func_f step alone (commit aa39c8d). The port
wire buffers are not kept. Next: a slew pass after repair_timing, so that
its clones meet the limit on the scaled estimate, and a scan enable tree
of smaller fan-out per repeater.

Sign-off: top-signoff-8
-----------------------

``signoff run signoff/rpk_top.toml -j 4`` on build 12 (signoff 1.6d), then
``make -k check-flat-timing check-insertion check-scan`` and
``make check-layout``.

- SIGNOFF OPEN rpk_top: 26 checks pass and none fails (drc in 4103 s at
  four jobs, routing, lvs, clocks, levels and ir among them); open: slack,
  electrical, sdc (the same six AXI items, a limit of the tool) and record.
- slack: func_f SS setup -1.9 ps on 1 of 12,639 endpoints,
  ``u_order/arrival_index[8]`` through ``u_status/wire19872`` (65 loads,
  80.4 fF) and the status table's duplicate search to
  ``u_order/flag_dup_record``, whose clock arrives at 472.3 ps against
  the launcher's 507.2 ps (the launcher is one of the early registers of
  run top-route-8). The ``ord_ready`` output +36.1 ps; func_r +139.7 ps,
  shift +206.6 ps at SS; hold +15.0 ps at FF in every mode, +30.4 ps at
  SS (+28.2 ps in shift).
- electrical: 28 pins over the 320 ps slew limit at SS (worst
  ``u_status/_15119_/A2`` 339.7 ps), 24 at TT and 44 at FF (worst
  ``u_release/word[36]$_SDFF_PN0_/SE`` 327.2 and 345.0 ps).
- cell area 5,595.7 um2, power 264.7 mW (macros 242.3 mW), wire length
  910,900 um.
- ``make check-flat-timing`` fails: func_f SS setup -1.9 ps; AXI input
  hold at FF -1.6 ps (``ch1_rdata[54]``, -0.7 to -1.6 ps over the eight
  channels). The order ports pass (+37.1 ps setup at SS), macro write pins
  hold at FF by +5.3 ps, shift port hold at SS +29.7 ps, AXI port setup
  +207.0 ps at SS.
- ``make check-insertion`` passes: lclk 576.9 ps at SS, skew 75.6 ps;
  mclk 564.9 ps, skew 36.5 ps; 26.1 ps inside a partition; write clocks
  4.9 to 39.0 ps early at SS, 19.9 to 36.9 ps at FF.
- ``make check-scan`` passes: 16 chains, 43,835 flops.
- ``make check-layout`` passes: IR 2.413% VDD and 2.336% VSS over both
  levels; SLVT 16.2% at the top; channels 4.32 to 11.69 um.

The clean build: build 11
-------------------------

``make signoff THREADS=4`` in a clean clone with an empty build folder,
started at commit 463b3b2 and moved to commit aa39c8d, which changes the
ECO script alone, before the first stage that reads it (the extraction of
the main route), so that every stage ran on the inputs of commit aa39c8d.
The partition's views, the top's placement (against build 9), its tree
stage and its main route (against build 10) came out as the same files,
and so did the ECO's four repair steps against build 12's. The command
line's ``THREADS=4`` overrode the routes' own eight threads (now an
override in the flow, commit 9a5847f); the main route still gave build
10's database, routed on eight. The ECO route gave build 12's database
and ``final.odb`` and ``final.def`` are build 12's files; ``final.gds``
differs from build 12's in its 238 date records alone (a record-by-record
comparison of the two streams).

- ``signoff run signoff/rpk_chan.toml``, run by ``make signoff``: SIGNOFF
  PASS, 27 checks passing (run chan-signoff-5); its figures are those of
  build 9's partition sign-off but for the simulation's run time.
- ``make signoff`` was stopped as it started the top's sign-off on four
  jobs, and ``signoff run signoff/rpk_top.toml -j 8`` was run in its place
  on the same build.
- ``signoff run signoff/rpk_top.toml -j 8`` on build 11 (run
  top-signoff-9): SIGNOFF OPEN rpk_top, 26 checks passing, open slack,
  electrical, sdc and record, every figure of its report equal to
  top-signoff-8's but for the simulation's run time; drc in 2141 s.
- The own checks were not run on build 11: its layout files are build
  12's, on which they ran above.

The routed layout of build 12 is in ``top-eco-3_routed.png`` beside this
record. It was the README's picture until release 1.0.
