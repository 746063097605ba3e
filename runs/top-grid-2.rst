top-grid-2: the VSS spot and the macro feed
===========================================

Static IR drop of top-signoff-2 read 2.75% on VDD at u_mem_ch6_2 and 7.36% on
VSS at place11238 (x 295.5, y 167.9 um), against the top's share of 2.4%. The
trials below solve the drop the way sign-off does, on a copy of that run's
final database, with sign-off's layer resistances and cell powers (each macro
at its Liberty power plus 1.2 mW, about 6.2 mW) and the 426 feed points a rail.
The harness read 2.75% and 7.36% on the unchanged grid, as sign-off did.

Cause of the VSS spot
---------------------

place11238 sits in the row on the bottom edge of u_chan3. That row's VSS rail
lies exactly on the partition's edge (y 167.94 um), half inside the partition's
M1 to M5 obstruction, so pdngen places no via on it anywhere under the
partition, and the top's M5 VSS straps stop one rail short. The rail segment is
fed only in the 4.3 um gaps between partitions and at the east end, about
82 um apart, and the drop along it peaked at 51.5 mV in mid-span. The
partition's own rails start 1.08 um inside it and do not feed this row. The
same holds on every partition edge; only the band side of u_chan2 and u_chan3
carried enough load to show.

Fix
---

- The row along each partition's edge on the macro band's side is blocked
  over the partition's width, and its 52 tap cells are removed. The strip rows
  on the die's side stay open, since the port buffers need them (blocked, they
  left global placement no room, GPL-0301).
- The M6 pattern starts at 5.72 um instead of 2.7 um, so that three M6 pairs
  cross every macro and no strap lies half over a partition's M5 pin end.
- The macro M5 straps are 0.216 um wide every 1.8 um (offset 1.34 um) instead
  of 0.12 um every 2.16 um, so each M6 crossing takes four V5 cuts. The grid
  stage stops if a macro has fewer than 12 M5-M6 vias on a rail, and was seen
  to stop on the old offset and straps.

.. list-table:: Trials on top-signoff-2's cells
   :header-rows: 1

   * - grid
     - VDD
     - VSS
     - worst instance
   * - as in top-signoff-2
     - 2.75%
     - 7.36%
     - u_mem_ch6_2, place11238
   * - edge rows blocked, cells legalized again
     - 2.75%
     - 3.47%
     - u_mem_ch6_2, order macro
   * - and M6 offset 5.72 um, macro M5 0.216 um every 1.8 um (applied)
     - 2.14%
     - 2.09%
     - order macro (channel macros 1.92% and 1.85%)
   * - and M7 straps over the macros
     - 3.78%
     - 3.64%
     - rejected, they cut the top's M7 straps
   * - and M6 0.416 um wide
     - 3.71%
     - 4.00%
     - rejected, the north strip lost its M5-M6 vias
   * - applied, fed every 5.4 um on M7 (diagnostic only)
     - 0.92%
     - 0.95%
     -

The diagnostic shows that over half of the remaining drop lies along M7
between the chip's M8 rows, and the order macro is worst because neither feed
row crosses it. Global routing resources fall 1.3% on M5 and 0.2% on M6; over
the macros, M5 use in top-signoff-2 was 7%.

Not checked here: placement, routing and timing on the new grid, and the
sign-off's DRC and LVS on the wider straps and the empty rows. Those come with
the next top build.
