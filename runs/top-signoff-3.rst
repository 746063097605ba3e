top-signoff-3: whole sign-off of the rebuilt top
================================================

`signoff run signoff/rpk_top.toml -j 8` on the build of commit 4286538 with
the ECO of commit ab78e8e (runs top-place-3, top-cts-3, top-grid-2 and
top-route-3), signoff 1.6d, 27 minutes. The own checks ran on the same
layout.

::

  SIGNOFF FAIL rpk_top (not signed off): 19 passed; failed: structure, ir,
  drc, clocks, electrical, levels; open: routing, lvs, slack, sdc, record

Structure, ir and drc fail only because their pending rows no longer cover a
miss ("nothing fails under the pending row: remove the row"). Those rows go.

.. list-table:: Against top-signoff-2
   :header-rows: 1

   * - check
     - top-signoff-2
     - top-signoff-3
   * - structure
     - 15 scan outputs with two drivers
     - passes
   * - ir
     - 2.75% VDD, 7.36% VSS
     - 2.16% VDD, 2.10% VSS, passes against 2.4%
   * - drc
     - 86 markers of 4 rules
     - passes, on 203 of 1,014 windows
   * - lvs
     - 71 shorts
     - 1 short, VDD to u_status/net18395
   * - routing
     - 969 router markers; 244 shorts, the same rail shorts among them
     - 1 M3 short (the same one), and 10 shorts of the M2 rails to the
       obstructions of the partitions (VSS at y 167.945 um, the north
       partitions' lower edge) and of the order macro (VDD at 354.9, 140.1 um)
   * - slack
     - -13.3 ps func_f SS
     - -89.0 ps func_f SS, 180 endpoints (u_read/lane_select to lane_data);
       hold +4.2 ps at FF
   * - electrical
     - passes
     - 98 pins over the 320 ps slew limit at SS, worst 359.1 ps at
       u_read/_5023_/A1, on the lane_select fan-out
   * - clocks
     - passes
     - clock slew 60.9 ps at TT against 60 ps on 5 u_read lane_data clock pins
   * - levels
     - passes
     - the partition's report predates the RTL change of commit 1bdbb91
       (rtl/top_status.sv is among its hashed inputs); the partition's own
       sign-off is run again
   * - power
     - 262.6 mW
     - 263.56 mW

Own checks on this layout
-------------------------

- ``make check-scan``: passes. All 16 chains shift, with every scan flop.
- ``make check-insertion``: fails. Skew across the hierarchy is now 42.6 ps
  on lclk and 62.5 ps on mclk at SS (107.5 and 122.1 ps before), and 1.4 and
  24.0 ps inside a partition. Insertion is 639.9 ps on lclk at
  u_mem_ch2_2's rclk and 603.4 ps on mclk at u_mem_ch2_0's wclk, over 590,
  and the write clocks of column 2 and 3's macros come up to 28.7 ps after
  their launching flops at SS. The latest sinks are the macro clock chains
  and the top's own register tree.
- ``make check-flat-timing``: fails. func_f SS setup -89.0 ps, the top's own
  figure, so the top-to-partition path of -153.0 ps is gone. Hold at FF
  -1.6 ps on 34 macro write pins. With the port budgets, AXI input hold at
  FF -1.6 to -5.6 ps. Shift hold -49.5 ps at SS and -33.7 ps at FF in
  u_chan3's status FIFO: the lclk H-tree came 48 ps slower than the mclk
  H-tree at the drop buffers once routed, while the mclk tap was set on
  estimates (0.8 to 1.4 ps apart).

Causes and next steps
---------------------

- The u_read lane_select fan-out (82 to 91 loads a buffer) is the setup,
  slew and clock-slew miss. It needs a placed buffer tree before the route
  or repair on routed wires in a second ECO round.
- The M2 rail shorts were already among top-signoff-2's 244 shorts, at the
  same points: the rail on the north partitions' lower edge meets their M2
  obstruction at one place per partition. The rails along those edges must
  stop short of the partitions, as the blocked rows now do.
- The shift window and the insertion need the taps trimmed on routed wires.

Partition and shared checks
---------------------------

The partition's sign-off was run again on the current RTL (run
chan-signoff-3): SIGNOFF PASS, 27 checks, setup +145.8 ps, power 4.69 mW,
as in chan-signoff-2. ``make check-layout`` then passes: SLVT 12.4% and
17.4%, partition utilization 58.3%, every channel within 12 um, and IR drop
over both levels 0.249% + 2.159% = 2.408% on VDD and 0.228% + 2.103% =
2.331% on VSS, against 3%.
