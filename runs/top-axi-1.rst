top-axi-1: the AXI hold budget counted from the partitions' mean register arrival
=================================================================================

``make check-flat-timing`` on top-signoff-6's layout failed AXI input hold
at FF by up to 0.9 ps (``ch1_rdata[54]`` to
``u_chan1/u_axi_in.g_r_slot[0].data[54]``, 15 ports over the eight
channels), where the top's own sign-off read the same ports at +23.2 ps.
This trial measured the gap and what closing it at the top would cost.

What was read and run
---------------------

- The flat check's figures of top-signoff-6 (func_f, FF): each partition
  copy's mean mclk register latency, which the flat check takes as the
  AXI budgets' reference, is 346.6 to 351.1 ps (u_chan1: 351.1 ps).
- The top's sign-off timing of top-signoff-6 (func_f, FF): hold on
  ``ch1_rdata[54]`` +23.2 ps; 15 AXI input ports under +24.1 ps, 538
  under +30 ps, 1,176 under +40 ps.
- A trial of the tree stage's repair (flow/rpk_top/cts.tcl, 4 threads) on
  the tree of build 10's first placement, with a copy of the top's SDC
  outside the repository whose ``partition_insertion_short`` is 85 ps
  instead of 110 ps (110 less the 24.1 ps gap, rounded), against the same
  stage with the SDC as committed.

Findings
--------

- The top's SDC counts a channel's AXI hold budget from the partition's
  clock pin plus 110 ps, the partition's insertion at FF as its comment
  gives it. On ``ch1_rdata[54]`` the flat check's path starts the port at
  327.2 ps, counted from the copy's mean register latency (351.1 ps in its
  figures, midway between early and late), and the top's at the pin plus
  110 ps, 374.4 ps (run top-route-7); the slack differs by 24.1 ps
  (+23.2 ps at the top, -0.9 ps flat), the capture side making up the
  rest. The capture flops of the failing ports sit behind the partition's
  slot clock gate, later than the copy's mean. The trial lowers the
  reference by the slack gap, 25 ps, which is not derived from the
  partition's own report.
- With 85 ps, the repair found 4,289 endpoints with hold violations
  against 3,113 and inserted 5,165 hold buffers against 3,285; 1,904 of
  the hold cells lie within 6 um of the north and south die edges, in the
  AXI port strips, against 24 at build 9's tree stage. The placement
  stayed legal, and design area grew by 0.6% against 0.4%. The global and
  detailed route of the strips with those cells were not tried.

Decision
--------

Not adopted in build 10. The SDC is an input of the placement stages, so
the change moves the placement, which this build keeps from build 9; the
strips' routing with about 1,900 more cells is untried. The AXI input hold
item stays open in signoff/pending under flat_timing, with this run's
figures. The next step is the SDC's hold reference at the measured
insertion, in a build that starts from placement, judged at the global
route in the strips.
