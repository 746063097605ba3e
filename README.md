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

**Release 1.0 (run release-1.0, commit a50f718).** One `make signoff` on
an empty build folder built both levels from RTL to GDS and signed each
off whole:

- `rpk_chan`: **SIGNOFF PASS** (every check passes; its figures were
  recorded, so the record check had nothing to compare).
- `rpk_top`: **SIGNOFF OPEN, so the top is not signed off.** Every check
  passes except the port-budget check (sdc), which stays open as a limit
  of the tool on the AXI ports (signoff/pending, rows
  `rpk_top:sdc:input_delay/*` and `rpk_top:sdc:output_delay/*`):
  the check expects the AXI budgets to count from the top's own mclk
  registers, and the top has none, since its AXI budgets count from the
  partitions' registers. `make check-flat-timing` stands in for it and
  passes (AXI port setup +207.0 ps at SS, AXI input hold +5.2 ps at FF).

Setup passes in func_f at SS by 1.6 ps. That is the least margin in the
design, on u_release's arrival registers to the release window. Hold
passes by 15.8 ps at FF, no pin is over the slew limit, and DRC, LVS and
routing pass. Every own check passes on the release build: scan shift,
flat timing, insertion and skew, SLVT, utilization, channels, shared IR
drop, and the reset, rate-switch and latency simulations. Every figure in
the table below comes from the release run. The picture was drawn from
trial build 15's final database, which is the same file as the
release's.

The release run started at commit ccaa7f6 from an empty build folder
(build 14). Make was restarted twice between stages, at commits 204b813
(as the ECO began) and a50f718 (as the sign-offs began, with THREADS=8
and SIGNOFF_RUN_FLAGS=--record); the stages are stamped by the content of
their inputs, so no finished stage ran again. The record is in
[runs/release-1.0.rst](runs/release-1.0.rst).

The release was built again in one run, without a restart, from an empty
build folder on commit f93b51c, which changes no file that the flow
reads (run release-1.0-repeat, build 16). Every database, netlist and
view came out the same file as the release's, each GDS differing only in
its date records. The sign-offs' record check, which compares every
figure with those that the release run recorded, passes on both levels:
`rpk_chan` SIGNOFF PASS (27 checks), `rpk_top` SIGNOFF OPEN with sdc
alone open (29 checks passing). Every own check passes again. The record
is in [runs/release-1.0-repeat.rst](runs/release-1.0-repeat.rst).

**Release 1.1 (the error interrupt; run eco-7, commit 48b7139).** It
adds the register `INT_ENABLE` and the output `irq`, as an ECO on release
1.0's final top database under the rules that the specification gives
(section Release 1.1: error interrupt): the released RTL, bench, flow and
constraints stay as they are, the RTL and bench changes are patches in
`eco/`, and the ECO has its own sign-off configuration,
`signoff/rpk_top_eco.toml`. Release 1.1 also mends the two APB faults of
release 1.0 given below, in the same unit and the same patch. Its function
checks pass on the patched RTL and bench (bench 20 of 20 runs, lines
99.71%, branches 99.64%, mutants 30 of 30, run eco-2; CI runs them), and so
does the snapshot monitor of `make check-apb-snapshot`, which fails on the
unmended unit (`make eco-check-apb-fault`). Its layout is release 1.0's
final top with the ECO routed in: 629 cells added, 392 removed, no
released cell moved, 1,197 nets rerouted, no marker. Every mode meets
setup and hold at SS and FF: func_f setup +1.6 ps at SS (the release's
own path), hold +8.3 ps at FF, func_r +172.4 ps and shift +212.1 ps at
SS. Its sign-off (`signoff/rpk_top_eco.toml`, run
[eco-7](runs/eco-7.rst)) is **SIGNOFF OPEN, so release 1.1 is not signed
off**: 28 checks pass, sdc is open on the same six AXI items as release
1.0's (tool rows `rpk_top_eco:sdc:input_delay/*` and `output_delay/*`),
and the goals check is open on the sustained-output goal, 63.84 bytes per
lclk cycle on mixed lines against 64 (signoff/pending). Its own checks
pass on its layout (scan, flat timing, insertion and skew, layout), and
`make handoff-eco` wrote its views. Release 1.0 has the two APB faults
given below, which release 1.1 mends.

**RTL freeze is declared at commit 12f86d5.** One change has been made
since, at commit 1bdbb91, with a failing test as its reason (the orphan
flag, as the status table of the specification requires); both levels'
bench, coverage and mutants checks were run again on it. The top's
outline at freeze is 388.368 by 252.180 um (97,939 um2), given in
[runs/top-outline.rst](runs/top-outline.rst), and it is a locked goal.

## Targets and results

Every figure comes from run release-1.0: signoff's report, or the own
check named in the last column, run in the release build. Run
release-1.0-repeat read every one of them again, the same.

| target | specification | rpk_chan | rpk_top | run |
|---|---|---|---|---|
| setup, SS with 5% OCV | 0 ps or better in func_f, func_r, shift | +143.9, +339.9, +826.6 ps | +1.6 ps (u_release g_arriving to window[57]), +204.5, +212.1 ps; the ord_ready output +30.6 ps | release-1.0 |
| hold, FF | 0 ps or better in every mode | +6.4 ps in func_f and func_r, +0.3 ps in shift (70 ps between the pins' clocks) | +15.8 ps in every mode; at SS +39.9 ps, +28.3 ps in shift | release-1.0 |
| slew, capacitance | 320 ps, the kit's capacitance limits | 0 pins over | 0 pins over; worst 319.0 ps at SS (u_read/_4657_/A), 298.2 ps at FF | release-1.0 |
| insertion delay | under 590 ps through the mux | mean arrival at SS: mclk 170.1 ps, lclk 183.5 ps (signoff) | flat: lclk 578.1 ps at a u_status class register, mclk 564.9 ps at a partition register, at SS | release-1.0, `make check-insertion` |
| skew | 80 ps in a partition, 100 ps per domain | 22.2 ps (signoff) | flat: lclk 76.3 ps (the early launchers counted in), mclk 36.6 ps at SS; 26.1 ps inside a partition | release-1.0, `make check-insertion` |
| macro write clock | 0 to 50 ps before its partition's registers | | flat: 4.9 to 39.0 ps early at SS, 19.9 to 36.9 ps at FF, against the launching flops | `make check-insertion` |
| flat timing | no negative slack across the hierarchy | | setup +1.6 ps at SS; port setup +23.9 ps (order) and +207.0 ps (AXI) at SS; AXI input hold +5.2 ps at FF; the macro write pins' hold +5.3 ps at FF; shift port hold +28.6 ps at SS | `make check-flat-timing` |
| SLVT share | at most 25% per level | 12.3% | 15.8% | `make check-layout` |
| partition utilization | 58% | 58.4% | | `make check-layout` |
| top channels | at most 12 um | | 4.32 um between partitions, 7.72 to 7.75 um from each partition to its macros, 11.69 um between the macro rows; macro-group gap in a row 28.53 um, reported | `make check-layout` |
| static IR drop | 3% per rail over both levels (0.6% and 2.4%), each macro at its Liberty power plus 1.2 mW | 0.246% VDD, 0.226% VSS | 2.167% VDD, 2.110% VSS; 2.413% and 2.336% over both levels | `make check-layout` |
| scan shift | every chain shifts | 2 chains, 4,945 flops | 16 chains, 43,835 flops | `make check-scan` |
| release latency | at most 6 lclk cycles | | 5 cycles (6 after a long line on the same channel) | `make checks` |
| sustained output | 64 bytes per lclk cycle | 64.00 | 64.00 in func_f and in func_r, measured on incompressible lines only, each of which fills a word alone | release-1.0 (bench `+test=workload`, `+test=workload_r`) |
| rate switch | no pulse under half the faster period, no line lost | | shortest 0.500 ns (lclk), 0.625 ns (mclk); no line lost, duplicated or reordered | `make checks` |
| DRC, LVS | no class beyond a stock block's | pass | 0 markers, LVS and routing pass | release-1.0 |
| coverage, mutants | 90% lines and branches; 85% and 70% of mutants | lines and branches 100%; mutants 100% | lines 99.71%, branches 99.63%; mutants 100% | release-1.0 |
| area, power | reported | 3,699.5 um2 of cells; 4.69 mW | 5,689.6 um2 of cells on a 97,939 um2 die; 264.8 mW at the workload, 242.3 mW of it in the 33 macros and 8 partitions | release-1.0 |

The macros' Liberty is typical only, so every path through a macro carries
a 10% derate and is an estimate, and so are the power and IR figures.

The top has no mclk register of its own, so its AXI budgets count from
the partitions' registers, through each partition's clock pin with the
partition's insertion added. signoff's port-budget check reads those
delays as written and fails them, on the 1,184 AXI inputs and the 16 AXI
outputs in each mode. signoff/pending holds them as a limit of the tool,
in two rows per top keyed on those items (`input_delay/*` and
`output_delay/*`), so any other failing item of the check fails the
sign-off; CI accepts the early run's failures only item by item and port
by port, and `make check-flat-timing` stands in for them. The same six
items failed in every sign-off of the top since top-signoff-3, the release
run's and its repeat's among them, and once alone on the release layout
(run sdc-retry-1).

Release 1.0 has two faults in its APB unit, mended by release 1.1
(specification, Release 1.1: error interrupt). A read that needs lclk
across an `lrst_n` can have its snapshot loaded again less than one lclk
cycle before pclk takes it, so the read can return a mix of two values,
and a write of `ERROR` can apply both before and after the reset. With
`test_mode` high and a `prst_n` shorter than 40 ns, a transfer taken again
after the reset can be answered by the acknowledge of the request that the
reset ended.

## Building

The tools that the project needs are those of the machine image: the
`signoff` command (1.6d), OpenROAD with OpenSTA, OpenROAD-flow-scripts with
its asap7 platform (in `$FLOW_HOME`), Yosys with `read_slang`, Verilator,
Icarus Verilog and KLayout. `make model` also needs rumur (Debian package
`rumur`), and `make check-docs` the docutils module of Python (Debian
package `python3-docutils`, which CI installs where it is missing). Nothing is fetched at build time. `build/` is where every result
goes, and `make` rebuilds it from the committed files.

| target | what it does |
|---|---|
| `make ci` | the test command: what CI runs on every landing (about 10 minutes on a clean checkout) |
| `make model` | the two Murphi protocol models (outside CI, about 4 minutes) |
| `make checks` | the four-state reset, rate-switch and release-latency simulations |
| `make final-chan` | the partition from RTL to GDS and its views |
| `make final-top` | the top from RTL to GDS (about three hours on 4 and 8 threads) |
| `make signoff` | both levels to GDS, `signoff run` on each, whole, then release 1.1's ECO on the released top and its own `signoff run`, then every own check on both tops (`make own-checks`, `eco-checks`, `eco-own-checks`); `SIGNOFF_RUN_FLAGS=--record` records the sign-offs' figures in runs/signoff.csv (release 1.0 alone took 3 h 33 min on a clean checkout with THREADS=4 and the sign-offs on eight jobs, run release-1.0-repeat; with the ECO it has not yet run whole) |
| `make eco-src` | release 1.1's RTL and bench: rtl/ and tb/ copied to build/rpk_top_eco/src and patched with eco/ |
| `make final-eco`, `views-eco` | release 1.1's ECO on release 1.0's final top database, to GDS, LEF and Liberty, under build/rpk_top_eco |
| `make eco-judge`, `eco-paths`, `frozen-eco` | the ECO's routed database judged in each mode against the release's, the release's thinnest margins on both databases, and the frozen table compared with signoff/rpk_top_eco.frozen.toml |
| `make eco-checks`, `eco-own-checks` | the simulation checks on the patched RTL, and the layout checks on the ECO's layout |
| `make handoff-eco` | release 1.1's top views, checked against its sign-off run, under `build/handoff/rpk_top_eco` |
| `make handoff` | GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and the SDC of each mode, for both levels, under `build/handoff` |
| `make check-scan`, `check-flat-timing`, `check-insertion`, `check-layout` | the own checks of the layouts |
| `make check-docs` | every document and run record parses as reStructuredText without a warning, and every row of the runs tables has its header's fields; the bad cases under tests/cases/docs must fail it |
| `make check-tool-misses` | CI's reading of an early run's failures against the `tool:` rows, on a report that it must accept and on five under tests/cases/ci that it must refuse (an eased period, an extra or a foreign port, an unread item, a row on the whole check) |

`make ci` runs signoff's lock, design, bench, coverage and mutants checks
on release 1.0 and on release 1.1's patched RTL and bench,
the documents' check, the partition's synthesis and placement with the floorplan and scan check,
the top's synthesis and `signoff run --early` on both levels. It ends with a
line `N passed, N failed`. An early run ignores the pending list, so CI lets
an early failure pass only where every failing item has a `tool:` row of
its own in signoff/pending and names only the ports that the row covers,
all of them (scripts/tool_misses.py, checked on altered reports by `make
check-tool-misses`). It prints each such item as a known miss (today the
input and output delays of the AXI ports, rows `rpk_top:sdc:input_delay/*`
and `rpk_top:sdc:output_delay/*`).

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

Closed: the specification, interface, review table and protocol models;
the whole RTL at full size with its testbench, reference model and line
vectors, frozen; constraints of both levels in all three modes; the
partition, signed off; the top to GDS with its scan chains, clock trees
and a two-round ECO on the routed database, every check of signoff but
the port-budget check passing; the own checks (scan shift, flat timing
with port budgets, insertion and skew, SLVT, utilization, channels,
shared IR); `make signoff` and `make handoff` (both run on the release
build); the integration notes on the release figures and the interface
reference; release 1.0; the specification's derivation of its main sizes
and margins (partition outline, die outline, the insertion split between
top and partition, port budgets, IR split) on the release run's figures.

Open: the top's port-budget check on the AXI ports, a limit of the tool
(signoff/pending), for which `make check-flat-timing` stands in. The
narrowest margins of the release are setup at SS (+1.6 ps) and one slew
pin at 319.0 ps of 320. On lclk the top's share of the insertion comes up
to 9.8 ps over its budget, paid from the 30 ps margin above the
partitions' registers (specification, Clock insertion budget).

Release 1.1's layout, run by run: the detailed route of the ECO's
changed nets stops at 55 to 80 markers within one router session (runs
[eco-2](runs/eco-2.rst) to [eco-4](runs/eco-4.rst), the last with the
router's whole schedule of 64 iterations), and a second session, the
second round's route, clears them (run [eco-5](runs/eco-5.rst)), so the
route stage writes its database with its markers and the second round
routes again whenever the first left any. Keeping the changed nets out of
the strip between the partitions and the core's north edge (run eco-3)
made the 32 snapshot to `apb_prdata` nets three times their length and
missed their 1,000 ps by 471 ps, so only new cells are kept out of it
(run [eco-6](runs/eco-6.rst)). The second round's repair holds every
cell of the first round's database at its origin, since a released cell
that it sized up was moved (run eco-6, frozen check failed); run
[eco-7](runs/eco-7.rst) is the result. Run [eco-1](runs/eco-1.rst)'s
layout was made without the APB mend and is superseded. The change's
targets in `signoff/rpk_top_eco.toml` (at most 651 cells added, 392
removed, 0 moved, 1,200 nets rerouted) were derived in run eco-2 from its
patch stage, before any detailed route, and run eco-7 meets each.

The sustained-output goal of release 1.1's configuration is measured on
mixed lines of every code, eight channels in turn, up to 256 reads
outstanding and credits returned in any cycle outside a rate change: 63.84
bytes per lclk cycle in func_f and 62.89 in func_r (run eco-2, seed 1),
below the goal of 64 and listed in signoff/pending with its causes, which
lie outside the ECO's unit (specification, Latency and throughput).

Known weaknesses of release 1.1's checks: the bench's sweep of APB
accesses across `lrst_n` passes on the unmended RTL too, since zero-delay
simulation shows only legal port values, and only the snapshot monitor of
`make check-apb-snapshot` fails there; the workload's figure depends on
the seed (0.964 and 0.973 words per cycle in func_f with seeds 2 and 3);
in func_r the staging FIFO of the locked `top_order` lowers `ord_ready`
one cycle in five under two records a cycle; design review E1, E6 and E8
have no test of their own; with seed 2 in place of the sign-off's seed 1,
two of the 30 mutants survived in an earlier run of the mutants check;
`flow/rpk_top_eco/frozen.py` counts a released cell that was both resized
and moved as resized only, and lists moved cells among the frozen
table's exceptions, so the sign-off's frozen check and its cells_moved
goal, not the table's summary, are what catch a moved cell (as in run
eco-6). Every ECO script and patch in the tree is used by the current ECO
flow.

Not yet done for release 1.1: the uninterrupted `make signoff` from an
empty build folder; run eco-7's layout was made in stages on build 22,
with make restarted from the stage that changed. Release 1.0's build command stays `make signoff` with release 1.0's
targets (`make final-top`, `make handoff`).

Release 1.0's top was signed off again on build 22 under the per-item
tool rows (run [top-signoff-5](runs/top-signoff-5.rst)): SIGNOFF OPEN with
29 checks passing, sdc open on its six AXI items alone, each matched by
its own row, and the record check passing against the release run.

How the top closed, sign-off by sign-off, with the cause and the fix of
each step: [runs/closure.rst](runs/closure.rst). Every run that decided
something has a row in [runs/runs.csv](runs/runs.csv) and a record in
`runs/`.
