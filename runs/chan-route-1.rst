rpk_chan global and detailed route
==================================

The partition was routed on the tree of chan-cts-2 with the lclk delay cells
and shift repair of chan-shift-1. Global routing on M2 to M5, with the
stock adjustment of 0.25, left no overflow and half of M2 and M3 in use::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M2              145514         72102           49.55%             0 /  0 /  0
  M3              221073        114965           52.00%             0 /  0 /  0
  M4              169474         33196           19.59%             0 /  0 /  0
  M5              163214         12060            7.39%             0 /  0 /  0
  Total           699275        232323           33.22%             0 /  0 /  0

Repair on the global-route wires added 141 hold buffers and changed no
setup path. Detailed routing converged in seven iterations (6,323, 745,
388, 6, 1, 1 and 0 markers) in 14.5 minutes on four threads. The antenna
check found nothing, as the kit's technology file has no antenna rules.

Extraction moved the clocks and the slack little. The mclk insertion, which
global routing estimated at 227 ps at the slow corner, is 203 ps once
extracted, because the leaf wires came out shorter than the estimate.

.. list-table:: Stages, func_f unless named, slack in ps
   :header-rows: 1

   * - stage
     - setup, slow
     - hold, fast
     - mclk insertion, slow
     - mclk skew, slow
     - area (um2)
   * - tree and repair
     - 208.6
     - 4.7
     - 184 to 220
     - 36
     - 3,592
   * - global route and repair
     - 197.1
     - 5.0
     - 186 to 227
     - 41
     - 3,604
   * - extracted, func_f
     - 211.2
     - 2.9
     - 167 to 203
     - 36
     - 3,604
   * - extracted, func_r
     - 412.6
     - 2.9
     -
     -
     -
   * - extracted, shift
     - 838.9
     - 2.9
     -
     -
     -

Total negative slack is zero in every mode at both corners. The hold
margin of 5 ps shrank to 2.9 ps at the fast corner once extracted, which
leaves less than the 4 to 6 ps that flat timing at the top is expected to
take. The insertion figures include the SDC's port driver, 18 ps at the slow
corner once extracted.

Sign-off
--------

``signoff run signoff/rpk_chan.toml`` passed slack, routing, drc, lvs,
placement, grid, equivalence with the RTL and the synthesized netlist,
crossings and the constraints. It failed clocks on one pin::

  slew/func_f/TT  60.1 ps (at most 60), u_line_asm.g_slot[3].data[94]$_DFF_P_/CLK; 1 of 4945 pins over

That register hangs on ``u_line_asm.g_slot[3].gclk_copy1_leaf_0``, a leaf
of 16 registers whose box is 87 um around (half its perimeter), since the
line assembly's registers lie all over the partition. 46 of the 308 leaves
spanned more than 20 um. Its worst hold slack was 2.9 ps at the fast
corner, and every check that needs the bench (bench, coverage, mutants,
gatesim, power, ir) stopped because ``rtl/top_order.sv`` does not exist
yet. The next run (chan-route-2) limits the span of a leaf and raises the
hold margin.
