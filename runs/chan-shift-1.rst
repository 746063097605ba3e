rpk_chan hold in shift
======================

The flow repairs with the func_f constraints and scan_en free, which covers
the shift paths between registers of one tree. Timed in shift on the tree of
chan-cts-2, the partition still missed hold by 40 ps at the fast corner::

  4_cts shift corner slow: setup wns 824.5 ps tns 0.0 ps, hold wns -35.4 ps tns -235.0 ps
  4_cts shift corner fast: setup wns 912.8 ps tns 0.0 ps, hold wns -40.3 ps tns -563.8 ps

In shift both clock pins carry scan_clk, so the paths between lclk and mclk
registers, which the functional modes leave to their synchronizers, have a
hold check. lclk's tree of 52 registers was 81 ps deep and mclk's 198 ps at
the slow corner, so an lclk register launched 117 ps before the mclk
register that caught its data::

    13.7   44.4 ^ clkbuf_lclk_gate_2_leaf_0/Y (BUFx12_ASAP7_75t_SL)
    36.7   81.5 ^ u_sts_fifo.rd_gray[2]$_SDFF_PN0_/QN (SDFHx1_ASAP7_75t_L)
    11.2   92.7 v _28755_/Y (NOR2x1_ASAP7_75t_R)
    ...
    15.9  117.7 ^ clkbuf_mclk_gate_12_leaf_0/Y (BUFx12_ASAP7_75t_SL)
                -40.1   slack (VIOLATED)

The same gap put the status and completion outputs, timed against the mean
arrival of all registers, 75 ps early. scan_in and scan_en, which have no
input delay in func_f, missed hold at one register each.

Six BUFx2 cells ahead of lclk's root bring its insertion to mclk's mean at
both corners, and a session of its own then repairs hold with the shift
constraints (10 endpoints, 5 buffers).

.. list-table:: Clock insertion after the change, placement parasitics
   :header-rows: 1

   * - corner
     - lclk mean (ps)
     - mclk mean (ps)
   * - slow, before
     - 81.2
     - 198.1
   * - slow, after
     - 199.2
     - 198.5
   * - fast, before
     - 51.1
     - 122.8
   * - fast, after
     - 116.2
     - 123.0

.. list-table:: Worst hold slack in shift
   :header-rows: 1

   * - corner
     - before (ps)
     - after (ps)
   * - slow
     - -35.4
     - 18.8
   * - fast
     - -40.3
     - 5.0
