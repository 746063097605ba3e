Closure of the top, step by step
================================

Each block below lists what changed in the flow between two sign-off runs
of the top, with the cause that a report showed and the run that built
it. The newest comes first. Moved here from the README, unchanged but for
the layout of the text, at the release run.

Changed since top-signoff-8, built in trial build 15 (runs top-eco-4 and
top-signoff-10) and in the release run (release-1.0; commits 204b813
and a50f718):

- the ECO's func_f step splits every net of more than 24 loads with a
  load over 200 ps on the extracted wires into groups of at most 16, each
  behind a buffer of its own: the scan enable nets of u_release and
  u_status/net19871, on the one setup path that missed, had routed as
  chains on M2 with 59 to 89 loads and 330 to 345 ps at their loads;
- the func_f step repairs slew again after repair_timing, whose clones of
  weak gates (an OR4x1 on 10 loads over 74 um) the first pass never saw;
- the partitions' AXI input pins aim at 30 ps of hold at the top, 15 ps
  over the other endpoints, since the top reads them 24.2 ps better than
  flat timing; flat AXI input hold +5.2 ps at FF (-1.6 ps before);
- a second ECO round repairs, on the first round's extracted wires, the
  pins over their slew limit or within 5% of it, and routes the nets that
  it changed: 12 pins after the first round's route, none after the
  second's. Setup at SS +1.6 ps (-1.9 ps before), hold +15.8 ps at FF;
- ``make signoff`` passes SIGNOFF_RUN_FLAGS to both sign-offs, so that the
  release run recorded its figures with --record.

Changed since top-signoff-7, built in top-signoff-8 (build 12, run
top-eco-3, on build 10's main route; the flow of commit aa39c8d):

- the ECO's func_f step estimates the wires of the nets that it changes at
  1.3 times the kit's R and C a micron: on build 10 those nets routed at
  1.22 times their estimate (1.36 in u_status, 1.07 at the top's own
  level), and every ECO so far had lost 47 to 97 ps from its estimate to
  the route. The other steps and the judges keep the kit's figures; with
  every session scaled, the top's long nets came out as false misses and
  a judge stopped the flow. Setup at SS -1.9 ps on one endpoint (-56.4 ps
  before on the same main route);
- tried and not kept (build 13): a buffer halfway along each input port
  wire longer than 100 um (27 ports); it cost 10 ps of setup and 14 ps of
  FF hold;
- the top's synthesis takes the partition's slow view as a prerequisite,
  not as a wildcard read when make starts, so that one clean ``make
  signoff`` synthesizes the top as a build in two steps does (commit
  463b3b2).

Changed since top-signoff-6, built in top-signoff-7 (build 10, run
top-route-8), which came out worse and is not the table's layout:

- the lclk tree clocks the launchers of the top's longest paths early
  (u_release's lookup index and arrival registers, u_order's arrival
  index, two u_status reset copies and the lclk reset synchronizer's last
  stage 50 ps, u_read's lane selects 25 ps), each group on a leaf of its
  own one stage up the tree: they came 38.9 to 47.9 ps early at the tree
  stage, the window paths routed at -60.0 ps against -74.5 ps and
  ord_ready's output path passes; lclk skew 74.8 ps against 100 ps. Kept
  in the flow;
- the ECO put a buffer at the head of each input port wire longer than
  50 um; the wire behind it stayed as long, and its load read 355.8 ps of
  slew. Reverted (commit 4adc367).

Changed since top-signoff-5, each at the cause that a report showed, and
built in top-signoff-6 (commit 0159050, run top-route-7):

- the tree aims the channel macros' clocks 50 ps ahead of the partition
  registers, not 25: the routed chains come 10 to 15 ps later than the
  tree's estimate; the write clocks now sit 4.8 to 38.8 ps early at SS
  (20.2 ps late to 10.2 ps early before);
- the top's hold repairs aim at 18 ps (15 in the ECO), since the
  partition's views read hold 10.3 ps better than flat timing on the macro
  write pins; these pins now hold flat at FF by 6.2 ps (-4.2 before);
- the ECO has a step that repairs shift hold at SS alone with the generated
  clocks' source latency set: through the ICGs that test_mode holds
  enabled, OpenSTA passes no rising edge, so the flow's sessions had timed
  those clocks from their muxes (run top-eco-2); shift hold at SS passes
  (-12.7 ps before);
- the ECO buffers halfway each load over 50 um from its driver that was
  over its slew limit on the extracted wires; one slew pin is left of 11.

Changed since top-signoff-4, each at the cause that a report showed, and
built in top-signoff-5 (commit 1a6db05, run top-route-6):

- each channel macro chain ends in a BUFx12f feed, its drivers are BUFx12f
  (a 25 fF macro clock pin behind a BUFx4 took 98 to 149 ps), and the
  chains and the partition pin buffers' nets are routed with the tree;
  column 2's write clocks, 61.5 to 74.5 ps late, are gone;
- the top's lclk registers aim a whole delay cell before the partitions'
  registers; flat insertion passes (581.4 ps on lclk, 673.5 ps before);
- the ECO route takes the wires of every east-end signal net off and routes
  them again from their guides where the repair changed many nets; it
  routed to no marker, where the route of the changed nets alone stood at
  774 (run top-eco-1). A second round of repair on the extracted wires was
  tried and left out, since its route stood at 2,213 markers;
- the global route and repair stages run on THREADS, not on the main
  route's eight.

Changed since top-signoff-3, each at the cause that a report showed, and
built in top-signoff-4 (commit 6cbd08c):

- the floorplan puts each partition one row clear of its strip, and the
  grid stage cuts every row whose rail lies on a partition's or the order
  macro's edge; the stage stops if a rail still reaches into a block (run
  top-grid-3). The routing and LVS checks now pass;
- each of the 16 lane selects gets a balanced buffer tree at its 256 loads
  (run top-place-4); no lane select path is among the misses;
- the top's clock leaves are BUFx16f; the clocks check now passes;
- the global route cuts the clocks at every leaf buffer, the 256 u_status
  leaves included (commit ca7b768);
- the tree's own nets are routed first, alone, globally and in detail, and
  every other net around their wires (run top-groute-1): routed among the
  signals they were detoured up to 3.4 times their span, and the top's
  lclk registers came at 772.3 ps on average at SS; now at 549.2 ps after
  the global route stage and 573.0 ps on the final layout;
- the partition's shift constraints make each clock pin a clock of its own
  with 70 ps of hold uncertainty between them, for the top's on-chip
  variation on its two unshared trees (run chan-signoff-4); flat shift hold
  inside the partitions passes (-49.5 ps in top-signoff-3);
- the scan outputs' functional budget is 10% of their chain clock's period,
  in place of 0, which the port-budget check failed;
- the ECO's repair estimates the nets that it changes from their placement
  (a route read back from the guides stopped the resizer on RSZ-0074), and
  routed nets over their slew limit lose their wires for the incremental
  route (run top-route-5).

Changed before top-signoff-3, since top-signoff-2:

- placement: the lookup cone's blockage is drawn from the cone's own cells
  after the first global placement, so the cone spreads to 18.9 pins/um2 at
  most with no 4 um bin over 24 (32.0 and 23 before). A detailed route of
  that placement left 14 router markers after five passes, against 1,455
  (runs top-place-3 and top-route-3);
- clock trees: the trunk and H-tree run along the north partitions' edge,
  and only they and the top's own trees are clock nets to the global router,
  on M6 and M7. The partitions' pins came within 0 to 46 ps of their
  estimate at global route, against up to 187 ps in top-route-2 (run
  top-cts-3). In shift the mclk pins are tapped to the lclk pins, since the
  partitions' mclk to lclk crossings hold only within a window of 28.8 ps;
- the grid: the rows along the partitions' band-side edges are left empty,
  since their rails could not be reached, and the macro feed has wider M5
  straps and three M6 pairs over every macro (run top-grid-2);
- the partition's slow and typical views take their inputs at 40 ps and
  carry that limit, so the top buffers every long wire into a partition;
- the ECO judges every mode at SS and FF on each step's extracted wires, and
  every flow session that reads a SPEF stops on a net without parasitics;
- the scan stitcher removes the port buffers that buffer_ports gave the
  scan outputs.
