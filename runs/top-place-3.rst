top-place-3: the lookup cone's blockage from its own cells
==========================================================

The router's hot spot of top-signoff-2 (969 markers, 86 DRC markers, 71
shorts at x 370 to 390, y 70 to 100 um) lay just south of the partial
blockage meant for the status table's lookup cone. That blockage was a box
fixed to the die, and on the frozen outline the cone gathered beside it.

Fix
---

The cone is the fan-in of the lookup's outputs (lookup_ready, lookup_len,
lookup_code, lookup_poison) inside the east fence, without its registers:
2,342 cells on this netlist. After the first global placement its box (the
middle 96% of its cells in each direction) is drawn 10 um wider and held to
at most 70% density for the placement with timing. The placement stage
reports the signal pins per um2 in 4 um bins over the box, which the router's
supply holds to about 24.

The placement with timing then diverged (GPL-0305) four times, each for a
reason the log showed:

- the strips between die edge and partitions hold more fixed area than free,
  and as regions of their own they diverged, empty ones too. The strips' port
  buffers are now held at the middle of their port and partition pin, and the
  strip regions are removed;
- the top level outside the fences held only the macros' 2,145 tie cells and
  a few others, whose pins lie on the macros. Its overflow never fell under
  0.13 and the density penalty grew without end. The tie cells are held just
  outside their macro's edge beside the pin they drive, and the other loose
  cells at the middle of their nets' terminals;
- a second round from scratch, meant to follow the cone if it left its box,
  kept 3,732 um2 (84%) of its repair buffers, and the place stage started at
  -6.6 ns. There is one round, with the wider box;
- with the top level held, the repair buffers that the placement kept stayed
  where they were made (u_cpl/place18045 at x 8.9 um, its loads at x 367 um):
  8,536 nets over 100 um and -5.1 ns. The placement with timing now keeps no
  repair buffers.

Results
-------

.. list-table:: Lookup cone and placement, SS, func_f, placement parasitics
   :header-rows: 1

   * - figure
     - top-signoff-2's build
     - this build
   * - cone after the first placement
     -
     - 2,342 cells, 26.2 pins/um2 at most, 10 bins over 24
   * - cone after the placement with timing
     - 3,060 cells, 32.0 pins/um2 at most, 23 bins over 24 (its 3_1_gplace database, measured the same way)
     - 18.9 pins/um2 at most, 0 bins over 24, over x 363.7 to 379.6, y 41.3 to 139.0 um
   * - nets over 100 um after global placement
     - 1,750
     - 1,997
   * - place stage repair_design
     - 162 buffers
     - 3,877 buffers, 194 resized (+1.1% area)
   * - place stage setup before and after repair_timing
     - -23.1 ps, then met
     - -496.1 ps, then +0.1 ps

The spread cone costs setup before repair, since the lookup mux tree's wires
grow with it; repair closed it at placement. Whether the router's hot spot is
gone is judged at global and detailed route (run top-route-3).
