top-eco-4: fan-out, slew after the setup repair, a slew round, AXI hold
=======================================================================

The seventh attempt at setup at SS in func_f, and the second at slew, on
the ECO alone. top-signoff-8 (build 12) had missed setup by 1.9 ps on one
endpoint, 28 pins over the 320 ps slew limit at SS and 44 at FF, and flat
timing had AXI input hold at -1.6 ps at FF. Build 15 is a copy of build
11 (the clean build of commit aa39c8d) up to its main route, whose
database is the same file as build 12's; the ECO ran on it.

What was read
-------------

OpenROAD sessions on build 12's ECO database with its extracted SPEF, at
SS and FF, walking each slew pin back to its driver, and the sign-off's
own SPEF of the same layout (the same wires: the two files differ in
their header only, and read the same slews).

.. list-table:: Slew pins of top-signoff-8 and their nets
   :header-rows: 1

   * - pin
     - slew
     - net
     - cause
   * - ``u_release/word[36]`` SE and 33 other scan enable pins
     - 345.0 ps at FF, 323.0 ps at SS
     - 62 loads of the repeater wire26128 (BUFx24, 35.6 ps at its
       output), 12.5 fF of wire over 10 by 27 um
     - the loads routed as one chain on M2 (46 ohm a um); every net of
       that scan enable tree has 59 to 89 loads
   * - ``clone21503/A``, ``u_status/_15497_/C``
     - 330.1 ps at FF
     - 65 loads of ``u_status/wire19872`` (BUFx16f, 35.8 ps), 30.7 fF
       over 21 by 49 um
     - the same; this net is on the setup path that missed,
       ``u_order/arrival_index[8]`` to ``u_order/flag_dup_record``
   * - ``u_status/_15119_/A2`` and 9 more
     - 339.7 ps at SS
     - 10 loads of clone25927, an OR4x1 that repair_timing cloned,
       26.1 fF over 9 by 74 um
     - the ECO's slew repair ran before repair_timing and never saw it
   * - ``input3342/A``
     - 320.7 ps at SS
     - the port ``ord_tag[2]``
     - a long port wire

On build 11's main route 86 nets of at least 24 loads had a load over
200 ps on their extracted wires. For the AXI inputs, the top read
``ch1_rdata[54]`` to ``u_chan1/axi_rdata[54]`` at +22.6 ps of hold at FF
and flat timing read the same path, into ``u_chan1``'s register
``g_r_slot[0].data[54]``, at -1.6 ps: 24.2 ps apart, as the top counts
the budget from the partition's clock pin and view and the flat check
from the copy's registers (24.1 ps on top-signoff-6).

What changed (flow/rpk_top/eco.tcl, flow/rpk_top/rules.mk)
----------------------------------------------------------

- The func_f step splits each net of more than 24 loads with a load over
  200 ps on the extracted wires: its loads are halved along the longer
  side of their extent until each group has at most 16, and a BUFx6f at
  the centre of each group drives it. 84 nets, 413 buffers.
- The func_f step runs its slew repair again after repair_timing (30
  slew violations on the estimate, 7 buffers).
- The partitions' AXI input pins aim at 30 ps of hold at the top, 15 ps
  above the other endpoints (572 delay cells in the func_f step).
- A second ECO round: a slew step on the first round's extracted wires
  repairs every pin over its limit and within a margin of it, on the
  scaled estimate, with no timing repair, and a route of the changed
  nets. The final database is that round's.

Figures, the ECO's judges on extracted wires
--------------------------------------------

.. list-table:: Judges of the ECO databases (ps)
   :header-rows: 1

   * - database
     - func_f setup SS
     - func_f setup FF
     - func_r setup SS
     - shift setup SS
     - hold SS
     - hold FF
     - slew pins
   * - build 12, first round routed (top-eco-3)
     - -1.9
     - 140.0
     - 139.7
     - 206.6
     - 30.4
     - 15.0
     - 55
   * - build 15, first round routed
     - +1.7
     - 135.3
     - 204.5
     - 212.1
     - 39.9
     - 15.8
     - 12 (worst input3334/A, 391.6 ps)
   * - build 15, second round, no margin
     - +1.7
     - 135.3
     - 204.5
     - 212.1
     - 39.9
     - 15.8
     - 1 (``u_status/_13677_/A``, 322.2 ps; 319.2 ps before the round)
   * - build 15, second round, 5% margin
     - +1.6
     - 135.3
     - 204.5
     - 212.1
     - 39.9
     - 15.8
     - 0 (worst slack +1.0 ps)

The first round's route of build 15 took 26.8 minutes on eight threads
and left 0 markers. The second round changed 13 cells with the 5% margin
(5 with none), routed 20 nets again (8 with none) in 19.0 minutes and
left 0 markers.

The 12 pins after the first round: ``u_status/_15119_/A2`` and the 9
other loads of clone26293, again an OR4x1 that repair_timing made, on 10
loads over 74 um and 27.7 fF of routed wire (357.5 ps), which the slew
repair after repair_timing had under its limit on the estimate;
``input3334/A`` behind the wire of the port ``ord_tag[0]`` (391.6 ps); and
``u_cpl/wire20607/A``, 92 um from the partition output
``u_chan5/cpl_id[1]`` (321.3 ps).

How build 15 was run
--------------------

The first round ran under make on an earlier state of eco.tcl whose first
round's code is that of commit 204b813; the second round was first run
with no margin and then again with 5%, by hand, with the commands that
make runs. Build 15's stamps were then rewritten by make's own stamp
script to the files of commit 204b813, so that make took the final stage
from there. This build is a trial; the release run builds commit 204b813
from an empty build folder.

Sign-off of build 15 (run top-signoff-10)
-----------------------------------------

``signoff run signoff/rpk_top.toml -j 4`` on build 15, against the
pending list of commit 204b813, which still held the slack and electrical
rows: SIGNOFF FAIL, 26 checks passing, and the two failures were that
slack and electrical had nothing failing under their pending rows. Open:
sdc (the limit of the tool, the same six AXI items) and record (figures
against top-signoff-1's). Figures: setup at SS +1.6 ps in func_f
(u_release ``g_arriving[0].chan[0]`` to ``window[57]``), +204.5 ps in
func_r, +212.1 ps in shift, the ord_ready output +30.6 ps; hold +15.8 ps
at FF and +39.9 ps at SS; no pin over the slew limit, the worst
``u_read/_4657_/A`` at 319.0 ps at SS (within the second round's 5%
margin on the extracted wires, which the slew step's repair, working on
its estimate, left as it was) and ``u_release/_5699_/B`` at 298.2 ps at FF;
5,689.6 um2 of cells, 264.8 mW, 914,495 um of wire, 0 DRC markers.

``make check-flat-timing`` on build 15 passes: setup +1.6 ps at SS, AXI
input hold +5.2 ps at FF (ch4_rdata[122]), AXI port setup +207.0 ps at
SS, order port setup +23.9 ps at SS, the macro write pins' hold +5.3 ps
at FF, shift port hold +28.6 ps at SS. The other own checks were not run
on build 15.
