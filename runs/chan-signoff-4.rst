chan-signoff-4: the partition with each clock pin a clock of its own in shift
=============================================================================

Run top-shift-1 traced flat shift hold at the top (-49.5 ps at SS, -33.7 ps
at FF) to the status FIFO's pointer synchronizers inside each partition: the
top's lclk and mclk trees share nothing below scan_clk's port buffer, and
5% on-chip variation on each of them is more than the partition's window
between its two pins. In shift the partition's SDC now makes each pin a
clock of its own on scan_clk's waveform (scan_clk at lclk, scan_clk_m at
mclk) and puts 70 ps of hold uncertainty on paths between them, in place of
the clocks' own 10 ps; the scan ports are timed against the clock of the
chain that each serves (commit 3ee02a9).

The partition was built again from its shift repair on (build of commit
08e6202, the partition's inputs as at commit 3ee02a9). The repair found 54
endpoints, the pointer synchronizers and the lclk flops that scan_en
reaches, and inserted 90 hold buffers.

.. list-table::
   :header-rows: 1

   * - figure
     - chan-signoff-3
     - chan-signoff-4
   * - setup, func_f SS
     - +145.8 ps
     - +143.9 ps
   * - hold, FF, functional modes
     - +6.1 ps
     - +6.4 ps
   * - hold, FF, shift (70 ps between the two pins' clocks)
     - +6.1 ps (one clock on both pins)
     - +0.3 ps
   * - cell area
     - 3,693.3 um2
     - 3,699.5 um2
   * - power
     - 4.69 mW
     - 4.69 mW

signoff 1.6d, 4 cores, without --record (its record check passes against
the figures recorded from chan-signoff-2):

.. code-block:: text

   SIGNOFF PASS rpk_chan: 27 passed; not applicable: frozen, macros, antenna,
   rebuilt, levels, goals, faults

The flat shift hold at the top on this partition is judged on the top's
build of the same commit, with ``make check-flat-timing``.
