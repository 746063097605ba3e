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

![rpk_top, placed](runs/rpk_top_placed.png)

**Status: not signed off.** In its last whole signoff run the partition
failed only mutants (23 of 30) and the record. With the current testbench
its mutants check passes (`--only bench,coverage,mutants`), leaving two
survivors that change nothing at the ports within what the specification
allows, so a new whole run with `--record` is the next step. The top is synthesized and placed (384.91 by 250.02 um), with
no clock tree, routing or GDS yet, so none of its layout, timing or deck
checks has run. The testbench passes all its runs on the whole design, and
`make ci` passes. What is still open stands, with its figure, in
[signoff/pending](signoff/pending).

Partition figures come from `make signoff-chan` (`signoff run
signoff/rpk_chan.toml`) on the partition RTL of commit d596d65, which has
not changed since. Top placement figures are from run top-place-1 on commit
dfcc552. Bench, mutant and simulation-check figures are from the commit that
carries this README.

## Targets and results

| target | specification | rpk_chan | rpk_top | run |
|---|---|---|---|---|
| setup, SS with 5% OCV | 0 ps or better in func_f, func_r, shift | +145.0, +341.0, +832.4 ps | placed only: func_f lclk -6.8 ps (ord_ready), func_r +463.2 ps | chan-route-2, top-place-1 |
| hold, FF | 0 ps or better in every mode | +6.1 ps | not built | chan-route-2 |
| insertion delay | under 590 ps through the mux; partition budget 220 ps | mclk 166 to 194 ps, lclk 196 to 197 ps | tree not built | chan-route-2 |
| skew | 80 ps in a partition, 100 ps per domain | 27 ps (signoff: 29.5 ps) | not measured | chan-route-2 |
| SLVT share | at most 25% per level | 10.6% placed | 14.3% placed | chan-place-1, top-place-1 |
| partition utilization | 58% | 59.0% routed | | chan-route-2 |
| top channels | at most 12 um | | 4.32 to 12.00 um; macro-group gap in a row 27.66 um (open) | top-place-1 |
| static IR drop | 3% per rail over both levels (1.0% and 2.0%) | 0.27% at 4.89 mW | not measured | chan-route-2 |
| release latency | at most 6 lclk cycles | | 5 cycles (6 after a long line on the same channel), maximum 6 over 12,000 lines | `make check-latency` |
| sustained output | 64 bytes per lclk cycle | | 64.00 in func_f and 64.00 in func_r | bench `+test=workload`, `+test=workload_r` |
| rate switch | no pulse under half the faster period, no line lost | | shortest 0.500 ns (lclk), 0.625 ns (mclk); no line lost, duplicated or reordered | `make check-rate` |
| DRC, LVS | no class beyond a stock block's | 0 markers, clean | not built | chan-route-2 |
| coverage, mutants | 90% lines and branches; 85% and 70% of mutants | lines 100%, branches 98.8%; mutants pass (survivors 21 and 107) | lines 99.7%, branches 99.6%; 30 of 30 and 20 of 20 caught | signoff `--only coverage,mutants` |

The macros' Liberty is typical only, so every path through a macro carries a
10% derate and is an estimate.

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
| `make synth-chan place-chan final-chan` | the partition from RTL to GDS |
| `make synth-top floorplan-top place-top` | the top through placement |
| `make signoff-chan` | `signoff run signoff/rpk_chan.toml` on the routed partition |

`make signoff`, the whole rebuild of both levels to GDS with every own
check, does not exist yet, since the top stops at placement.

`make ci` runs signoff's lock, design, bench, coverage and mutants checks,
the partition's synthesis and placement with the floorplan and scan check,
the top's synthesis and `signoff run --early` on both levels. It ends with a
line `N passed, N failed`.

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
| `signoff/` | signoff configurations, locked limits and the pending list |
| `doc/` | specification, interface, design review, models, integration notes |
| `runs/` | the runs table, run records and layout pictures |

## Work items

Closed: the specification, interface, review table and protocol models; the
whole RTL at full size with its testbench (ten functional runs and a scan
run), reference model and line vectors; constraints of both levels in all
three modes; the partition from RTL to GDS with its own clock tree and
views; the top through placement; CI.

Open: the top's scan stitching, clock tree (with the macro clock pins hung on
the register tree), routing, GDS and signoff; the flat timing, flat insertion
and skew, shared IR drop and scan shift scripts; `make signoff` and the
hand-off views of the top; RTL freeze. Each stands in signoff/pending.
