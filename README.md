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
signoff/rpk_chan.toml` gives SIGNOFF PASS (run chan-signoff-2, at 58.3%
utilization). The top's last whole sign-off (run top-signoff-2, commit
fd64794) failed with 18 checks passing. The top has since been rebuilt on
commit 4286538 with the fixes below, each made at the cause that a report
showed. That build has been routed and repaired by the ECO's func_f step, to
+21.9 ps of setup at SS and +6.4 ps of hold at FF in every mode on its
extracted wires (runs top-cts-3 and top-route-3). Its ECO route, final
stage and sign-off had not finished when these figures were written, so
the top's figures in the table still come from top-signoff-2 unless a row
names a later run. What fails at each level, with its figure, stands in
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
| setup, SS with 5% OCV | 0 ps or better in func_f, func_r, shift | +145.8, +341.8, +946.8 ps | -13.3 ps (2 endpoints), +89.1, +288.8 ps | chan-signoff-2, top-signoff-2 |
| hold, FF | 0 ps or better in every mode | +6.1 ps | +4.2 ps in every mode; scan_out[15] output hold +3.6 ps in shift | chan-signoff-2, top-signoff-2 |
| insertion delay | under 590 ps through the mux | partition's own: mclk 166 to 190 ps, lclk 196 to 197 ps | flat: lclk 643.9 ps, mclk 658.7 ps at SS (miss) | chan-signoff-2, `make check-insertion` on top-signoff-2 |
| skew | 80 ps in a partition, 100 ps per domain | 24 ps | flat: lclk 107.5 ps, mclk 122.1 ps at SS (miss); 24.0 ps inside a partition | `make check-insertion` on top-signoff-2 |
| macro write clock | 0 to 50 ps before its partition's registers | | flat: 17.7 to 32.6 ps early at FF; at SS from 32.6 ps early to 18.7 ps late (miss) | `make check-insertion` on top-signoff-2 |
| flat timing | no negative slack across the hierarchy | | func_f SS setup -153.0 ps (top to partition, a long wire that the partition's view hides), FF hold -0.6 ps on one macro write pin, shift hold -51.6 ps, AXI input hold at FF -9.8 ps with the port budgets (miss) | `make check-flat-timing` on top-signoff-2 |
| SLVT share | at most 25% per level | 12.4% | 16.0% | `make check-slvt` on chan-signoff-2 and top-signoff-2 |
| partition utilization | 58% | 58.3% | | `make check-utilization` on chan-signoff-2 |
| top channels | at most 12 um | | 4.32 to 11.69 um; macro-group gap in a row 28.53 um, reported | `make check-channels` on top-signoff-2 |
| static IR drop | 3% per rail over both levels (0.6% and 2.4%), each macro at its Liberty power plus 1.2 mW | 0.25% | 2.75% on VDD at u_mem_ch6_2, 7.36% on VSS at one cell (miss); a solve of the new grid on those cells 2.14% and 2.09% | chan-signoff-2, top-signoff-2, top-grid-2 |
| scan shift | every chain shifts | 2 chains, 4,945 flops | 16 chains, but chains 8 to 14 lack the top's lclk flops: 39,608 of 43,838 flops (miss, second scan_out drivers) | `make check-scan` on top-signoff-2 |
| release latency | at most 6 lclk cycles | | 5 cycles (6 after a long line on the same channel) | `make check-latency` |
| sustained output | 64 bytes per lclk cycle | | 64.00 in func_f and in func_r | bench `+test=workload`, `+test=workload_r` |
| rate switch | no pulse under half the faster period, no line lost | | shortest 0.500 ns (lclk), 0.625 ns (mclk); no line lost, duplicated or reordered | `make check-rate` |
| DRC, LVS | no class beyond a stock block's | 0 markers, clean | 86 DRC markers, 71 LVS shorts, 969 router markers, all in the status table's lookup logic; 14 router markers after the main route of the new placement | chan-signoff-2, top-signoff-2, top-route-3 |
| coverage, mutants | 90% lines and branches; 85% and 70% of mutants | pass | lines 99.7%, branches 99.6%; mutants pass | chan-signoff-2, top-signoff-2 |

The macros' Liberty is typical only, so every path through a macro carries a
10% derate and is an estimate.

The top has no mclk register of its own, so its AXI budgets count from the
partitions' registers, through each partition's clock pin with the
partition's insertion added. signoff's port-budget check reads those delays
as written and fails them. That item stands as a limit of the tool in
signoff/pending, and CI accepts the early run's failure only where the
pending list names it so. No own check stands in for it yet, since the flat
timing run cannot take a partition pin as its reference (see Open work).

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
| `make final-top` | the top from RTL to GDS (about two hours on 4 and 8 threads) |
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

Changed since top-signoff-2, each at the cause that a report showed:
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

Open, each in signoff/pending with its figure: the top's whole sign-off on
the new build, and with it its routing, DRC, LVS, structure, slack and IR
rows; flat insertion, since the top's own register tree came 30 ps later
than its estimate and its latest register at 631.5 ps after global route;
flat timing, whose AXI input hold at FF misses by up to 9.8 ps on
top-signoff-2's layout once the budgets count from the partitions'
registers; the top's port-budget check, a limit of the tool.
