PESSAC-RPK integration notes
============================

``rpk_top`` is the whole read-response path of the part. It sits between the
eight LPDDR5X channel controllers and the CXL link layer, takes the
controllers' AXI4 R and B channels at mclk and sends flit words to the link
layer at lclk. It is delivered as one hard block of 388.368 by 252.180 um
that holds its eight partitions (``u_chan0`` to ``u_chan7``, each a copy of
the hardened ``rpk_chan``) and all 33 ``fakeregfile_64x64`` macros. The ports,
transfer rules and registers are given in the interface description, and the
function in the specification.

This is release 1.0. The partition is signed off (SIGNOFF PASS). The top
passes every check of the sign-off but the port-budget check, which stays
open as a limit of the tool on the AXI ports (signoff/pending); the flat
timing check that stands in for it passes. The figures below are those of
the release run (release-1.0) unless a figure names another run.

Floorplan and pins
------------------

Four partitions sit along the north edge (``u_chan0`` to ``u_chan3`` from
west to east, orientation N) and four along the south edge (``u_chan4`` to
``u_chan7``, flipped, orientation FS), with the two rows of channel macros
and the lane channel between them. The order macro, status table, release,
read lanes, completion merge, flit registers, lclk reset synchronizers and
rate-change controller are at the east end. The clock muxes, the pclk reset
synchronizer and the APB's pclk registers are at the west end.

.. list-table:: Pins of rpk_top by edge
   :header-rows: 1
   :widths: 10 44 10 36

   * - edge
     - pins
     - layer
     - placement
   * - north
     - ``ch0_*`` to ``ch3_*``
     - M5
     - each pin straight above the matching AXI pin of its partition
   * - south
     - ``ch4_*`` to ``ch7_*``
     - M5
     - each pin straight below the matching AXI pin of its partition
   * - east
     - ``ord_*``, ``flit_*``
     - M4
     - spread by the pin placer, at least 4 um from the corners
   * - west
     - ``lclk_f``, ``lclk_r``, ``mclk_f``, ``mclk_r``, ``scan_clk``
     - M4
     - fixed, in that order from south to north, 0.864 um apart and centred
       on the die's half height (y = 124.362 to 127.818 um), level with the
       lane channel and the clock muxes
   * - west
     - ``pclk``, ``lrst_n``, ``mrst_n``, ``prst_n``, ``rate_req``,
       ``rate_sel``, ``rate_done``, ``rate_idle``, ``apb_*``, ``test_mode``,
       ``scan_en``, ``scan_in``, ``scan_out``; ``irq`` in release 1.1
     - M4
     - spread by the pin placer, at least 4 um from the corners; ``irq`` on
       the free track nearest to the ``apb_*`` pins (see Release 1.1)
   * - top face
     - ``VDD``, ``VSS``
     - M7
     - the M7 straps of the grid (see Power)

The data pins have ``BUFx4`` port buffers, and the five clock pins at the
lane's height ``BUFx6f`` port buffers.

The partition's pins are on M3. In the partition's own orientation the AXI
pins are on its north edge and everything else is on its south edge, facing
the macro row. The flipped copies of the south row therefore have their AXI
pins on the die's south side.

.. list-table:: Pins of rpk_chan by edge, orientation N
   :header-rows: 1
   :widths: 16 22 62

   * - edge
     - span of the edge
     - pins
   * - north
     - 10% to 90%
     - ``axi_r*`` and ``axi_b*``
   * - south
     - 5% to 40%
     - ``mem_wen[1:0]`` and ``mem_wdata[127:0]`` (macros 0 and 1)
   * - south
     - 42% to 58%
     - ``mem_waddr``, ``sts_*``, ``cpl_*``, ``rate_hold``, ``rate_held``,
       ``lclk``, ``mclk``, ``mrst_n``, ``scan_*``
   * - south
     - 60% to 95%
     - ``mem_wen[3:2]`` and ``mem_wdata[255:128]`` (macros 2 and 3)

Signals of the top route on M2 to M7, its clock nets on M4 to M7, and the
partitions route on M2 to M5. The chip may route over the block only above
M7. The outline and the pin positions are those of the LEF that
``make handoff`` writes.

Clocks
------

The block takes the four PLL outputs and selects lclk and mclk inside with
two glitch-free muxes, ``u_clkrst/u_lclk_mux`` and ``u_clkrst/u_mclk_mux``,
that follow ``rate_sel``. A third leg of each mux, and the test mux
``u_clkrst/u_pclk_mux`` on pclk, put ``scan_clk`` on the trees while
``test_mode`` is high. Each tree starts at its mux's ``u_or/Y`` pin, where the
SDC defines the generated clocks ``lclk``, ``mclk`` and ``pclk``.

.. list-table:: Clock pins
   :header-rows: 1

   * - pin
     - source
     - func_f
     - func_r
     - shift
   * - ``lclk_f``
     - link PLL
     - 1.000 ns, selected
     - 1.000 ns, idle
     - running or low
   * - ``lclk_r``
     - link PLL
     - 2.000 ns, idle
     - 2.000 ns, selected
     - running or low
   * - ``mclk_f``
     - memory PLL
     - 1.250 ns, selected
     - 1.250 ns, idle
     - running or low
   * - ``mclk_r``
     - memory PLL
     - 1.667 ns, idle
     - 1.667 ns, selected
     - running or low
   * - ``pclk``
     - APB
     - 10 ns
     - 10 ns
     - running or low, replaced by ``scan_clk``
   * - ``scan_clk``
     - tester
     - low
     - low
     - 10 ns on all trees

Every PLL output must run in both functional modes, since the idle leg of
each mux must see its own clock to hand over. The muxes have no reset and
need two edges of each input to settle after power-up. lclk, mclk and pclk
are asynchronous to one another.

The AXI ports are timed as synchronous to the controllers, and the order,
flit and credit ports as synchronous to the link layer. The controllers and
the link layer must therefore clock their port registers from the same PLL
outputs, through muxes of their own, with the same insertion delay as the
block's registers behind those ports. The specification limits that insertion
to 590 ps from the PLL pin, through the mux, in func_f and in func_r. The
trees are the same in both modes, and only the mux leg differs.

.. list-table:: Insertion, slow corner unless stated
   :header-rows: 1
   :widths: 10 24 22 22 22

   * - clock
     - registers behind the ports
     - tree aimed at (run top-route-7, tree stage estimate)
     - latest register or macro pin of the domain, func_f / func_r (run
       release-1.0)
     - the same at FF (run release-1.0)
   * - mclk
     - each partition's registers (``chN_*``)
     - about 559 ps (pin 376 ps plus the partition's 182.7 ps)
     - 564.9 / 564.5 ps
     - 389.7 / 389.5 ps
   * - lclk
     - the top's lclk registers at the east end (``ord_*``, ``flit_*``)
     - 529 to 570 ps
     - 578.1 / 578.1 ps
     - 401.3 / 401.4 ps
   * - pclk
     - the APB registers (``apb_*``)
     - 543.9 to 546.1 ps, tapped to the top's lclk registers
     - 629.2 / 629.2 ps
     - 346.3 / 346.3 ps

The port budgets below count from the mean arrival at the registers behind
the ports, which the trees aim at the figures of the third column, so the
other side's port registers belong at that insertion. The latest figures
come from ``make check-insertion`` on the release layout and include the
partitions' registers and the channel macros' clock pins. They meet the
590 ps limit on lclk and mclk, and the skew over one domain across the
hierarchy is 76.3 ps on lclk (the launchers of the top's longest paths
are clocked up to 50 ps early on purpose) and 36.6 ps on mclk against
100 ps, 26.1 ps inside a partition against 80 ps. Each channel macro's
write clock comes 4.9 to 39.0 ps at SS and 19.9 to 36.9 ps at FF before
the partition registers that launch its data. pclk
is reported, not held to the limit, since the APB has its own clock pin; its
tree is tapped for shift, where the APB's registers launch into the top's
lclk registers.

Port budgets
------------

The port constraints give the outside logic these shares of the running
period. Each budget counts from the mean clock arrival at the registers behind
its ports, so a port register on the other side that is clocked at that
arrival has exactly its share. Every input is driven by a
``BUFx4_ASAP7_75t_R`` and every output is loaded with 4 fF.

.. list-table::
   :header-rows: 1
   :widths: 22 8 12 26 16 16

   * - interface
     - clock
     - outside share
     - counted from
     - func_f (ps)
     - func_r (ps)
   * - AXI inputs of channel N
     - mclk
     - 40%
     - the registers of ``u_chanN``
     - max 694, min 110
     - max 861, min 110
   * - AXI outputs (``chN_rready``, ``chN_bready``)
     - mclk
     - 40%
     - the registers of ``u_chanN``
     - max 390, min -194
     - max 557, min -194
   * - ``ord_*`` in, ``ord_ready`` out
     - lclk
     - 50%
     - mean arrival at the top's lclk registers
     - 500, min 0
     - 1000, min 0
   * - ``flit_*`` out, ``flit_credit`` in
     - lclk
     - 45%
     - mean arrival at the top's lclk registers
     - 450, min 0
     - 900, min 0
   * - ``apb_*``
     - pclk
     - 40%
     - mean arrival at the APB registers
     - 4000, min 0
     - 4000, min 0
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - scan_clk
     - 40%, shift only (4000 ps)
     - mean arrival at the lclk registers
     - inputs held at 0, ``scan_out`` 10% of its chain's clock outside
     - inputs held at 0, ``scan_out`` 10% of its chain's clock outside
   * - resets, ``rate_req``, ``rate_sel``, ``rate_done``, ``rate_idle``
     - none
     - none
     - not applicable
     - max delay 1000, no hold
     - max delay 1000, no hold

The top has no mclk register of its own, since every AXI port ends in a
partition. Each channel's AXI constraints therefore take the partition's
``u_chanN/mclk`` pin as their reference pin and add the partition's own
insertion (166 to 194 ps at SS, 110 to 124 ps at FF, run chan-route-2). Setup
uses the longer figure and hold the shorter one, so that neither corner is
timed optimistically. An input's maximum delay is therefore 40% of the period
plus 194 ps and its minimum 110 ps, and an output's maximum is 40% of the
period minus 110 ps and its minimum -194 ps.

The order source sits across the die, hence its larger share. Note that a
record that the block does not take is dropped, so ``ord_ready`` must reach
the link layer's ``ord_valid`` logic within the cycle. The rate and reset pins
land in synchronizers, so they carry only a maximum delay of the shortest
running period, and ``rate_idle`` is synchronized by the link layer.

The port-budget check of the sign-off tool reads the AXI delays as written and
fails them, which stands in signoff/pending as a limit of the tool.

Resets
------

The three reset pins are asynchronous and active low. Both levels synchronize
them inside, for assertion and release, and the clocks that they clear must
run while they are low.

.. list-table::
   :header-rows: 1
   :widths: 12 34 18 18 18

   * - pin
     - clears
     - shared with
     - minimum low time, func_f and func_r
     - minimum low time, ``test_mode`` high
   * - ``lrst_n``
     - the top's lclk logic
     - the link layer
     - 12 ns
     - 30 ns
   * - ``mrst_n``
     - every partition, in mclk and lclk, and marks the lines still awaited
       in the top as lost
     - the channel controllers
     - 12 ns
     - 30 ns
   * - ``prst_n``
     - the APB logic
     - none
     - 50 ns
     - 30 ns

At power-up all three are asserted together. ``lrst_n`` and ``mrst_n`` are
held low together for at least 20 ns after the four PLL clocks run, so that
the muxes settle first, and ``prst_n`` for at least 50 ns after ``pclk`` runs.
The status table is cleared only by the overlap of ``lrst_n`` and ``mrst_n``,
so ``mrst_n`` must be part of the power-up reset.

A reset of one domain alone leaves the others running. What the other side
must do after each is given below, and the outcome at every port in the
interface description, section Resets.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - reset
     - link layer
     - channel controllers
   * - ``lrst_n`` alone
     - Wait for ``ord_ready``, which stays low until every read outstanding
       at the reset has returned its data to the block, then return the
       initial credits (at most 16) and resume records. Completions of writes
       issued before the reset that wait in the partitions are sent after the
       reset, and those already in the top are lost. No line of a record taken
       before the reset is sent after it.
     - Keep going. Return the data of every outstanding read as usual, since
       the block drops it and only then frees the entry. Keep offered beats
       and responses on the port while ``chN_rready`` and ``chN_bready`` are
       low.
   * - ``mrst_n`` alone
     - Keep the credits and return only those of buffers that it frees. End
       each write outstanding at the reset with an error, since the
       controllers have forgotten it. Expect each outstanding read in its
       order, either with its data or, if its line had not reached the top,
       as a poisoned line of length 0 and code LOST. Send records again once
       ``ord_ready`` rises.
     - Reset together with the block, and drop every outstanding read and
       write.
   * - ``prst_n`` alone
     - Nothing.
     - Nothing.

Rate change
-----------

The controllers and the link layer switch muxes of their own on the same
PLLs, so a rate change is a handshake that stops all ports while any mux
switches. The link layer leads, and the block talks to its partitions over
``rate_hold`` and ``rate_held``. Each pin is a level that its receiver
synchronizes. The exact outcomes at the ports are in the interface
description, section Rate change.

.. list-table::
   :header-rows: 1
   :widths: 6 40 38 16

   * - step
     - link layer and controllers
     - block
     - SDC in force
   * - 1
     - The link layer sets ``rate_req`` to the new rate and keeps it steady
       until step 6 is done. It sends no record while ``ord_ready`` is low,
       and no credit from this step until it sees ``rate_idle`` low at step 5.
     -
     - the old mode
   * - 2
     - The controllers keep any offered beat or response on the port while
       ``chN_rready`` and ``chN_bready`` are low.
     - The block lowers ``ord_ready``, releases no new word and raises
       ``rate_hold``. Each partition lowers ``chN_rready`` and ``chN_bready``
       from its next mclk edge and then raises ``rate_held``. Once all eight
       answer and the last word has left, the block raises ``rate_idle``.
     - the old mode
   * - 3
     - With its own side and the controllers quiet, the link layer sets
       ``rate_sel`` to ``rate_req`` and drives the controllers' mux selects
       from the same decision. Every mux switches.
     - Both muxes switch.
     - none, no port transfers
   * - 4
     - The link layer raises ``rate_done`` once its muxes and all the
       controllers' muxes report the new rate.
     -
     - none, no port transfers
   * - 5
     -
     - Once both of its muxes report ``rate_req`` and ``rate_done`` is high,
       the block lowers ``rate_hold`` and ``rate_idle``. The partitions lower
       ``rate_held`` and raise their readies, and ``ord_ready`` rises.
     - the new mode
   * - 6
     - The link layer lowers ``rate_done`` after it sees ``rate_idle`` low.
     - The block starts no new change until ``rate_done`` and every
       ``rate_held`` are low.
     - the new mode

The link layer changes ``rate_sel`` only while ``rate_idle`` is high, and the
pin must then stay steady for at least 20 ns. func_f.sdc applies while
``rate_sel`` is 0 and func_r.sdc while it is 1. Both constrain the muxes' leg
synchronizers (legs.sdc), so the switch itself needs no mode of its own.
Credits are kept through a change.

Scan
----

``test_mode`` is static. It is high for shift and low in the functional
modes, where ``scan_en`` and ``scan_in`` are low too and ``scan_clk`` is held
low. With ``test_mode`` high, ``scan_clk`` drives the lclk, mclk and pclk
trees. The PLL pins and ``pclk`` must then keep running or stay low. Each
leg's clock gate latches its enable only while its own clock is low, so a pin
held high when ``test_mode`` rises keeps its leg on and holds that tree high.
For the same reason ``scan_clk`` is low whenever ``test_mode`` changes.

The block has 16 chains on ``scan_in[15:0]`` and ``scan_out[15:0]``, shifted at
100 MHz with ``scan_en`` high. Each partition has two chains, 52 flops on
lclk and 4,893 on mclk, and the top's 4,227 lclk flops are cut into seven
runs of 603 or 604 (run top-place-2).

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - chains
     - content
     - flops
   * - 0 to 7
     - the mclk chain of ``u_chan0`` to ``u_chan7``
     - 4,893 each
   * - 8 to 13
     - the lclk chain of ``u_chan0`` to ``u_chan5``, then a run of the top's
       lclk flops
     - 655 or 656
   * - 14
     - the lclk chains of ``u_chan6`` and ``u_chan7``, then the last run
     - 707 or 708
   * - 15
     - the top's pclk flops (APB)
     - 51

A full load therefore takes 4,893 shift cycles. The macros and the eight
synchronizer flops of the mux legs, which run on the PLL clocks, are on no
chain. The shift constraints leave ``scan_en`` free, so they time capture
cycles at 100 MHz as well. On the release layout ``make check-scan`` traced
and shifted all 16 chains in a zero-delay simulation of the final netlists
of both levels: 43,835 scan flops, every one on a chain (chains 0 to 7 of
4,893, chain 8 of 655, chains 9 to 13 of 656, chain 14 of 708 and chain 15
of 48). Shift timing is signoff's shift mode.

Power
-----

The supplies are ``VDD`` and ``VSS``. The block is timed at 0.63 V and 100 C at
the slow corner, and for hold also at the fast corner. Its supply pins are
the M7 straps of its grid, a VDD and a VSS strap 0.544 um wide every 5.4 um
across the whole width (VDD at x = 6.936 + 5.4k um, VSS 0.672 um west of each).
The chip feeds the block with M8 straps that cross those M7 straps at a pitch
of 43.2 um or less, at y = 22.671 + 43.2k um (k = 0 to 5), with vias to
every M7 strap of their net. The block's IR drop is computed with those
crossings (426 a rail) as ideal sources, so the drop above M7 belongs to the
chip. Each partition is fed over its own M5 straps from the top's M6 straps.

The specification's static IR-drop limit is 3% per rail from the block's
supply pins to any cell. Since the drops of the two levels add, it is shared
as 0.6% in the partition and 2.4% in the top.

.. list-table::
   :header-rows: 1
   :widths: 14 10 52 24

   * - level
     - share
     - worst drop
     - run
   * - ``rpk_chan``
     - 0.6%
     - 0.246% on VDD, 0.226% on VSS
     - release-1.0, ``make check-layout``
   * - ``rpk_top``
     - 2.4%
     - 2.167% on VDD, 2.110% on VSS
     - release-1.0, ``make check-layout``
   * - both
     - 3%
     - 2.413% on VDD, 2.336% on VSS, the sum of the two levels' worst
       figures
     - release-1.0, ``make check-layout``

The partition's figures are those of its own sign-off in the release run,
0.246% on VDD and 0.226% on VSS against its share of 0.6%, at
``clkbuf_mclk_root_0``.

Power is computed on the testbench's sustained workload, in func_f at the
typical corner. The partition draws 4.69 mW. The top draws 264.8 mW, of
which 242.3 mW is in its macros and partitions (run release-1.0). Each of
the 33 register files
is counted at its Liberty power at the workload (about 5.0 mW) plus 1.2 mW,
about 6.2 mW and 204.6 mW for all 33, as the locked limits set it. The IR
target is judged at that figure.

As a trial, the top's present grid (M6 every 10.8 um, M7 every 5.4 um) was
solved on the placed top of run top-signoff-1 with 1.2 mW a macro in place of
the Liberty power plus 1.2 mW. It read 1.23% on VDD (run top-grid-1). The
trial is not a sign-off figure.

Hand-off views
--------------

Each level is handed off as the sign-off judged it. A file is either one that
the level's whole sign-off run read or wrote, or a flow view written from the
database that the run read. ``make handoff`` first writes the top's LEF and
Liberty from its signed-off database (``views-top``, with ``final.odb`` held
as it stands, so that the layout is not rerun) and then runs
``make handoff-files``, which builds nothing. The views land under
``build/handoff/rpk_chan`` and ``build/handoff/rpk_top``, with a SHA256SUMS
file over both.

``make handoff-files`` fails when:

- a sign-off folder holds no report, or its report is not a whole run of the
  level (``build/signoff_chan`` and ``build/signoff/rpk_top``);
- a database, GDS, partition view or partition report differs from the file
  whose sha256 the sign-off report keeps;
- a flow view is missing, or its stamp names another database than the one
  that the sign-off read;
- any file below is missing;
- an SDC does not load in OpenSTA as described below.

.. list-table:: Files of each level (LEVEL is ``rpk_chan`` or ``rpk_top``)
   :header-rows: 1
   :widths: 26 38 36

   * - file
     - written by
     - read by the sign-off
   * - ``LEVEL.gds``
     - flow, stream of the final DEF (the top's holds the partition's stream)
     - yes, as the layout for DRC and LVS
   * - ``LEVEL.lef``
     - flow, abstract of the final database
     - ``rpk_chan.lef`` by the top's sign-off, ``rpk_top.lef`` by none
   * - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - flow, timing model of the final database in func_f at SS, TT and FF,
       on the flow's extraction
     - ``rpk_chan_*.lib`` by the top's sign-off at each corner,
       ``rpk_top_*.lib`` by none
   * - ``LEVEL.v``
     - sign-off, netlist exported from the final database without physical
       cells
     - yes, for gate-level simulation, while its timing reads the database
       that it was exported from
   * - ``spef/LEVEL_SS.spef``, ``_TT``, ``_FF``
     - sign-off, its extraction of the final database
     - yes, at each corner
   * - ``sdc/LEVEL_MODE_CORNER.sdc``
     - sign-off, the constraints in force for its timing of that mode and
       corner
     - it is the sign-off's record of what it timed
   * - ``LEVEL_signoff.json``
     - sign-off, its report with the verdict, figures and the sha256 of every
       input
     - not applicable

The kit has one RC rule deck, so the sign-off extracts once and the three
SPEF files of a level are identical. The names in them are flat and contain
``/``, which is why their divider is ``|``.

The sign-off writes a constraint file for every mode and corner, and all nine
of each level are handed off. Within a mode the three corners differ only in
the ``-reference_pin`` of the port delays. Each port budget counts from the
mean clock arrival of its domain, and the sign-off's SDC helper expresses that
arrival as the clock pin of a register that it chooses at each corner. Note
that the files give times in ns and capacitances in fF, with no ``set_units``
line, while the kit's Liberty is in ps, so an OpenSTA session must run
``set_cmd_units -time ns -capacitance fF`` before ``read_sdc``. The files
carry the 5% OCV derate, the clock uncertainties and propagated clocks. The
sign-off also enables recovery, removal and gated-clock checks, which an SDC
cannot carry.

For every level, mode and corner, ``make handoff-files`` loads the handed-off
netlist, SDC and SPEF in OpenSTA alone, with the kit's Liberty of that corner
and, for the top, the kit's register file model and the handed-off partition
Liberty. No sign-off or project Tcl is read, and any warning after the
Liberty is read fails the check. ``make handoff`` was run on the release
build (run release-1.0): every one of the 18 sessions loaded, and its worst
setup and hold slack matched the sign-off's to the femtosecond (func_r
setup at SS to 1 fs), except for hold in shift at SS at the top.

.. list-table:: Worst hold of rpk_top in shift at SS (run release-1.0)
   :header-rows: 1

   * - sign-off
     - OpenSTA on the hand-off
     - endpoint of the sign-off's path
   * - 28.3 ps
     - 39.9 ps
     - ``u_apb/request_clear[1]`` from ``scan_in[15]``

In shift the three generated clocks come from ``scan_clk`` through clock
gates that ``test_mode`` holds enabled, and OpenSTA passes no rising edge
through such a gate unless the gate's arcs lose their ``when`` conditions.
The sign-off reads the kit's SEQ Liberty with those conditions removed and
counts the paths from ``scan_clk``; the bare session reads the kit's files
as they stand and misses that part of the clock path, so it reads this
hold 11.6 ps better. The chip should time these paths the way the sign-off
does.

Both Liberty models are written in func_f, where ``scan_en`` and ``scan_in``
are held at 0, so they carry no scan arcs, and shift must be timed on the
netlist. The top's Liberty is not usable as a timing model. It holds only the
clock tree paths of the four PLL pins as far as the mux legs, and setup checks
of ``rate_sel`` against them, because every data register of the top is
clocked by a generated clock at a mux output, which the model writer does not
relate to a pin of the block. When it is written, the flow's SPEF also leaves
the leaf clock nets of the status table's 256 entries unresolved (STA-1648 and
STA-1650 in the view logs). The chip must therefore time ``rpk_top`` from its
netlist, SPEF and SDC, which is how the sign-off timed it.

The kit's register file model is typical only. The sign-off timing of every
top path that starts or ends at a macro, at every corner, is therefore an
estimate, and the top's SDC carries a 10% cell derate on
``fakeregfile_64x64`` in place of the missing corners. Among the worst
figures of the release run, hold at FF in every mode (+15.8 ps, from
``u_chan5/mem_wdata[106]`` to ``u_mem_ch5_1/u_macro/wdata_in[42]``) ends at
a macro and is an estimate; the worst setup paths of each mode and corner
neither start nor end at one. No data path
links a port of the top to a macro, so the top's Liberty rests on the model
only through the macros' pin loads. The partition's files do not depend on
it.

``make handoff`` itself ran on the release build: it wrote the top's LEF
and Liberty from the signed-off database, checked that every flow view's
stamp names the database that the sign-off read, copied the files that the
sign-off read or wrote, and wrote a SHA256SUMS file over them.

Release 1.1
-----------

Release 1.1 adds an error interrupt, made as an engineering change on
release 1.0's final top database. The partitions, the outline, every
released pin and the clock trees are unchanged. What changes for
integration:

- A new output pin, ``irq``, on the west edge on M4 like the ``apb_*``
  pins, in a free track among them (y = 214.140 um, the track nearest to
  the APB pins' span; the ECO's LEF gives the shape). Its reader is the
  part's interrupt controller, which must synchronize it.
- A new register, ``INT_ENABLE`` at 0x00C, and ``irq`` high while an
  ``ERROR`` flag and its enable bit are both set. The interface
  description gives the register, the port and their behaviour at resets
  and in test mode. In release 1.0 the address 0x00C ends with
  ``apb_pslverr``.
- ``irq`` is timed like ``rate_idle``: at most 1000 ps from its lclk flop's
  clock pin to the pin, clock latency not counted, and no hold check. The
  flop sits with the APB's lclk side at the east end, so the net crosses
  the die with repeaters. The chip must add its own wire to the
  synchronizer within its share of the same bound.
- After test the part applies the power-up reset, all three resets, before
  it uses the block again, and it masks ``irq`` while ``test_mode`` is high.

Release 1.1 is not released yet: its hand-off views come from
``make handoff-eco`` once its sign-off has run, and release 1.0's views
stay those of ``make handoff``.

Known limits
------------

The kit's Liberty of ``fakeregfile_64x64`` is typical only (0.7 V, 25 C),
and the block is timed with it at all corners under a 10% derate. Each path
that starts or ends at a macro, and each figure that the Liberty view gives
for such a path, is therefore an estimate, and so are the power and IR-drop
figures above. The kit has no layout of the macro, so the GDS holds each of
the 33 macros as an empty cell of that name, which the chip must fill before
its DRC and LVS.
