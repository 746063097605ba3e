# PESSAC-RPK

PESSAC-RPK is the compressed read-response packer of a CXL memory-expansion
controller, in ASAP7 at a 1.0 GHz link clock. It takes the AXI4 R and B
channels of eight LPDDR5X channel controllers, packs each 64-byte line into
zero to four 16-byte granules, releases the lines in request order and sends
them to the link layer as 64-byte flit words under credits. It is built as
eight copies of one hardened partition (`rpk_chan`) under a top (`rpk_top`)
that holds all 33 `fakeregfile_64x64` macros. The design is described in
[doc/spec.rst](doc/spec.rst) and its ports and registers in
[doc/interface.rst](doc/interface.rst).

![rpk_top, routed](runs/rpk_top_routed.png)

**Status: the partition is signed off, the top is not.** `signoff run
signoff/rpk_chan.toml` gives SIGNOFF PASS (run chan-signoff-4, on the
partition with its shift clocks per pin, at 58.4% utilization). The table's
top figures come from the top's eighth sign-off (run top-signoff-8), on the
flow of commit aa39c8d (build 12, run top-eco-3): SIGNOFF OPEN with 26
checks passing and none failing, drc, routing, LVS, clocks and levels among
them. Setup misses by 1.9 ps on one endpoint in func_f at SS (45.0 ps on 35
in top-signoff-6); the ord_ready output, func_r and shift pass. 28 pins are
over the slew limit at SS and 44 at FF, and the port-budget check stays
open as a limit of the tool on the AXI ports. Flat timing still misses AXI
input hold at FF by 1.6 ps; the order ports, shift port hold, the channel
macros' write-clock window and flat hold on the macro write pins pass.

The gain is in the ECO: its func_f step now estimates the wires of the nets
that it changes at 1.3 times the kit's resistance and capacitance, as those
nets routed on build 10 (1.22 times the estimate, 1.36 in the status
table); on the same main route the ECO now ends at -1.9 ps, against -56.4
ps with the kit's figures (top-signoff-7). A clean build of commit aa39c8d from an empty
build folder (`make signoff`, build 11) gave the same partition views, the
same top placement, tree, main route, ECO databases and final database as
builds 9, 10 and 12, file for file (the GDS differs in its date records
alone). Its partition sign-off passes (run chan-signoff-5), and its top
sign-off, run on eight jobs in place of make's four (run top-signoff-9),
gives top-signoff-8's verdict and figures; the own checks were run on
build 12 alone, whose layout files build 11 repeats. What fails at each level stands in
[signoff/pending](signoff/pending).

**RTL freeze is declared at commit 12f86d5.** One change has been made
since, at commit 1bdbb91, with a failing test as its reason: the orphan
flag left out statuses for lost entries and for free ones while mrst_n is
asserted, as the status table of the specification requires. The bench's
errors run fails on the old RTL and passes on the new. signoff's bench,
coverage and mutants checks were run again on it: both levels pass 12 of
12 runs, coverage is 99.71% of lines and 99.63% of branches at the top,
and mutants are 30 of 30 at both levels (the partition's two survivors now
caught by the reset checks). The top's outline at freeze is 388.368 by
252.180 um (97,939 um2), given in [runs/top-outline.rst](runs/top-outline.rst),
and it is a locked goal.

## Targets and results

| target | specification | rpk_chan | rpk_top | run |
|---|---|---|---|---|
| setup, SS with 5% OCV | 0 ps or better in func_f, func_r, shift | +143.9, +339.9, +946.8 ps | -1.9 ps (1 endpoint, u_order arrival_index through the status table to flag_dup_record), +139.7, +206.6 ps; the ord_ready output +36.1 ps (miss) | chan-signoff-5, top-signoff-8 |
| hold, FF | 0 ps or better in every mode | +6.4 ps in func_f and func_r, +0.3 ps in shift (70 ps between the pins' clocks) | +15.0 ps in every mode; at SS +30.4 ps, +28.2 ps in shift | chan-signoff-4, top-signoff-8 |
| insertion delay | under 590 ps through the mux | partition's own: mclk 166 to 190 ps, lclk 196 to 197 ps | flat: lclk 576.9 ps at a u_status class register, mclk 564.9 ps at a partition register, at SS | chan-signoff-2, `make check-insertion` on top-signoff-8 |
| skew | 80 ps in a partition, 100 ps per domain | 24 ps | flat: lclk 75.6 ps (the early launchers counted in), mclk 36.5 ps at SS; 26.1 ps inside a partition | `make check-insertion` on top-signoff-8 |
| macro write clock | 0 to 50 ps before its partition's registers | | flat: 4.9 to 39.0 ps early at SS, 19.9 to 36.9 ps at FF, against the launching flops | `make check-insertion` on top-signoff-8 |
| flat timing | no negative slack across the hierarchy | | func_f SS setup -1.9 ps; AXI input hold -1.6 ps at FF (miss); order port setup +37.1 ps at SS, macro write pins +5.3 ps at FF, shift port hold +29.7 ps at SS | `make check-flat-timing` on top-signoff-8 |
| SLVT share | at most 25% per level | 12.3% | 16.2% | `make check-slvt` on chan-signoff-4 and top-signoff-8 |
| partition utilization | 58% | 58.4% | | `make check-utilization` on chan-signoff-4 |
| top channels | at most 12 um | | 7.75 um from each partition to its macros, 11.69 um between the macro rows; macro-group gap in a row 28.53 um, reported | `make check-channels` on top-signoff-8 |
| static IR drop | 3% per rail over both levels (0.6% and 2.4%), each macro at its Liberty power plus 1.2 mW | 0.246% VDD, 0.226% VSS | 2.166% VDD, 2.110% VSS; 2.413% and 2.336% over both levels | `make check-layout` on chan-signoff-4 and top-signoff-8 |
| scan shift | every chain shifts | 2 chains, 4,945 flops | 16 chains, 43,835 flops | `make check-scan` on top-signoff-8 |
| release latency | at most 6 lclk cycles | | 5 cycles (6 after a long line on the same channel) | `make check-latency` |
| sustained output | 64 bytes per lclk cycle | | 64.00 in func_f and in func_r | bench `+test=workload`, `+test=workload_r` |
| rate switch | no pulse under half the faster period, no line lost | | shortest 0.500 ns (lclk), 0.625 ns (mclk); no line lost, duplicated or reordered | `make check-rate` |
| DRC, LVS | no class beyond a stock block's | 0 markers, clean | DRC, routing and LVS pass | chan-signoff-4, top-signoff-8 |
| coverage, mutants | 90% lines and branches; 85% and 70% of mutants | pass | lines 99.71%, branches 99.63%; mutants 30 of 30 | chan-signoff-2, top-signoff-3 |

The macros' Liberty is typical only, so every path through a macro carries a
10% derate and is an estimate.

The top has no mclk register of its own, so its AXI budgets count from the
partitions' registers, through each partition's clock pin with the
partition's insertion added. signoff's port-budget check reads those delays
as written and fails them. That item stands as a limit of the tool in
signoff/pending, and CI accepts the early run's failure only where the
pending list names it so. `make check-flat-timing` stands in for it: it
times every port budget from the flat registers, the AXI ones from the
partition copy that each port serves (AXI port setup +208.0 ps at SS and
input hold -0.9 ps at FF on top-signoff-6's layout, +207.0 ps and -1.6 ps
on top-signoff-7's and top-signoff-8's). The check was run again with
signoff 1.6d on top-signoff-3's layout, in top-signoff-4 to top-signoff-8
and once more on
top-signoff-5's layout in a run of its own, with the same AXI items
failing.

## Building

The tools that the project needs are those of the machine image: the
`signoff` command (1.6d), OpenROAD with OpenSTA, OpenROAD-flow-scripts with
its asap7 platform (in `$FLOW_HOME`), Yosys with `read_slang`, Verilator,
Icarus Verilog and KLayout. `make model` also needs rumur (Debian package
`rumur`). Nothing is fetched at build time. `build/` is where every result
goes, and `make` rebuilds it from the committed files.

| target | what it does |
|---|---|
| `make ci` | the test command: what CI runs on every landing (about 7 minutes on a clean checkout) |
| `make model` | the two Murphi protocol models (outside CI, about 4 minutes) |
| `make checks` | the four-state reset, rate-switch and release-latency simulations |
| `make final-chan` | the partition from RTL to GDS and its views |
| `make final-top` | the top from RTL to GDS (about three hours on 4 and 8 threads) |
| `make signoff` | both levels to GDS, `signoff run` on each, whole, then every own check (`make own-checks`) |
| `make handoff` | GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and the SDC of each mode, for both levels, under `build/handoff` |
| `make check-scan`, `check-flat-timing`, `check-insertion`, `check-layout` | the own checks of the layouts |

`make ci` runs signoff's lock, design, bench, coverage and mutants checks,
the partition's synthesis and placement with the floorplan and scan check,
the top's synthesis and `signoff run --early` on both levels. It ends with a
line `N passed, N failed`. An early run ignores the pending list, so CI lets
an early failure pass only where signoff/pending names that check a limit
of the tool, and prints it as a known miss (today rpk_top:sdc).

The own checks are those that signoff does not make. The scan simulation is
zero-delay: it proves the chains' connections, lengths, inversions, clocks
and enables, not shift timing, which signoff's shift mode covers. The SDC
sets no clock-path slew limit, so there is no own clock-pin slew check;
signoff's clocks check holds the clock pins to 60 ps at TT. Each own check
was seen to fail on a doctored input (a cut or swapped scan input, a
delayed clock leaf, a late write clock, a moved partition, a lowered limit,
a doctored IR report).

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `sim/` | simulation model of the macro with its LEF's ports |
| `tb/` | the self-checking top-level testbench |
| `model/` | the reference model and the Murphi protocol models |
| `tests/` | line vectors (`cases/`), the project's own checks |
| `sdc/` | constraints per level and mode |
| `flow/` | synthesis settings and the Tcl stages of each level |
| `mk/` | make rules of the own checks and the hand-off |
| `signoff/` | signoff configurations, locked limits, the top's feed points and the pending list |
| `doc/` | specification, interface, design review, models, integration notes |
| `runs/` | the runs table, run records and layout pictures |

## Work items

Closed: the specification, interface, review table and protocol models; the
whole RTL at full size with its testbench, reference model and line
vectors, frozen; constraints of both levels in all three modes; the
partition from RTL to GDS, signed off at 58.3% utilization; the top's scan
chains, joined to the partitions' chains on the top's 16 ports; the top's
own clock trees; the top to GDS with an ECO stage on the routed database;
the scan shift, flat timing with port budgets, insertion and skew, SLVT,
utilization, channel and shared IR checks; `make signoff` and
`make handoff`; the integration notes, the interface reference and the
derivation of the main sizes in the specification.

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
  not as a wildcard read when make starts, so that one clean `make
  signoff` synthesizes the top as a build in two steps does (commit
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

Open, each in signoff/pending with its figure (run top-signoff-8):
- setup in func_f at SS: -1.9 ps on one endpoint, from u_order's
  arrival_index[8] through the status table's duplicate search to
  u_order's flag_dup_record, whose clock comes 34.9 ps before its
  launcher's (the launcher is one of the early lclk registers of run
  top-route-8). Six attempts: -89.0, -57.1, -36.8, -45.0, -56.4 and
  -1.9 ps (top-signoff-3 to top-signoff-8). Next: the capture off the
  early launchers' lead, or a last ECO round on the routed database;
- pins over the slew limit: 28 at SS, 24 at TT and 44 at FF. At SS the
  worst (339.7 ps) sit on nets of weak gates that repair_timing cloned
  (an OR4x1 onto 10 loads over 74 um), which the repair's slew pass, run
  before it, does not see; at FF 34 are scan enable pins of u_release
  behind a chain of BUFx24 repeaters with 59 to 89 loads each (345.0 ps);
  one sits behind a long input port wire (320.7 ps). Next: a slew pass
  after repair_timing and a scan enable tree of smaller fan-out;
- flat AXI input hold at FF (-1.6 ps in top-signoff-7 and top-signoff-8,
  -0.9 ps in top-signoff-6 on 15 ports): the flat check counts the port from the
  partition copy's mean register arrival, the top's SDC from the
  partition's pin plus 110 ps, and the top reads those ports 24.1 ps
  better. Counted 25 ps earlier in a trial, the tree stage's repair put in
  1,880 more hold buffers, most of them in the AXI port strips (run
  top-axi-1); that SDC change moves the placement and is untried beyond
  the tree stage. Flat order port setup now passes (+37.1 ps at SS; -9.5
  ps in top-signoff-7);
- the top's port-budget check on the AXI ports, a limit of the tool, for
  which the flat timing check stands in; the top's record, until a whole
  run passes.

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
