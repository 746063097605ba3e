PESSAC-RPK design review
========================

The plan was reviewed against the requirements before design work began. A
finding was kept only when a concrete case, worked through the plan, showed
the fault. Findings R1 to R10 come from the first review and S1 to S6 from a
second reading of the reset and clocking plan. C1 to C18 are faults that a
test, a flat check or a layout report found during closure, each of which
changed the design. E1 to E6 come from a review of the release 1.1 change
(the error interrupt), made the same way on its interface text, its RTL
patch, its constraint and its ECO steps. E7 to E9 are faults in release 1.1
found after that review, by analysis of the APB handshake at its resets and
by a workload of short lines. The specification carries
every fix below. A later change to the architecture is reviewed in the same
way and adds its rows here.

Tests are named by the model that ``make model`` runs, by the testbench run
and its plusarg, or by the project script or flow run.

.. list-table:: Findings
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - L0 (channel 0, 4 granules) goes alone, then L1 and L2 pass a rule that
       checked only H0 against phase B. The next cycle needs three reads on
       two lanes, and with L2 on channel 0 one macro port gets two addresses,
       so a word leaves with wrong granules and no poison.
     - high
     - The reads due in any cycle (phase B of the previous word and phase A
       of this one) are at most two, on distinct channels, for H0 and H1
       alike.
     - release pipeline model, ``+test=mixed``
   * - R2
     - {L0 (channel 0, 3 granules), L1 (channel 1, 1 granule)} goes, and L2
       on channel 0 then waits a cycle behind L0's phase B. The output is
       empty for a cycle with credits free although no two successive lines
       share a channel.
     - medium
     - H1 joins an H0 longer than 2 granules only if the third window entry
       is on another channel than H0.
     - release pipeline model, empty-cycle count of ``+test=mixed``
   * - R3
     - The planned workload alternated two channels at 0.2 lines per ns each,
       which gives 25.6 bytes per lclk cycle against 64, and its
       incompressible lines did not share a word.
     - medium
     - The workload rotates over all eight channels with enough entries
       outstanding and measures a steady-state window. A second sustained run
       mixes lengths 0 to 4.
     - ``+test=workload`` (``FIGURE out_bytes_per_cycle``),
       ``+test=workload_r``, ``+test=mixed``
   * - R4
     - The controllers and the link layer switch their muxes at other times
       than the block. In the gap of the block's mclk a controller sees a
       handshake that the block never sampled, or the block takes a beat
       twice. Flits and credits fail the same way.
     - high
     - Rate change as a handshake on ``rate_req``, ``rate_idle`` and
       ``rate_sel``, with the ready outputs and ``flit_valid`` held low while
       the muxes switch.
     - rate-switch simulation, message model, ``+test=rate``
   * - R5
     - A record or credit sent while the top's synchronized ``lrst_n`` still
       holds is lost, and the line later arrives as an orphan. After
       ``lrst_n`` alone, entry 9 is reused for tag 41 while tag 40's read is
       still in a controller, and tag 40's data leaves as tag 41.
     - high
     - ``ord_ready`` output. Expected entries become stale at ``lrst_n`` and
       hold ``ord_ready`` low until their status arrives or ``mrst_n``
       clears them. Initial credits are returned after ``ord_ready`` rises.
     - message model, ``+test=lrst``, ``+test=credits``
   * - R6
     - The controllers leave ``mrst_n`` two or three lclk edges before the
       top's lclk copy. A record taken in between either leaves as lost while
       its read is live, so its data later leaves under another tag, or is
       never marked and the release hangs.
     - high
     - ``ord_ready`` is low while the top's lclk copy of ``mrst_n`` is
       asserted. Every expected line without a status when it asserts, and
       every record taken between the pin's assertion and the fall of
       ``ord_ready``, leaves in order as a poisoned line of length 0.
     - message model, ``+test=mrst``, ``+test=resets``
   * - R7
     - Leg flops reset from behind the clock mux clear both legs, lclk stops,
       and the reset synchronizer then waits for edges that never come.
     - medium
     - The mux legs take no reset and settle from any state.
     - four-state reset simulation, rate-switch simulation
   * - R8
     - A partition sized at 58% from synthesized area ends at 68 to 78% once
       scan flops, repair buffers and the clock tree are added.
     - medium
     - The outline is sized from a trial run's placed and repaired area, and
       the die is derived again from it.
     - utilization check on the placed and the final partition
   * - R9
     - Status table, release, read issue and lane gates need 2,000 to 2,300
       um2 under 1,024 lane wires, and a 12 um channel between the macro rows
       offers about 3,000 um2.
     - medium
     - Status table, release and read issue move to the east end. Only lane
       gates and repeaters stay between the rows, and lanes may run over the
       macros on M5 to M7.
     - floorplan check in CI, global-route overflow of the top
   * - R10
     - The macro needs 50 ps of hold. With its clock up to 100 ps after the
       launching partition flops, each of about 2,600 macro inputs is 87 ps
       short at FF, some 13,000 hold buffers.
     - medium
     - Macro clock pins are hung on the register tree after the top's tree
       is built and arrive 0 to 50 ps before the launching flops.
     - flat timing (hold at FF on the macro write pins)
   * - S1
     - With reset assertion asynchronous and the reset used as data, an
       ``mrst_n`` falling near an mclk edge captures some address bits of a
       macro write in reset and others not, and the write corrupts another
       word.
     - high
     - Assertion and release are both synchronized, and the path from the
       synchronizer to its loads is timed.
     - flat timing, ``+test=resets``, ``+test=mrst``
   * - S2
     - After a rate change the block resumed before the controllers' and the
       link layer's muxes had switched, so a beat could be taken twice or a
       flit lost.
     - high
     - ``rate_done`` from the link layer, and ``rate_hold`` and ``rate_held``
       to and from each partition.
     - rate-switch simulation, message model, ``+test=rate``
   * - S3
     - Resetting the clock mux stops the clock that the synchronous resets
       need, and the two sides of a FIFO leave reset with their pointers
       misaligned.
     - high
     - The mux legs have no reset and settle from any state. Both sides of
       all partition FIFOs are reset by ``mrst_n`` only.
     - four-state reset simulation, ``+test=resets``
   * - S4
     - After ``lrst_n`` alone, stale entries could wait for statuses that
       were already consumed, or statuses could be replayed.
     - high
     - An entry becomes stale only if its status has not arrived.
       ``lrst_n`` leaves the partitions' FIFOs alone, and nothing is popped
       while ``sts_ready`` is low.
     - message model, ``+test=lrst``
   * - S5
     - The link layer could return its initial credits after ``mrst_n``
       alone and double them.
     - medium
     - Initial credits are returned after ``lrst_n`` only.
     - message model, ``+test=mrst``, ``+test=credits``
   * - S6
     - Write completions had no recovery after a reset of one domain.
     - medium
     - After ``mrst_n`` the link layer ends outstanding writes with an
       error, and completions in the partitions' FIFOs survive ``lrst_n``.
     - ``+test=mrst``, ``+test=lrst``
   * - C1
     - A status for a lost entry, or for a free entry while the top's lclk
       copy of ``mrst_n`` is asserted, sets the sticky ``orphan`` flag,
       although such a status can legally pop around an ``mrst_n``.
     - medium
     - The flag leaves out statuses for lost entries and for free entries
       under ``mrst_n``, as the status table lists them (commit 1bdbb91).
     - ``+test=errors``, which fails the two rows on the RTL before the fix
   * - C2
     - In shift both trees run on ``scan_clk``. A partition's crossings from
       mclk to lclk registers lose hold at FF once its lclk pin comes more
       than 8.6 ps after its mclk pin, and the top delivered it up to 58 ps
       late, which only flat timing showed (-51.6 ps).
     - high
     - The top's mclk partition chain is tapped to the lclk pins' arrival,
       the muxes' own difference taken out.
     - ``make check-flat-timing``, the tree report of run top-cts-3
   * - C3
     - A long top wire into a partition input took the partition's input
       buffer to 536 ps, which the partition's view, characterized at no
       input slew, did not show (-153.0 ps flat).
     - high
     - The partition's slow and typical views take their data inputs at
       40 ps and carry a 40 ps limit on each, so the top's repair buffers
       every wire into a partition to it.
     - ``make check-flat-timing``, the top's repair at placement (run
       top-place-3)
   * - C4
     - The row along a partition's band-side edge has its rail on the
       partition's edge, where no via reaches it, and a cell there read
       7.36% of drop on VSS.
     - high
     - Those rows were left empty over each partition's width, and are cut
       there since C7.
     - run top-grid-2, the sign-off's ir check
   * - C5
     - The H-tree shared the lane channel with the read buses, and the
       router detoured it up to 3.5 times its length (flat insertion
       643.9 ps against 590).
     - high
     - The trunk and H-tree run along the north partitions' edge, with a
       drop to each column, and only they and the top's own trees take M6
       and M7 as clock nets in global routing.
     - run top-cts-3, ``make check-insertion``
   * - C6
     - The status lookup's cone gathered beside a blockage fixed to the die,
       and its root left 969 router markers, 86 DRC markers and 71 shorts.
     - high
     - The blockage is drawn from the cone's own cells after the first
       global placement.
     - runs top-place-3 and top-route-3, the sign-off's routing, drc and lvs
       checks
   * - C7
     - The rail on a partition's edge and the one above the order macro lay
       half inside the block's obstruction, which the sign-off read as 10
       shorts on M2.
     - high
     - A partition stands one row clear of its strip, and the rows whose
       rail lies on a block's top or bottom edge are cut over the block
       before the grid is drawn. The grid stage stops if a rail still
       reaches into a block.
     - run top-grid-3 and the grid stage's own stop (FLW 21); the sign-off's
       routing and lvs checks have not yet read it
   * - C8
     - Each read lane select drives 256 AND-OR cells 100 to 180 um from its
       register, and repair strung them as chains of 70 to 90 loads a
       buffer: 524 ps to the last select pin, -89.0 ps of setup and 98 slew
       misses after the route.
     - high
     - The place stage builds a balanced buffer tree at each select's loads
       before its repair.
     - runs top-place-4 and top-route-4 (routed, not yet signed off), the
       sign-off's slack and electrical checks
   * - C9
     - The global router routes in two dimensions first, and the channel
       under the north partitions is full on the signal layers, so the
       tree's own nets, held to M6 and M7, were detoured up to 3.4 times
       their span, and the top's lclk registers came at 772.3 ps on average
       at SS against 590 ps aimed.
     - high
     - A stage of its own routes the tree's nets first, alone, globally and
       in detail; every other net is then routed around their wires, and
       the repair stage keeps the cells on them in place.
     - run top-groute-1; the stage's own stops (a marker left or a tree net
       without wires) and its tree report
   * - C10
     - In shift the top's two trees run on ``scan_clk`` but share nothing
       below its port buffer, so their on-chip variation took flat hold to
       -49.5 ps on the partitions' pointer synchronizers, which the
       partition alone, with one clock on both pins, passed.
     - high
     - The partition's shift constraints make each clock pin a clock of its
       own and put 70 ps of hold uncertainty between them.
     - runs top-shift-1 and chan-signoff-4; ``make check-flat-timing`` on
       the top built with that partition
   * - C11
     - A channel macro's clock pin is 25 fF, and each pair was driven by a
       BUFx4 behind a BUFx2's 57 um wire, routed among the signals: column
       2's chain ends were detoured to four times their span, and its write
       clocks came 61.5 to 74.5 ps after the partition registers that
       launch their data at SS.
     - high
     - Each macro chain ends in a BUFx12f feed with BUFx12f drivers, and the
       chains and the partition pin buffers' nets are routed with the
       tree, ahead of the signals.
     - run top-route-6; ``make check-insertion`` on its layout
   * - C12
     - The ECO's route kept every unchanged net's wires and, in the east
       end's congestion, stood at 774 markers from its fifth pass on; the
       repair's estimate of the nets that it changed came out 62 to 74 ps
       over the routed figure.
     - high
     - The ECO route takes the east end's wires off and routes it again
       from the guides where many nets changed, and a second round of
       repair works on the first round's extracted wires.
     - runs top-eco-1 and top-route-6
   * - C13
     - In shift the three generated clocks come from ``scan_clk`` through
       an ICG held enabled by ``test_mode``, through which OpenSTA passes no
       rising edge. The flow's sessions timed them from the mux outputs
       with no source latency, while the sign-off counts 50.0 ps up to
       lclk's mux and 100.5 ps up to pclk's at SS, so the ECO read +33.4 ps
       of hold on ``scan_in[15]`` to ``u_apb/request_clear[1]`` where the
       sign-off read -12.7 ps.
     - high
     - The ECO's ``shift_slow`` step loads SS alone and sets each generated
       clock's source latency from its ICG's clock-pin arrival and the
       rising arcs of the ICG and the OR gate, then repairs shift hold.
     - run top-eco-2 (the same path read -15.5 ps with the latency set);
       the sign-off's shift hold at SS in run top-route-7
   * - C14
     - The partition's views carry no OCV of the partition's own tree, so
       the top read hold 10.3 ps better than flat timing on the macro write
       pins (top +6.1 ps, flat -4.2 ps at FF). On the AXI inputs (flat
       -1.1 ps) the gap turned out to be the hold budget's reference
       instead: the flat check starts the port at the partition copy's
       mean register arrival, the top's SDC at its pin plus 110 ps, 47 ps
       later on ch1 (run top-route-7). That gap stays, since the two count
       from different references; C18 aims the AXI input pins 15 ps higher
       for it, and flat AXI input hold on the release layout is +5.2 ps at
       FF (run release-1.0).
     - medium
     - The top's hold repairs aim at 18 ps in the tree and global-route
       stages and at 15 ps in the ECO; the ECO's judges keep their 5 ps.
     - runs top-eco-2 and top-route-7; ``make check-flat-timing``
   * - C15
     - Aimed at the middle of the 0 to 50 ps window, the routed macro write
       clocks came 20.2 ps late to 10.2 ps early at SS: the routed chains
       run 10 to 15 ps later than the tree stage's estimate, and each
       macro's launching flops spread over about 17 ps.
     - medium
     - The tree aims the macro clocks one delay cell further ahead (50 ps
       before the partition registers, against 25).
     - run top-route-7; ``make check-insertion``
   * - C16
     - Setup at SS kept missing after the ECO on paths out of a few of the
       top's lclk registers: u_release's ``lookup_index`` and
       ``g_arriving`` through the status table to the release window
       (-45.0 ps, top-signoff-6), u_order's ``arrival_index`` to its
       staging (-34.8 ps) and the lclk reset synchronizer to ``ord_ready``
       (-11.3 ps), while the paths into those registers had 67 to 818 ps
       and the window registers clock at 553 to 562 ps, too late for a
       later capture under the 590 ps limit.
     - medium
     - Useful skew: those registers hang on leaves of their own one stage
       up the lclk tree, 50 ps before the other top registers (u_read's
       lane selects 25 ps).
     - run top-route-8; ``make check-insertion``
   * - C17
     - After the ECO's route, setup at SS came out 47 to 97 ps under the
       ECO's own figure in every build: in build 10 the window paths read
       +41.0 ps on the ECO's estimate and -56.4 ps routed. The nets that the
       ECO changes lose their wires and are estimated from their placement,
       and on build 10 they routed at 1.22 times that estimate, 1.36 times
       in u_status, where the binding paths run.
     - high
     - The ECO's func_f step estimates the wires of the nets that it
       changes at 1.3 times the kit's R and C a micron; the other steps
       and the judges keep the kit's figures. On build 10's route the ECO
       then ends at -1.9 ps at SS against -56.4 ps.
     - run top-eco-3; the ECO's judges on extracted wires
   * - C18
     - After the ECO (top-signoff-8) 28 pins were over the 320 ps slew
       limit at SS and 44 at FF, setup missed by 1.9 ps, and flat AXI input
       hold by 1.6 ps. Nets of 59 to 89 loads (the scan enables of
       u_release, and u_status/net19871 on the missing setup path) routed as
       one chain on M2, their loads at 330 to 345 ps behind a driver at
       36 ps; an OR4x1 that repair_timing cloned drove 10 loads over 74 um
       at 340 ps, after the ECO's slew pass; the top read the AXI input
       paths 24.2 ps better than flat timing.
     - medium
     - The ECO's func_f step splits every net of more than 24 loads with a
       load over 200 ps on the extracted wires into groups of at most 16,
       each behind a buffer of its own, and runs its slew repair again after
       repair_timing; a second ECO round repairs the pins that the first
       round's route left over their slew limit, on extracted wires, and
       routes them; the partitions' AXI input pins aim at 30 ps of hold at
       the top, 15 ps over the others.
     - run top-eco-4; the ECO's judges; the release run's sign-off and
       ``make check-flat-timing``
   * - E1
     - Test mode is left with ``lrst_n`` alone. The APB's pclk side keeps
       what shift left in it: with ``request``, ``pending`` and
       ``request_write`` at 1, ``request_index`` at 7 and ``request_clear``
       at 111, lclk applies a write that nobody issued at the third edge
       after its reset releases (``INT_ENABLE`` becomes 111), and pclk
       answers with ``apb_pready`` while ``apb_psel`` is low.
     - medium
     - The interface (Test) requires the power-up reset, all three pins,
       after test.
     - not tested: the bench leaves test mode only through the power-up
       reset
   * - E2
     - The ECO's sign-off configuration lacks a frozen table, so nothing
       holds the outline, pins, clock tree and placement of the release.
     - medium
     - The configuration's frozen table starts at the release's final
       database and keeps outline, placement, clock tree and pins, with
       the added and removed cells and the new port excepted.
     - the ECO's sign-off (frozen)
   * - E3
     - The patch finds an input of ``top_apb`` by the pin of a cell that
       read it in the released netlist. The release's timing repair swaps
       like pins, so a NAND2 with ``lrst`` on A and ``error_event[1]`` on B
       after synthesis may carry them the other way round, and the new
       flops would then be reset by ``error_event[1]``.
     - medium
     - Each input is taken as the net that most of its released loads come
       from, back through buffers, and the patch stops on a tie.
     - the ECO's log (votes); the ECO's sign-off (equiv)
   * - E4
     - The ECO repairs the new nets once, on the placement estimate, and
       never again after their route, although the release's ECO needed a
       second round on extracted wires for 55 slew pins. The new nets cross
       the die (the 32 ``snapshot`` to ``apb_prdata`` paths, the
       ``request_*`` fields, and ``irq`` to the west edge).
     - medium
     - Slew is repaired again after the setup repair, and a second round
       repairs slew, setup and hold on the first route's extracted wires
       and routes again.
     - the ECO's judges and sign-off
   * - E5
     - A write of ``INT_ENABLE`` across ``lrst_n`` applies at an lclk edge,
       the reset asserts before pclk sees the acknowledge, and the write
       applies again after the release: ``irq`` is high for one lclk cycle
       before the reset, which the interface did not allow.
     - low
     - The acknowledge holds through the lclk reset (E7), so the write
       applies once, before the reset or after it. The interface
       (Concurrent requests, APB) gives ``irq`` high for one to three
       cycles when it applies before.
     - ``+test=resets`` (its ``apb_lrst`` sweep of ``INT_ENABLE`` and
       ``ERROR`` writes over every lclk cycle of the handshake)
   * - E6
     - A flag set at edge E and cleared by a write at E+1 gives an ``irq``
       pulse of one lclk cycle (1 ns in F), and the interface gave no
       minimum width.
     - low
     - The interface (Interrupt) states that ``irq`` can be high for a
       single cycle, that the interrupt controller may miss it, and that
       a handler may read ``ERROR`` as 0.
     - not tested: the bench checks a one-cycle low of ``irq``
       (``+test=credits``), not a one-cycle high
   * - E7
     - A read of ``LINES`` is acknowledged and pclk has seen the
       acknowledge when ``lrst_n`` falls. The lclk reset clears the request
       synchronizer and ``acknowledge``, and after the release lclk takes
       the request that pclk still holds as a new one, loading the snapshot
       0.5 ns before the pclk edge that loads ``apb_prdata``. In silicon
       the 32 flops can take a mix of the old and new values, since the
       path has only a maximum delay.
     - high
     - ``acknowledge`` is not reset and holds its level through the lclk
       reset and for the two edges after it at which the request
       synchronizer still reads 0.
     - ``+test=resets`` (``apb_lrst``) for the values at the ports;
       ``make check-apb-snapshot`` for the hold of the snapshot, which
       fails on the unmended unit (``make eco-check-apb-fault``)
   * - E8
     - With ``test_mode`` high, lclk and pclk are both ``scan_clk`` and
       ``prst_n`` may last 30 ns. pclk's acknowledge synchronizer reads 0
       for two edges after the reset while lclk still holds the acknowledge
       of the request that the reset ended, so a transfer taken again at
       the first edge after the reset is answered by that acknowledge and
       returns the old snapshot.
     - medium
     - ``setup_missed`` falls one edge after the transfer that it lets in,
       and the request waits for it.
     - not tested in the project's bench, which runs no ``prst_n`` inside a
       transfer in test mode
   * - E9
     - The sustained-output figure came from incompressible lines, each of
       which fills a word alone, so it never measured two lines in one
       word nor the order queue near 256 records.
     - medium
     - The workload of release 1.1's bench mixes every code, keeps up to
       256 reads outstanding and returns credits in any cycle outside a
       rate change. The goal is not met on that traffic (specification,
       Latency and throughput), and signoff/pending lists it.
     - ``+test=workload``, ``+test=workload_r``
