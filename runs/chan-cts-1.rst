rpk_chan clock tree from the stock builder
==========================================

The stock tree builder (``clock_tree_synthesis -sink_clustering_enable
-repair_clock_nets``) was run on the placed partition with both corners
loaded and the clock wires estimated on M4. Its mclk tree missed the
partition's insertion budget of 220 ps by 75 ps at the slow corner.

The builder puts the ten clock gates on a tree of their own and then builds
a separate tree behind each gate, one of them for 1,887 registers::

  [INFO CTS-0011]  Clock net "mclk" for macros has 10 sinks.
  [INFO CTS-0011]  Clock net "mclk_regs" for registers has 239 sinks.
  [INFO CTS-0010]  Clock net "u_encoder.s1_clk" has 1887 sinks.
  [INFO CTS-0010]  Clock net "u_encoder.s2_clk" has 1205 sinks.

The latest register sits behind two buffers, the gate and four more
buffers, each stage 34 to 42 ps at the slow corner::

     2   13.1   59.5   30.6   30.6 ^ mclk (in)
     2    9.0   16.6   33.9   64.5 ^ clkbuf_0_mclk/Y (BUFx16f_ASAP7_75t_L)
     4   13.6   18.8   28.1   92.5 ^ clkbuf_1_0__f_mclk/Y (BUFx16f_ASAP7_75t_L)
     1    2.6   43.6   40.8  133.3 ^ u_encoder.u_gate_s1.u_icg/GCLK (ICGx1_ASAP7_75t_R)
     4   24.7   30.0   35.9  169.2 ^ clkbuf_0_u_encoder.s1_clk/Y (BUFx16f_ASAP7_75t_L)
     4   17.0   21.2   42.5  211.7 ^ clkbuf_2_0_0_u_encoder.s1_clk/Y (BUFx24_ASAP7_75t_L)
     5   23.7   27.3   34.2  245.9 ^ clkbuf_4_2__f_u_encoder.s1_clk/Y (BUFx16f_ASAP7_75t_L)
     7   12.5   17.6   34.8  280.8 ^ clkbuf_leaf_115_u_encoder.s1_clk/Y (BUFx24_ASAP7_75t_L)

The branch fanouts of 4 and leaves of 7 registers come from the builder's
H-tree, which halves each region until it holds at most 15 clusters. No
option changed the depth behind the gates.

.. list-table:: mclk at the slow corner, before repair
   :header-rows: 1

   * - builder options
     - insertion (ps)
     - skew (ps)
   * - stock
     - 218 to 296
     - 78
   * - ``-balance_levels``
     - 218 to 295
     - 77
   * - clusters of 30 within 20 um
     - 179 to 290
     - 112
   * - ``-sink_buffer_max_cap_derate 0.5``
     - 321 to 478
     - 157
   * - SLVT buffers, ``-balance_levels``
     - 211 to 274
     - 63
   * - gates split into areas of 128 registers
     - 207 to 288
     - 81

The insertion includes the SDC's port driver (23 to 31 ps). The clock gates
are the cause, so the partition builds its own tree instead
(chan-cts-2).
