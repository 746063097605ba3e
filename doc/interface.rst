PESSAC-RPK interface
====================

``rpk_top`` takes the AXI4 read data and write responses of eight channel
controllers, packs each read line into zero to four granules of 16 bytes and
sends the lines to the link layer in 64-byte flit words, in the order of the
link layer's order records and under its credits. Write completions ride in
the same words without waiting for that order. Inside, ``rpk_chan`` is
hardened once and placed eight times, so its ports are given here as well.
The line codes, their values and the content of each granule are those of the
specification, section Line encoding.

Conventions
-----------

Every signal is active high except the three resets. On a valid and ready
pair a transfer takes place at a rising edge of the pair's clock at which both
are high. In the tables, lclk and mclk are the outputs of the block's two clock
muxes, which pass ``lclk_f`` or ``lclk_r`` (``mclk_f`` or ``mclk_r``) as
``rate_sel`` selects. The link layer and the controllers clock their side of
these ports from muxes of their own on the same PLL outputs. Bit fields of the
two-lane ports are indexed by lane or slot i, so ``ord_tag[8i+7:8i]`` is the
tag of lane i. Where a rule counts edges, edge k is the k-th rising edge of
the named clock after the edge or event that the rule names.

Ports of rpk_top
----------------

Clocks, resets and rate change
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 16 8 8 16 52

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``lclk_f``
     - in
     - 1
     - clock
     - link PLL output for mode F, 1.000 ns
   * - ``lclk_r``
     - in
     - 1
     - clock
     - link PLL output for mode R, 2.000 ns
   * - ``mclk_f``
     - in
     - 1
     - clock
     - memory PLL output for mode F, 1.250 ns
   * - ``mclk_r``
     - in
     - 1
     - clock
     - memory PLL output for mode R, 1.667 ns
   * - ``pclk``
     - in
     - 1
     - clock
     - APB clock, 10 ns
   * - ``scan_clk``
     - in
     - 1
     - clock
     - shift clock, 10 ns, used only while ``test_mode`` is high
   * - ``lrst_n``
     - in
     - 1
     - asynchronous
     - reset of the link domain, shared with the link layer
   * - ``mrst_n``
     - in
     - 1
     - asynchronous
     - reset of the memory domain, shared with the channel controllers
   * - ``prst_n``
     - in
     - 1
     - asynchronous
     - reset of the APB domain
   * - ``rate_req``
     - in
     - 1
     - asynchronous
     - rate that the link layer asks for (0 is F, 1 is R)
   * - ``rate_sel``
     - in
     - 1
     - asynchronous
     - select of both clock muxes (0 is F, 1 is R)
   * - ``rate_done``
     - in
     - 1
     - asynchronous
     - the link layer's and the controllers' muxes report ``rate_sel``
   * - ``rate_idle``
     - out
     - 1
     - lclk
     - the block is quiet and the muxes may switch

AXI read data and write response, channel N
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Each of the eight channels (N = 0 to 7) has these ports, all at mclk.

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 64

   * - port
     - dir
     - width
     - meaning
   * - ``chN_rvalid``
     - in
     - 1
     - read beat offered
   * - ``chN_rready``
     - out
     - 1
     - read beat accepted
   * - ``chN_rid``
     - in
     - 5
     - reorder entry of the burst (0 to 31)
   * - ``chN_rdata``
     - in
     - 128
     - beat data
   * - ``chN_rresp``
     - in
     - 2
     - beat response, anything but OKAY (2'b00) poisons the line
   * - ``chN_rlast``
     - in
     - 1
     - last beat of the burst
   * - ``chN_bvalid``
     - in
     - 1
     - write response offered
   * - ``chN_bready``
     - out
     - 1
     - write response accepted
   * - ``chN_bid``
     - in
     - 8
     - write ID, passed on unchanged
   * - ``chN_bresp``
     - in
     - 2
     - write response, passed on unchanged

A beat is taken at an mclk edge at which ``chN_rvalid`` and ``chN_rready``
are high. ``chN_rready`` comes from a flop and does not wait for
``chN_rvalid``. It is low while the partition is in reset, while a rate change
or the top's lclk reset holds the partition, and while the line path is full
because the partition's status FIFO cannot drain. The controller must keep its
beat on the port until it is taken, as AXI requires.

A burst is four beats (ARLEN 3) under one RID, without interleaving, and beat
k (k = 0 to 3) carries bits ``128k+127:128k`` of the line. Shorter or longer
bursts and interleaved RIDs poison the line as the specification, section AXI
input, describes. In these cases the bits of beats that were not received are
zero. After beat 4 without RLAST, beats are dropped up to and including the
next RLAST, unless a beat with another RID comes first, which starts a new
line.

A write response is taken at an mclk edge at which ``chN_bvalid`` and
``chN_bready`` are high. ``chN_bready`` is low while the partition is in reset
or held, and while its completion FIFO is full. Responses of one channel leave
in the order in which they were taken. Beats and write responses of one
channel are taken independently, in the same cycle or apart.

Order records
^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 10 56

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``ord_valid``
     - in
     - 2
     - lclk
     - bit i is high when lane i carries a record
   * - ``ord_tag``
     - in
     - 16
     - lclk
     - tag of lane i in bits ``8i+7:8i``, returned with the line
   * - ``ord_chan``
     - in
     - 6
     - lclk
     - channel of lane i in bits ``3i+2:3i``
   * - ``ord_entry``
     - in
     - 10
     - lclk
     - reorder entry of lane i in bits ``5i+4:5i``, the RID of the read
   * - ``ord_ready``
     - out
     - 1
     - lclk
     - records may be sent in this cycle

The link layer sends one record for each read when it issues the read. A
record on lane i is taken at an lclk edge at which ``ord_valid[i]`` and
``ord_ready`` are high. The block does not hold a record that it has not
taken, so the link layer offers records only in cycles in which ``ord_ready``
is high, and each record for one cycle only. When both lanes are valid, lane 0
is the older record. Either lane may be valid alone (``ord_valid`` of 2'b01 or
2'b10).

``ord_ready`` is formed from flops only (a registered ready and the two
synchronized resets), so no input reaches it within the cycle. It is high
when the top's lclk logic has been out of reset for two edges and its lclk
copy of ``mrst_n`` for three, no entry is stale, no rate change holds and the
staging FIFO in front of the order macro has room for two records. Outside the
resets, stale entries and rate changes it therefore falls for exactly one cycle
at a time, since no record is taken in that cycle and the staging FIFO then
has room again.

A taken record sets the expected bit of table entry ``chan*32 + entry`` and
joins the order queue. Lines leave in the order in which their records were
taken. A record that is dropped (see Concurrent requests) leaves no line. The
tag is not checked and is returned with the line as it came. Since each
record that is kept holds its own entry, at most 256 records are in the queue.

Flit output and credits
^^^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 10 54

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``flit_valid``
     - out
     - 1
     - lclk
     - a word is sent in this cycle
   * - ``flit_data``
     - out
     - 512
     - lclk
     - four granule slots
   * - ``flit_line_valid``
     - out
     - 2
     - lclk
     - line i present
   * - ``flit_line_tag``
     - out
     - 16
     - lclk
     - tag of line i in bits ``8i+7:8i``
   * - ``flit_line_len``
     - out
     - 6
     - lclk
     - granule count of line i (0 to 4) in bits ``3i+2:3i``
   * - ``flit_line_code``
     - out
     - 8
     - lclk
     - code of line i in bits ``4i+3:4i``
   * - ``flit_line_poison``
     - out
     - 2
     - lclk
     - line i is poisoned
   * - ``flit_cpl_valid``
     - out
     - 2
     - lclk
     - completion j present
   * - ``flit_cpl_chan``
     - out
     - 6
     - lclk
     - channel of completion j in bits ``3j+2:3j``
   * - ``flit_cpl_id``
     - out
     - 16
     - lclk
     - BID of completion j in bits ``8j+7:8j``
   * - ``flit_cpl_resp``
     - out
     - 4
     - lclk
     - BRESP of completion j in bits ``2j+1:2j``
   * - ``flit_credit``
     - in
     - 1
     - lclk
     - one credit returned in this cycle

Each lclk cycle with ``flit_valid`` high carries one word, and there is no
ready. The other flit outputs have no meaning while ``flit_valid`` is low,
except that ``flit_line_valid`` and ``flit_cpl_valid`` are then low.

APB
^^^

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 10 56

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``apb_psel``
     - in
     - 1
     - pclk
     - select
   * - ``apb_penable``
     - in
     - 1
     - pclk
     - access phase
   * - ``apb_pwrite``
     - in
     - 1
     - pclk
     - write when high
   * - ``apb_paddr``
     - in
     - 12
     - pclk
     - byte address
   * - ``apb_pwdata``
     - in
     - 32
     - pclk
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - pclk
     - read data
   * - ``apb_pready``
     - out
     - 1
     - pclk
     - transfer ends in this cycle
   * - ``apb_pslverr``
     - out
     - 1
     - pclk
     - transfer ends with an error

The port follows APB3. A transfer is a setup cycle (``apb_psel`` high,
``apb_penable`` low) followed by access cycles (both high) up to and including
the cycle in which ``apb_pready`` is high. ``apb_prdata`` and ``apb_pslverr``
are valid only in that last cycle, and ``apb_pready`` is low outside it. The
register map is given under Registers.

Interrupt
^^^^^^^^^

``irq`` is new in release 1.1. Release 1.0 has no such port.

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 10 56

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``irq``
     - out
     - 1
     - lclk
     - error interrupt, high while an ``ERROR`` flag and its ``INT_ENABLE``
       bit are both set

``irq`` is driven straight from an lclk flop, so it never glitches. At
every lclk edge it takes the OR, over bits 3 to 1, of ``ERROR`` AND
``INT_ENABLE`` bit by bit, as both registers are after that edge, so it
rises and falls at the same edge as the flag or enable bit that changes it.
For example, a credit that sets ``credit_overflow`` (see the ``ERROR``
table) raises ``irq`` at the second lclk edge after the edge that takes
the credit, when its enable bit is set. Its reader is the
interrupt controller of the part, which runs in another clock and
synchronizes it, so ``irq`` is timed like ``rate_idle``, as an asynchronous
output. The interrupt is a level: it stays high until software clears the
flag or the enable bit. It can be high for a single lclk cycle, when a flag
is cleared at the edge after it sets or when ``lrst_n`` follows a write
that enabled it (see Concurrent requests), so the interrupt controller may
miss such a pulse, and a handler that it calls may read ``ERROR`` as 0.

Test
^^^^

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 12 54

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``test_mode``
     - in
     - 1
     - static
     - ``scan_clk`` drives all clock trees
   * - ``scan_en``
     - in
     - 1
     - scan_clk
     - shift when high
   * - ``scan_in``
     - in
     - 16
     - scan_clk
     - chain inputs
   * - ``scan_out``
     - out
     - 16
     - scan_clk
     - chain outputs

In the functional modes ``test_mode``, ``scan_en`` and ``scan_in`` are low.
In the RTL the partitions' chains run from ``scan_in`` to ``scan_out``, and
``scan_out[15]`` is driven low. The top's own flops are stitched into the
chains by the flow (see the specification, section Scan chains).

With ``test_mode`` high the flop that drives ``irq`` is in a scan chain, so
``irq`` follows the chain's contents while ``scan_en`` is high and what
the flop captures while it is low. The part must mask ``irq`` while ``test_mode`` is
high, and it must apply the power-up reset (all three resets, see Resets)
after test before it uses the block again. ``lrst_n`` alone is not enough:
the pclk side of the APB keeps what the chains left in it, which can hold
a write request that lclk then applies, to ``INT_ENABLE`` among others.

Flit word
---------

A word has four granule slots. Slot s is ``flit_data[128s+127:128s]``
(s = 0 to 3). Line 0 of the word fills slots 0 to L0-1 with its granules 0 to
L0-1, and line 1 fills slots L0 to L0+L1-1, where L0 and L1 are the lines'
lengths. The following rules hold for each word with ``flit_valid`` high.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - rule
   * - line count
     - ``flit_line_valid`` is 2'b00, 2'b01 or 2'b11. Line 1 is present only
       with line 0 and is the later line in record order.
   * - length
     - L0 + L1 is at most 4
   * - channels
     - two lines of one channel share a word only when at least one of them
       has length 0
   * - unused slots
     - slots from L0+L1 up are zero
   * - absent line or completion
     - its tag, length, code, poison, channel, ID and response fields are zero
   * - completion count
     - ``flit_cpl_valid`` is 2'b00, 2'b01 or 2'b11. Completion 0 is the older.
   * - content
     - at least one line or one completion
   * - order of lines
     - lines appear in the order of their records, over words and within a
       word
   * - order of completions
     - the completions of one channel appear in the order in which its B port
       took them. Completions of different channels are merged by round robin,
       and their order among channels is free.
   * - lines against completions
     - free. A completion never waits for a line, nor a line for a completion.
   * - poisoned line
     - code RAW, length 4, poison high, the data as received
   * - lost line
     - code LOST (0xE), length 0, poison high, no slot, the tag of its record

Which lines share a word, and in which word a completion rides, is chosen by
the block within these rules, so a check of the output compares order,
fields and data and not the grouping. The grouping does set the throughput
and the latency given in the specification, section Latency and throughput.

``flit_cpl_chan`` is the channel N whose ``chN_b*`` ports took the response,
and ``flit_cpl_id`` and ``flit_cpl_resp`` are its BID and BRESP. Each word
that is released takes up to two completions, oldest first, and a word that
holds only completions is released when no line is released in that cycle
and a credit is free.

Credits
-------

The credit counter is 0 after the top's lclk reset and counts up to 16. Each
word takes one credit when it is released, four lclk edges before the edge at
which ``flit_valid`` rises with it, because the read pipeline cannot stall.
Each lclk edge at which ``flit_credit`` is high returns one credit. No word is
released while the counter is 0, so the number of words sent never exceeds
the credits returned since the lclk reset.

A credit is counted at every edge at which the top's lclk logic is out of
reset, whatever the state of ``ord_ready``, and is ignored while that logic
is in reset. The link layer returns its initial credits (at most 16) after
``ord_ready`` first rises following ``lrst_n``. After its initial credits the
link layer may return a credit in any cycle, whatever ``ord_ready`` is, except
from step 1 of a rate change until it sees ``rate_idle`` low at step 5.
``STATE`` shows the counter, which leads the port by the four edges
between release and output.

Rate change
-----------

The current rate is the one that the block's lclk mux reports. A rate change
is a handshake in which the link layer leads. ``rate_req`` and ``rate_done``
are synchronized into lclk, ``rate_sel`` into the clock of each mux leg, and
the link layer synchronizes ``rate_idle``.

.. list-table::
   :header-rows: 1
   :widths: 6 94

   * - step
     - action
   * - 1
     - The link layer sets ``rate_req`` to the new rate. It keeps ``rate_req``
       steady until step 6 is done.
   * - 2
     - The block lowers ``ord_ready`` one lclk edge after it sees the request,
       releases no new word and raises ``rate_hold`` to the partitions. Each
       partition holds ``chN_rready`` and ``chN_bready`` low and answers with
       ``rate_held``. Once all eight have answered and the last released word
       has left (``flit_valid`` low), the block raises ``rate_idle``.
   * - 3
     - The link layer, with its own side and the controllers quiet, sets
       ``rate_sel`` to ``rate_req``, and all muxes switch.
   * - 4
     - The link layer raises ``rate_done`` once its muxes and those of
       all controllers report the new rate.
   * - 5
     - Once both of its muxes report ``rate_req`` and ``rate_done`` is high,
       the block lowers ``rate_idle`` and ``rate_hold`` at one edge.
       ``ord_ready``, ``chN_rready`` and ``chN_bready`` may rise from then on.
   * - 6
     - The link layer lowers ``rate_done`` after it sees ``rate_idle`` low.
       The block starts no new rate change until ``rate_done`` and every
       ``rate_held`` are low.

The link layer may change ``rate_sel`` only while ``rate_idle`` is high, and
``rate_sel`` must then stay steady for at least 20 ns. While ``rate_idle`` is
high, ``flit_valid``, ``ord_ready``, ``chN_rready`` and ``chN_bready`` are
low. Credits are kept through a rate change. Offered beats, write responses
and records may wait throughout, so the change can be made under sustained
traffic. Statuses and completions that are already inside the block go on
moving to the top at lclk, and no line or completion is lost, duplicated or
reordered by a change.

A ``rate_req`` that changes during steps 2 to 6 is not allowed. If it changes
anyway, the block follows its current value, since it compares its muxes with
``rate_req`` as it stands. A request that is taken back before ``rate_sel``
changes then ends at step 5 once ``rate_done`` is high. A ``rate_done`` that is
high while no change is under way starts nothing, and the block takes no
request until it is low.

Resets
------

The three resets are asynchronous and active low. Each is synchronized in a
two-stage synchronizer in each clock that it clears, for assertion and
release alike. A port that the reset clears therefore takes its reset value
no later than the fourth edge of its clock after the pin falls
(``ord_ready`` already at the second or third), and leaves it no earlier than
the third edge after the pin rises. The pins must stay low for at least
these times.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time in func_f and func_r
     - clocks that must run
   * - ``lrst_n``
     - 12 ns
     - lclk
   * - ``mrst_n``
     - 12 ns
     - lclk and mclk
   * - ``prst_n``
     - 50 ns
     - pclk

The clock muxes have no reset and settle from any state within two edges of
each of their input clocks, so lclk and mclk run through all resets. A
shorter pulse is not allowed and may reset only part of the logic. With
``test_mode`` high all clocks are ``scan_clk``, and each reset needs 30 ns.

What each reset does alone at the ports
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - ports
     - ``lrst_n`` alone
     - ``mrst_n`` alone
     - ``prst_n`` alone
   * - ``chN_rready``, ``chN_bready``
     - low from a few mclk edges after the top's lclk reset asserts until
       the block resumes after it. Lines and responses already taken are
       kept.
     - low until the partition has left reset in both of its clocks. Lines in
       assembly and the contents of both FIFOs of all partitions are dropped.
     - unchanged
   * - ``ord_ready``
     - low until the lclk reset releases and no entry is stale, and, when
       the muxes do not report ``rate_req`` at the release, until the rate
       change that follows ends
     - low from the assertion of the top's lclk copy of ``mrst_n`` until three
       edges after it releases
     - unchanged
   * - order queue and lines
     - the queue is emptied and no line of it is sent. Entries whose status had
       arrived, and lost entries, are freed. Entries still waiting for their
       status become stale.
     - every expected entry whose status has not arrived is marked lost and
       leaves in its place in the order as a lost line. Lines whose status had
       arrived leave with their data.
     - unchanged
   * - ``flit_valid``, credits
     - ``flit_valid`` low, released words dropped, the credit counter 0
     - unchanged, credits kept
     - unchanged
   * - completions
     - those in the partitions' FIFOs are kept and sent after the reset. Those
       already in the top are dropped.
     - those in the partitions' FIFOs are dropped, those in the top are sent
     - unchanged
   * - ``ERROR`` and counters
     - cleared
     - unchanged
     - unchanged, except that a clear already on its way to lclk when
       ``prst_n`` falls may still apply
   * - ``INT_ENABLE`` and ``irq`` (release 1.1)
     - both cleared, ``irq`` at the same lclk edge as the flags. ``irq``
       then stays low until a flag and its enable bit are set again, which
       takes at least one ``INT_ENABLE`` write after the release.
     - unchanged
     - unchanged, except that a write already on its way to lclk when
       ``prst_n`` falls may still apply
   * - ``rate_idle``
     - low
     - unchanged
     - unchanged
   * - APB
     - ``ID`` and refused accesses end as usual. An access that needs lclk
       waits until the lclk reset releases and ends within the bound given
       under Concurrent requests.
     - unchanged
     - ``apb_pready``, ``apb_pslverr`` and ``apb_prdata`` low. A transfer in
       progress gets no answer. If the master keeps it on the bus, it is taken
       again from its access phase once ``prst_n`` releases and ends
       normally. In release 1.0, with ``test_mode`` high and ``prst_n``
       shorter than 40 ns, it can instead be answered by the acknowledge of
       the request that the reset ended.

A record taken after ``mrst_n`` falls and before ``ord_ready`` falls leaves as
a lost line. A record taken after ``lrst_n`` falls and before ``ord_ready``
falls becomes stale like any other, so the link layer issues its read. After
``lrst_n`` an entry stays stale until a status for it arrives, which is
dropped and counted in ``ORPHANS``, or until the top's lclk copy of ``mrst_n``
releases, which frees all stale entries. They are kept until that release so
that a late status popped before the partitions enter reset still finds its
entry stale. The link layer returns its initial credits after ``lrst_n`` only.
After ``mrst_n`` alone it returns only the credits of buffers that it frees,
and it ends each write that was outstanding at the reset with an error, since
the controllers have forgotten it.

A transfer offered in the first cycle after a pin rises waits on its ready, or
for APB on ``apb_pready``, until the logic behind the port has left reset.
An APB access that needs lclk and is offered in the first pclk cycle after
``lrst_n`` rises ends normally. A write of ``INT_ENABLE`` then applies at
one lclk edge after the release, and ``irq`` follows at that edge.

Resets together
^^^^^^^^^^^^^^^

When ``lrst_n`` and ``mrst_n`` overlap, every entry ends free, with no stale
or lost entry, and ``ord_ready`` rises once both have released. Lost entries
are freed when the top's lclk reset asserts, since the queue that would
release them is gone, and stale entries when the top's lclk copy of
``mrst_n`` releases.

The power-up reset asserts all three pins. From an unknown state a mux needs
two edges of its unselected input and then two of its selected one before its
output runs, about 6 ns for either mux. Power-up therefore holds ``lrst_n``
and ``mrst_n`` low for at least 20 ns after the four PLL clocks run, and
``prst_n`` for 50 ns after ``pclk`` runs. The status table is cleared only by
this overlap, so ``mrst_n`` must be part of the power-up reset.

Resets and the rate handshake
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The muxes follow ``rate_sel`` whatever the resets do. While the top's lclk
reset is asserted, ``rate_idle`` is low and ``rate_hold`` is high, so the
partitions hold their AXI ports through an ``lrst_n`` whether or not a rate
change was under way. The synchronizers of ``rate_req`` and ``rate_done`` are
not reset, so ``rate_req`` may change while ``lrst_n`` is low, and the block
acts on the value that it sees when its lclk reset releases. If both muxes
then report ``rate_req``, it resumes at step 5 (without waiting for
``rate_done``), and otherwise it starts a change at step 2. In either case it
starts no new rate change until ``rate_done`` is low. The link layer, which
shares ``lrst_n``, keeps ``rate_sel`` steady while ``lrst_n`` is low.

With ``mrst_n`` alone the handshake goes on. A partition in reset has its AXI
ports low anyway and its ``rate_held`` low, so ``rate_idle`` rises at step 2
only after all partitions have left reset and stopped. ``prst_n`` has no part
in the handshake.

Registers
---------

Registers are 32 bits wide at word addresses. Error flags and counters are
kept at lclk. Each read of a register other than ``ID``, and each write of
``ERROR`` (or of ``INT_ENABLE``), raises a request to lclk. lclk takes a
snapshot of the register at one edge (or applies the write) and answers,
and ``apb_pready`` stays low until the answer arrives. In the functional modes this takes at most 8 pclk
cycles in the access phase while the top's lclk logic runs out of reset, a
rate change included, since the lclk mux output stops for a few ns only. With
``test_mode`` high, pclk and lclk are both ``scan_clk`` and it takes at most
12. A read of ``ID`` ends in the first access cycle. Any other address,
including one with ``apb_paddr[1:0]`` not zero, and a write to any register
but ``ERROR`` and ``INT_ENABLE``, end in the first access cycle with
``apb_pslverr`` high, have no effect, and return ``apb_prdata`` of 0. Bits
not listed read as 0.

Release 1.1 adds ``INT_ENABLE`` at 0x00C. Each write of it raises a request
to lclk, as a write of ``ERROR`` does. In release 1.0 the address 0x00C is
unmapped, a read or write of it ends with ``apb_pslverr`` high, and
``ERROR`` is the only writable register.

.. list-table::
   :header-rows: 1
   :widths: 10 16 10 64

   * - address
     - name
     - access
     - content
   * - 0x000
     - ``ID``
     - RO
     - 0x52504B31
   * - 0x004
     - ``STATE``
     - RO
     - block state, fields below
   * - 0x008
     - ``ERROR``
     - RW1C
     - sticky error flags, fields below
   * - 0x00C
     - ``INT_ENABLE``
     - RW
     - interrupt enable of each ``ERROR`` flag (release 1.1)
   * - 0x010
     - ``LINES``
     - RO
     - lines released, lost lines included
   * - 0x014
     - ``POISONED``
     - RO
     - poisoned lines released, lost lines included
   * - 0x018
     - ``ORPHANS``
     - RO
     - statuses dropped, those for stale entries included
   * - 0x01C
     - ``COMPLETIONS``
     - RO
     - completions released

The four counters are 32 bits, count up by the number of items in each word
or dropped status, and wrap. ``LINES`` and ``POISONED`` count a line two lclk
edges after its release, which is two edges before ``flit_valid`` rises with
it, and ``COMPLETIONS`` counts a completion three edges before its word
leaves. A read can therefore include up to the last two words' lines and the
last three words' completions before they appear at the port.

.. list-table:: STATE
   :header-rows: 1
   :widths: 10 20 70

   * - bits
     - field
     - meaning
   * - 0
     - ``rate``
     - 1 while the lclk mux passes ``lclk_r``
   * - 1
     - ``rate_idle``
     - the value driven on ``rate_idle``
   * - 2
     - ``ord_ready``
     - the value driven on ``ord_ready``
   * - 3
     - ``stale_any``
     - 1 while any entry is stale
   * - 12:8
     - ``credits``
     - the credit counter (0 to 16)

.. list-table:: ERROR
   :header-rows: 1
   :widths: 10 22 68

   * - bit
     - flag
     - set when
   * - 0
     - reserved
     - reads 0
   * - 1
     - ``dup_record``
     - a record names an entry that is in use (expected, valid or lost), or
       lane 1 names the entry of lane 0 in the same cycle
   * - 2
     - ``orphan``
     - a status arrives for an entry that is not waiting for one (not
       expected or already valid), unless the entry is stale or lost, or is
       free while the top's lclk copy of ``mrst_n`` is asserted
   * - 3
     - ``credit_overflow``
     - a credit is returned while the counter is at 16 and no word is
       released at that edge. The flag sets at the second lclk edge after
       the edge that takes the credit.

Writing 1 to a bit of ``ERROR`` clears it, and writing 0 leaves it. The flags
and counters are cleared by ``lrst_n``.

.. list-table:: INT_ENABLE (release 1.1)
   :header-rows: 1
   :widths: 10 22 68

   * - bit
     - field
     - meaning
   * - 0
     - reserved
     - reads 0, writes ignored
   * - 1
     - ``dup_record``
     - 1 lets the ``dup_record`` flag raise ``irq``
   * - 2
     - ``orphan``
     - 1 lets the ``orphan`` flag raise ``irq``
   * - 3
     - ``credit_overflow``
     - 1 lets the ``credit_overflow`` flag raise ``irq``

A write of ``INT_ENABLE`` sets bits 3 to 1 to the written value, and bits
31 to 4 and bit 0 read 0 and ignore writes. Only ``lrst_n`` clears the
register. Enabling a flag that is already set raises ``irq`` at the edge at
which the write applies. Clearing the flag or its enable bit lowers ``irq``
at the edge at which that write applies, unless another flag and its
enable bit are still both set.

Concurrent requests
-------------------

The tables give the outcome wherever two requests can meet on one entry,
word, counter or handshake. Edge F is the lclk edge at which ``flit_valid``
rises with the line in question.

.. list-table:: Records and entries
   :header-rows: 1
   :widths: 36 64

   * - case
     - outcome
   * - two records for one entry in one cycle
     - lane 0 is taken, lane 1 is dropped and sets ``dup_record``
   * - a record for an entry that is in use (expected, valid or lost, and its
       line not yet released)
     - dropped with ``dup_record``. The read that the link layer issues for
       it still writes the entry's words in the channel's macros and sends a
       status, so the two reads then share the entry. One status is taken as
       the line and the other is dropped as an orphan, and the line's data is
       undefined. A link layer that reuses an entry only after its line has
       left never meets this case.
   * - a record for an entry around its release
     - the entry is in use up to edge F-4 and free from edge F-3. A record
       for it taken at edge F-3 or later is a new record, and one taken
       earlier is dropped as a duplicate.
   * - an entry reused while its line is still being read
     - the line's granules are read from the macros at edges F-3 and F-2. A
       record for the entry taken from edge F-3 on is kept, but its read's
       data reaches the macros only several mclk cycles after its first beat,
       which the controller sends after the record. The line leaves with its
       own data.
   * - a record and the status of its entry taken at the same lclk edge
     - the record counts first, so the line is valid
   * - a status taken before the record of its entry
     - dropped, counted in ``ORPHANS``, sets ``orphan``. The record, taken
       later, waits for a status that will not come, and the order stops at
       it until ``mrst_n`` marks it lost. The link layer must therefore have
       the record taken before it issues the read.
   * - a record offered while ``ord_ready`` is low
     - not taken. The link layer keeps offering it.
   * - ``ord_valid`` of 2'b10
     - one record, on lane 1
   * - records that fall into two words of the order macro
     - taken as any others, in order. The later one waits in the staging
       FIFO, which can lower ``ord_ready`` for one cycle.
   * - one tag on several records, or one RID on several channels
     - tags are not checked, and each record's line leaves with its own tag.
       The same RID on two channels names two entries.

.. list-table:: Statuses
   :header-rows: 1
   :widths: 36 64

   * - case
     - outcome
   * - statuses of several partitions at one edge
     - all are taken, and the lines leave in record order
   * - a second status for one entry
     - dropped, counted and flagged as an orphan while the entry is valid or
       free. If a new record for the entry has been taken in between, the
       status is taken as the new record's line.
   * - a status for a stale entry
     - dropped, counted in ``ORPHANS``, the entry is freed, no flag
   * - a status for a lost entry, or for a free entry while the top's lclk
       copy of ``mrst_n`` is asserted
     - dropped and counted in ``ORPHANS``, without the flag. A lost entry
       still leaves as a lost line. Such a status can follow an ``mrst_n`` when
       a partition's copy of the reset asserts one lclk edge after the top's.
       A status for a lost entry sets the flag again once the entry is freed.
   * - a status and the lost mark of ``mrst_n`` at the same edge
     - the status counts first, and the line leaves with its data
   * - a record taken after ``mrst_n`` falls and before ``ord_ready`` falls
     - its entry is marked lost, and it leaves as a lost line

.. list-table:: Lines and completions
   :header-rows: 1
   :widths: 36 64

   * - case
     - outcome
   * - two ready lines of one channel at the head of the order
     - they share a word only if at least one has length 0. Otherwise the
       second leaves in a later word.
   * - a line on the channel of the previous word's line longer than 2
       granules
     - it waits one cycle for that line's second read, which gives the
       release latency of 6 lclk cycles
   * - a completion and a read of the same ID (a BID equal to a RID, or two
       equal BIDs)
     - no interaction. BIDs are compared with nothing, lines and completions
       are ordered independently, and two responses with one BID on a channel
       leave in the order in which its B port took them.
   * - a read beat and a write response of one channel in one cycle
     - both are taken, each on its own ready
   * - completions waiting in several partitions
     - taken by round robin from the partition after the last one served. The
       order among channels is free.

.. list-table:: Credits
   :header-rows: 1
   :widths: 36 64

   * - case
     - outcome
   * - credits at 0
     - no word, with lines or completions only, is released until a credit
       returns
   * - a credit returned at 16
     - dropped, sets ``credit_overflow``, the counter stays at 16. If a word
       is released at the same edge, the credit is counted and no flag is set.
   * - a credit returned at the edge at which a word is released
     - the counter is unchanged
   * - a credit returned in a cycle in which a word is sent (``flit_valid``
       high)
     - counted like any other, since the word took its credit at its release
       four edges earlier
   * - a credit returned while ``ord_ready`` is low, outside the lclk reset
     - counted
   * - a credit returned while the top's lclk reset is asserted
     - ignored

.. list-table:: APB
   :header-rows: 1
   :widths: 36 64

   * - case
     - outcome
   * - a read of a counter as it changes
     - the value at one lclk edge during the transfer, not a mix of two
       values. All fields of one ``STATE`` read come from the same edge.
   * - a write of ``ERROR`` at the edge at which a flag sets
     - the flag stays set. If the flag was already set and its
       ``INT_ENABLE`` bit is set, ``irq`` stays high through that edge
       without a low cycle (release 1.1).
   * - a write of ``INT_ENABLE`` at the edge at which a flag sets
     - both apply at that edge, and ``irq`` follows both new values at
       that edge (release 1.1)
   * - a flag that sets at the edge after the write that cleared it
     - with its enable bit set and no other enabled flag set, ``irq`` is
       low for exactly one lclk cycle, then high again (release 1.1)
   * - an access while ``prst_n`` is asserted
     - as given under Resets, no answer until the release
   * - an access that needs lclk across an ``lrst_n``
     - ends within 8 pclk cycles after ``lrst_n`` rises, or 15 with
       ``test_mode`` high (10 in release 1.0). A read returns the value at
       one lclk edge, before the reset or after it. A write of ``ERROR`` or
       ``INT_ENABLE`` applies once, before the reset or after it, and when a
       write of ``INT_ENABLE`` applies before, ``irq`` can be high for one
       to three lclk cycles before the reset clears it (release 1.1). In
       release 1.0 a write of ``ERROR`` can clear both before and after,
       and the snapshot that a read returns can be loaded again less than
       one lclk cycle before pclk takes it, so the read can return a mix of
       the two values.
   * - an access during ``mrst_n`` alone
     - unaffected
   * - an access during a rate change
     - ends within the bound given under Registers

.. list-table:: Rate change and resets
   :header-rows: 1
   :widths: 36 64

   * - case
     - outcome
   * - ``rate_req`` changing during a rate change
     - not allowed. The block follows the current value, as given under Rate
       change.
   * - ``rate_req`` changing while ``lrst_n`` is low
     - the block acts on the value that it sees when its lclk reset releases,
       as given under Resets and the rate handshake
   * - ``rate_req`` changing during ``mrst_n`` alone
     - the change goes on, and ``rate_idle`` rises only after all partitions
       have left reset and stopped
   * - ``rate_done`` high while no change is under way
     - no change starts until it is low
   * - a reset during a rate change
     - as given under Resets and the rate handshake

Order record layout
-------------------

The order macro ``u_mem_order`` holds 256 records as a circular queue that
starts at record 0 after the lclk reset. Record k is in bits
``16*(k%4)+15 : 16*(k%4)`` of word ``k/4``, with k counted modulo 256.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 15:8
     - tag
   * - 7:5
     - channel
   * - 4:0
     - entry

Ports of rpk_chan
-----------------

The partition's AXI ports (``axi_*``) are those of channel N above without the
``chN_`` prefix. Its clocks are the top's mux outputs, and ``mrst_n`` is the
raw pin, which the partition synchronizes in mclk and in lclk. The partition
has no ``lrst_n``.

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 10 56

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``lclk``
     - in
     - 1
     - clock
     - link clock from the top's mux
   * - ``mclk``
     - in
     - 1
     - clock
     - memory clock from the top's mux
   * - ``mrst_n``
     - in
     - 1
     - asynchronous
     - memory-domain reset pin
   * - ``scan_en``
     - in
     - 1
     - scan_clk
     - as at the top
   * - ``scan_in``
     - in
     - 2
     - scan_clk
     - chain inputs
   * - ``scan_out``
     - out
     - 2
     - scan_clk
     - chain outputs, low in the RTL
   * - ``mem_wen``
     - out
     - 4
     - mclk
     - bit j writes macro ``u_mem_chN_j``
   * - ``mem_waddr``
     - out
     - 6
     - mclk
     - ``{entry, half}``
   * - ``mem_wdata``
     - out
     - 256
     - mclk
     - ``{granule 2h+1, granule 2h}``, bits ``64j+63:64j`` to macro j
   * - ``sts_valid``
     - out
     - 1
     - lclk
     - a line status is offered
   * - ``sts_ready``
     - in
     - 1
     - lclk
     - the top takes the status
   * - ``sts_entry``
     - out
     - 5
     - lclk
     - entry (the RID)
   * - ``sts_len``
     - out
     - 3
     - lclk
     - granule count, 0 to 4
   * - ``sts_code``
     - out
     - 4
     - lclk
     - line code
   * - ``sts_poison``
     - out
     - 1
     - lclk
     - the line is poisoned
   * - ``cpl_valid``
     - out
     - 1
     - lclk
     - a write completion is offered
   * - ``cpl_ready``
     - in
     - 1
     - lclk
     - the top takes the completion
   * - ``cpl_id``
     - out
     - 8
     - lclk
     - BID
   * - ``cpl_resp``
     - out
     - 2
     - lclk
     - BRESP
   * - ``rate_hold``
     - in
     - 1
     - lclk
     - stop the AXI ports
   * - ``rate_held``
     - out
     - 1
     - mclk
     - the AXI ports are stopped

A line of length L writes half 0 if L is at least 1 and half 1 if L is at least
3, half 0 first, one half per mclk cycle. In each write only the macros of
granules below L are enabled, so ``mem_wen`` is 4'b0011 for the last half of
an odd length and 4'b1111 otherwise. ``mem_waddr`` and ``mem_wdata`` have no
meaning while ``mem_wen`` is 0. The status is written into the status FIFO at
the mclk edge after the last macro write, so a status cannot overtake its
data. A line of length 0 writes no macro and is pushed with the same timing
as a line of length 1 or 2.

``sts_*`` and ``cpl_*`` hold the head word of their FIFO. A word is taken at an
lclk edge at which its valid and ready are high, and valid stays high with the
same word until then. Both FIFOs are emptied by ``mrst_n``, during which
``sts_valid`` and ``cpl_valid`` are low. ``sts_ready`` is low while the top's
lclk reset is asserted and high otherwise. ``cpl_ready`` is high when the
top's completion merge takes from this partition.

``rate_hold`` and ``rate_held`` are levels, each synchronized by its receiver.
After the partition sees ``rate_hold`` high it holds ``axi_rready`` and
``axi_bready`` low from its next mclk edge, and raises ``rate_held`` no
earlier than that edge. After ``rate_hold`` falls it lowers ``rate_held`` and
may raise its ready outputs again. Outside its lclk reset the top raises
``rate_hold`` only while all ``rate_held`` inputs are low. ``rate_held`` is
low while the partition is in reset, and the top stops watching it once
``rate_idle`` is high.

Timing at the partition boundary
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - path
     - inside the partition
     - outside, in the top
   * - AXI inputs
     - port to first flop, at most 50% of mclk
     - 40% at the controller, port buffer and wire at most 10%
   * - macro write
     - flop to pin, at most 50% of mclk
     - wire, macro setup and skew
   * - status and completion outputs
     - flop to pin, at most 40% of lclk
     - pin to flop, the rest of the cycle
   * - macro write hold
     - launch flop to pin at least 40 ps at FF
     - macro wclk 0 to 50 ps before the launching flops
