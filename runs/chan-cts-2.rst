rpk_chan clock tree of its own
==============================

``build_clock_tree`` gives every register of a clock the same four stages:
a root, branch levels of at most eight loads, a gate and a leaf of at most
24 registers. Each clock gate is copied once for every 24 of its
registers, each copy placed among them and driving one leaf buffer. The
registers without a gate get a buffer in the gate stage instead. mclk then
has 304 gates (278 copies), 304 leaves and two branch levels.

With gates of up to 64 registers the gate had to drive up to four leaves,
and a gate whose registers are spread over the partition was slow::

     4   18.8  287.2  130.9 1506.6 ^ u_line_asm.g_slot[0].u_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
    16   24.3   44.6   71.0 1577.6 ^ clkbuf_u_line_asm.g_slot[0].gclk_leaf_2/Y (BUFx12_ASAP7_75t_L)

One leaf per gate removed that. SLVT tree cells took another 27 ps off,
and BUFx12 leaves, with half the input load of BUFx16f, 4 ps more. The
hold margin of 10 ps took 2,550 hold buffers and 61% utilization, and 5 ps
took 1,009. A root placed at the clock pin raised the skew to 63 ps, since
the wires to the branches then differ in length.

.. list-table:: mclk at the slow corner after the tree, placement parasitics
   :header-rows: 1

   * - tree
     - insertion (ps)
     - skew (ps)
     - hold buffers
     - area (um2)
   * - gates of 64, LVT leaves BUFx12
     - 191 to 392
     - 201
     - not repaired
     -
   * - gates of 24, LVT, leaves BUFx16f
     - 179 to 250
     - 71
     - not repaired
     -
   * - gates of 24, SLVT, leaves BUFx16f, margin 10 ps
     - 180 to 222
     - 42
     - 2,550
     - 3,733
   * - as above, root at the pin, margin 5 ps
     - 159 to 222
     - 63
     - 1,503
     - 3,656
   * - leaves BUFx24, margin 5 ps
     - 193 to 235
     - 42
     - 1,287
     - 3,685
   * - leaves BUFx12, margin 5 ps
     - 183 to 218
     - 35
     - 1,009
     - 3,593

The last row was kept. The insertion includes the SDC's port driver, 23 ps
at the slow corner. At the fast corner mclk has 117 to 140 ps and 23 ps of
skew.
