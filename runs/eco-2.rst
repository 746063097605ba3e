eco-2: release 1.1's ECO with the APB reset mend, on the release's final top
============================================================================

The machine was replaced before this run, so release 1.0 was built again
from an empty build folder (build 22) with ``make -j 3 THREADS=4
final-chan final-top sources-top`` at commit 3f45d54, whose flow files are
the release's, in 3 h 12 min. The top's final report reads the release's
figures (func_f setup +1.6 ps at SS, hold +15.8 ps at FF, shift setup
+212.1 ps) and so does the partition's (func_f setup +143.9 ps at SS). The
partition's sign-off, ``signoff run signoff/rpk_chan.toml -j 6``, gave
SIGNOFF PASS with the record check passing (27 checks).

Cause
-----

``top_apb`` cleared both halves of the lclk side of its four-phase
handshake (the request synchronizer and ``acknowledge``) with the lclk
reset. When ``lrst_n`` fell after lclk had raised the acknowledge of a
read, pclk could already have seen it, and after the release lclk took the
request that pclk still held as a new one and loaded the snapshot again,
down to 0.2 ns before the pclk edge that loads ``apb_prdata``. The path
has only a maximum delay, so in silicon the 32 flops can take a mix of the
two values. With ``test_mode`` high the pclk side had the mirror fault: a
short ``prst_n`` left lclk holding the acknowledge of a request that the
reset ended, and the transfer taken again after the reset read it.

Fix
---

``acknowledge`` is not reset any more. It holds through the lclk reset and
for the two edges after it at which the request synchronizer still reads
0, remembered by two new lclk flops (``lrst_before[1:0]``). ``setup_missed``
falls one edge after the transfer that it lets in, and the request waits
for it. Against release 1.0 the cones give 6 new registers
(``int_enable[3:1]``, ``irq``, ``lrst_before[1:0]``) and 51 changed,
against eco-1's 4 and 48.

Other level handshakes between clocks
-------------------------------------

The issue's rule asks for the same fault to be mended wherever a level
handshake between two clocks has one side cleared by a reset of its own
domain alone. The RTL was read for every synchronizer (``rpk_sync``
instances) and what it carries; no test beyond the existing ones was run
for this list.

- ``top_apb``, request and acknowledge between pclk and lclk: the fault of
  this run, mended on both sides.
- The rate change, between lclk (``top_clkrst``) and each partition's
  mclk: the lclk reset does not clear the request to the partitions, it
  sets ``rate_hold``, and the controller leaves its reset through
  ``RATE_START``; ``RATE_DONE`` waits for every held answer to fall before
  a new change, so no answer left from before a reset counts. The mclk
  reset clears ``rate_held`` alone, which can only lower the answer while
  the partition's ``rready`` and ``bready`` are low, and no value is
  sampled under it. The rate synchronizers into lclk are not cleared. The
  protocol models leave out a reset during a rate change (PESSAC-RPK
  protocol models, What the models leave out), so this item rests on the
  reading alone.
- The partitions' status and completion FIFOs pass Gray pointers, not a
  level handshake; both sides are reset from ``mrst_n``, the write side
  only after the read side has left its reset (``u_sync_rst_seen``), and
  ``lrst_n`` clears neither.
- The clock muxes' leg synchronizers have no reset, and the reset
  synchronizers carry no handshake.

So ``top_apb`` is the one unit that the rule touches, and the mend is
there alone.

Function checks
---------------

On the patched RTL and bench (``signoff run signoff/rpk_top_eco.toml
--only design,bench,coverage,mutants -j 4``, build 22):

.. code-block:: text

   PASS  design       14 of 14 items passed
   PASS  bench        20 of 20 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   figures: bench_out_bytes_per_cycle=63.84 bench_out_words_per_cycle=0.997 ... bench_out_bytes_per_cycle_r=62.89 bench_out_words_per_cycle_r=0.983

Lines 99.71%, branches 99.64%, mutants 30 of 30. The bench's new sweep
(``apb_lrst``, at the end of ``+test=resets``) checks values at the ports
and passes on the unmended RTL as well, because zero-delay simulation
shows only legal values there. The hold of the snapshot is checked by
``make check-apb-snapshot``, a monitor bound into ``top_apb``:

.. code-block:: text

   unmended (make eco-check-apb-fault)
   seed 1: BENCH PASS; 116 reads loaded, least time from a snapshot change to the load 0.456 ns, 34 changes while held: fail
   seed 2: BENCH PASS; 116 reads loaded, least time from a snapshot change to the load 0.661 ns, 34 changes while held: fail
   seed 3: BENCH PASS; 116 reads loaded, least time from a snapshot change to the load 0.218 ns, 34 changes while held: fail
   mended (make check-apb-snapshot)
   seed 1: BENCH PASS; 116 reads loaded, least time from a snapshot change to the load 23.456 ns, 0 changes while held: pass
   seed 2: BENCH PASS; 116 reads loaded, least time from a snapshot change to the load 23.980 ns, 0 changes while held: pass
   seed 3: BENCH PASS; 116 reads loaded, least time from a snapshot change to the load 23.491 ns, 0 changes while held: pass

The sustained-output workload now mixes every code in stretches of 512
records with stretches of DELTA16 alone, eight channels in turn, up to 256
reads outstanding and credits returned in any cycle outside a rate change.
It gives 0.997 words per cycle in func_f (63.84 bytes) and 0.983 in func_r
(62.89 bytes), below the goal of 64. In func_f two short lines share a
word and the channels deliver 1.6 lines per ns, so the release waits on
arrivals. In func_r the staging FIFO in front of the order macro settles
into a loop that lowers ``ord_ready`` one cycle in five while two records
are offered in every cycle, and the reads outstanding run down to about 28.
Both causes lie outside the ECO's unit. With seeds 2 and 3 the func_f
figure was 0.964 and 0.973 words per cycle; the sign-off runs seed 1 alone.

Layout
------

``make -j 3 THREADS=4 final-eco views-eco`` on build 22's release 1.0
final top. The cones and the patch stage:

.. code-block:: text

   cones: 6 new registers (int_enable[1] int_enable[2] int_enable[3] irq lrst_before[0] lrst_before[1]), 51 changed (...), 1 changed outputs (irq), 210 cells in their cones, 210 nets
   eco patch: irq on M4 at y 214.140 um, the apb pins span 213.708 to 248.124 um
   eco patch: 216 cells added, 392 swept
   eco patch: 131 new cells on the pclk side
   eco patch corner slow: setup wns -949.9 ps tns -9525.4 ps, hold wns -26.9 ps tns -251.8 ps
   [INFO RSZ-0038] Inserted 409 buffers in 50 nets.
   eco patch, repaired corner slow: setup wns 138.7 ps tns 0.0 ps, hold wns -26.9 ps tns -251.8 ps
   eco patch: 783 changed nets, 0 of them lost their wires

The global route of the changed nets had no overflow (0.77% of the
resources used). The change's targets in ``signoff/rpk_top_eco.toml`` were
derived from these figures before any detailed route, as in run eco-1:
``cells_added`` at most 651 (the 216 copied cells, about 8.5 repeaters on
each of the 50 nets that cross the die, up to 10 hold and timing cells),
``cells_removed`` at most 392 (the sweep), ``cells_moved`` 0 and
``nets_rerouted`` at most 1,200 (the 783 changed nets and the neighbours
that the router takes up with them).

First detailed route: 80 markers
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The first route of the changed nets (eight iterations) fell from 3,533
markers to 80 by its third iteration and stayed at 80 for the other five,
so the stage stopped, as it must, with ``eco route: 80 markers left``.
The markers (24 shorts, 22 metal spacing, 23 end-of-line keep-out, 6 cut
spacing, 5 end-of-line spacing) lay in three places:

- about 35 on M2 among the new cells beside the APB pins (x 360 to 380 um,
  y 210 to 233 um), each between a new net or cell and a released net
  that kept its wires (``u_cpl/_0125_``, ``stale_any``,
  ``arrival_index[0]``);
- about 30 along the north edge (y 249.7 to 251.1 um), in the strip
  between the partitions and the core's edge, against the supply straps
  and the partitions' outlines, one via stack of ``u_apb/eco_net_100`` at
  x 12 um breaking spacing on M4 to M7;
- 9 on M2 beside the lclk side of the unit at the west edge.

A second try destroyed the wires of every signal net that a marker named,
new or released (61 nets), and routed them again from their guides: 80
markers again, in the same places, and a second such round was stopped at
the same count. So the markers come from where the new cells and guides
stand, not from the released wires, and that step was not kept.

Fix for the next run
^^^^^^^^^^^^^^^^^^^^

The patch stage (``flow/rpk_top_eco/patch.tcl``) now keeps new cells out
of the strip between the partitions' north edges and the core's (y 249.75
to 251.1 um, five rows under the supply straps) by a placement blockage
that it removes once the new cells are legal, gives the changed nets none
of that strip's tracks in the global route, and legalizes each new or
resized cell with two free sites on each side, so that the new cells
beside the APB's lclk side no longer stand packed against the released
wires. A first run of the changed stage stopped in ``check_placement``
(DPL-0004, 1,070 released cells in the blocked rows), since the blockage
was still in place; it is now removed before that check. That run's
estimate before repair read -3,202 ps of setup at SS (the changed nets
kept out of the strip), and the repair brought it to +98.5 ps.

Verdict of this run
^^^^^^^^^^^^^^^^^^^

The ECO's layout does not route clean: no routed database, no
``signoff run signoff/rpk_top_eco.toml`` and no own check on the ECO's
layout came from this run. Release 1.1 stays open; run eco-1's layout
(without the APB mend) is superseded.
