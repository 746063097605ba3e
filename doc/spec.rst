PESSAC-RPK specification
========================

PESSAC-RPK is the read-response packer of a CXL memory-expansion controller.
It takes the AXI4 R and B channels of eight LPDDR5X channel controllers, packs
each 64-byte read line into zero to four 16-byte granules, keeps the lines in
the order in which the link layer issued the reads, and sends them to the link
layer as 64-byte flit words under credits. Write completions are merged into
the same words and do not wait for the read order.

The block is built as two levels. ``rpk_chan`` is hardened once and placed
eight times (``u_chan0`` to ``u_chan7``). ``rpk_top`` holds the partitions,
all 33 ``fakeregfile_64x64`` macros and the release path. The target library
is ASAP7, and every timing figure below is at the SS corner (0.63 V, 100 C)
unless stated.

Data flow
---------

A read burst of four 128-bit beats arrives on channel N at mclk. The partition
assembles the beats into a 512-bit line, encodes it, writes the granules into
its four macros at word address ``{entry, half}`` and then sends a status
(entry, length, code, poison) to the top through a Gray-coded FIFO into lclk.
The link layer has already sent the top an order record (tag, channel, entry)
for every read when it issued the read. The top marks the entry valid when the
status arrives, and releases lines strictly in record order. Each released
flit word holds up to two lines. Its granules are read from the macros of the
lines' channels, aligned to their offsets in the word and registered at the
east edge.

.. list-table:: Units
   :header-rows: 1
   :widths: 20 10 70

   * - unit
     - clock
     - function
   * - ``chan_axi_in``
     - mclk
     - registers R and B, checks the burst protocol, drives ``rready`` and ``bready``
   * - ``chan_line_asm``
     - mclk
     - collects four beats into a line with its entry and poison bit
   * - ``chan_encoder``
     - mclk
     - chooses the shortest code and forms the granules (three stages)
   * - ``chan_mem_wr``
     - mclk
     - writes two granules a cycle into the channel's four macros, then pushes the status
   * - ``chan_sts_fifo``
     - mclk to lclk
     - Gray-coded FIFO of depth 8 for status
   * - ``chan_cpl_fifo``
     - mclk to lclk
     - Gray-coded FIFO of depth 4 for write completions
   * - ``top_clkrst``
     - all
     - clock muxes, reset synchronizers and the rate-change controller
   * - ``top_order``
     - lclk
     - takes order records, sets expected bits, writes the order macro
   * - ``top_status``
     - lclk
     - the status table of 256 entries
   * - ``top_release``
     - lclk
     - prefetch window and the release decision
   * - ``top_read``
     - lclk
     - read phases A and B and the two read lanes
   * - ``top_align``
     - lclk
     - places granules at their offsets in the word
   * - ``top_flit``
     - lclk
     - flit output register and credits
   * - ``top_cpl``
     - lclk
     - round-robin merge of the eight completion FIFOs
   * - ``top_apb``
     - pclk
     - registers, error flags and counter snapshots

Clocks and modes
----------------

Four PLL clocks enter on the west edge and run in both functional modes.
``top_clkrst`` holds two glitch-free muxes (``rpk_clkmux``). The lclk mux
selects ``lclk_f`` (1.000 ns) or ``lclk_r`` (2.000 ns), and the mclk mux selects
``mclk_f`` (1.250 ns) or ``mclk_r`` (1.667 ns). Both follow the pin
``rate_sel`` (0 selects F, 1 selects R). ``pclk`` (10 ns) comes from its own pin.
In shift mode ``test_mode`` is high and ``scan_clk`` (10 ns) drives every tree,
pclk's included. The PLL pins and ``pclk`` must keep running, or stay low,
through shift. A leg's clock gate latches its enable only while its own
clock is low, so a pin held high keeps the leg's last enable, and a leg that
was on then holds its mux output high.

.. list-table:: Modes
   :header-rows: 1

   * - mode
     - ``rate_sel``
     - ``test_mode``
     - lclk
     - mclk
     - pclk
   * - ``func_f``
     - 0
     - 0
     - 1.000 ns
     - 1.250 ns
     - 10 ns
   * - ``func_r``
     - 1
     - 0
     - 2.000 ns
     - 1.667 ns
     - 10 ns
   * - ``shift``
     - either
     - 1
     - 10 ns (scan_clk)
     - 10 ns (scan_clk)
     - 10 ns (scan_clk)

Each leg of a mux has a two-stage synchronizer in its own input clock. Leg 0
turns on only after leg 1 is seen off, and the other way round, and each leg is
gated by an integrated clock gate, so every output pulse is a whole pulse of
one input and no pulse is shorter than half the faster input's period. The
legs are not reset. From any start state the legs settle within two edges of
each input clock, so the selected clock keeps running through every reset,
which the synchronous resets below depend on. Until the legs have settled the
output can carry short pulses, which is why the power-up reset is held longer
than the others. ``rate_sel`` must stay steady for at least 20 ns after each
change, which the rate-change handshake gives. The mux reports its legs
(``leg_on``) for the rate-change controller.

lclk, mclk and pclk are asynchronous to one another in every functional mode.
Every crossing uses a two-stage synchronizer (``rpk_sync``) or a Gray-coded
FIFO whose pointers cross through such synchronizers.

Rate change
^^^^^^^^^^^

The channel controllers and the link layer have clock muxes of their own on
the same PLLs, so no transfer may take place on any port while any of the muxes
switches. A rate change is therefore a handshake on four pins, each
asynchronous to lclk and synchronized on entry.

#. The link layer sets ``rate_req`` to the new rate. The block's current rate
   is the one that its lclk mux reports.
#. The block stops taking order records (``ord_ready`` low), sends no new flit
   word, and asserts ``rate_hold`` to each partition. A partition holds
   ``rready`` and ``bready`` low from its next mclk edge and answers with
   ``rate_held``. Once every partition has answered and the read pipeline is
   empty, the block raises ``rate_idle``.
#. The link layer, with its own side and the controllers quiet, sets
   ``rate_sel`` to ``rate_req``. Every mux switches.
#. The link layer raises ``rate_done`` once its own muxes and every
   controller's mux report the new rate.
#. The block resumes once both of its muxes report ``rate_req`` and
   ``rate_done`` is high: it lowers ``rate_hold`` and ``rate_idle``.
#. The link layer lowers ``rate_done`` after it sees ``rate_idle`` low. The
   block takes no new rate request until ``rate_done`` is low and every
   ``rate_held`` has fallen, so a stale answer never counts for the next
   change.

Credits are not touched by a rate change. The link layer returns no credit
from step 1 until it sees ``rate_idle`` low at step 5.

Resets
------

``lrst_n``, ``mrst_n`` and ``prst_n`` are asynchronous, active low, one per
domain. Each level synchronizes the raw pins itself. Assertion and release are
both synchronized: the raw pin is the data input of a two-stage ``rpk_sync``,
and every other flop takes the synchronizer's output as a synchronous reset.
The path from the synchronizer to its loads is timed like any other register
path, so all flops of one domain enter and leave reset on the same edge. No
flop uses an asynchronous reset pin, and every functional flop can become a
scan flop.

.. list-table:: Resets
   :header-rows: 1
   :widths: 12 14 74

   * - reset
     - minimum low time
     - clears
   * - ``lrst_n``
     - 12 ns
     - the top's lclk logic: order queue, window, release and read pipeline,
       credits, flit output, completion merge, rate-change controller. Entries
       that are expected and whose status has not arrived become stale.
   * - ``mrst_n``
     - 12 ns
     - every partition, both its mclk side and its lclk side (status and
       completion FIFOs), and in the top marks every expected entry whose
       status has not arrived as lost. The channel controllers share this reset.
   * - ``prst_n``
     - 50 ns
     - APB state only. No clock select, error flag or counter lives in APB.

The minimum lengths follow from the slowest clock that each reset must clear,
in func_r. A reset is seen after two synchronizer stages and must then hold for
at least one edge, so lrst_n needs 3 x 2.000 ns at lclk. mrst_n must also hold
a Gray FIFO's write side in reset (3 x 1.667 ns at mclk) while its read side is
in reset at lclk, and the two windows start up to one lclk period apart, so
it needs 3 x 2.000 + 3 x 1.667 ns, rounded up to 12 ns. lrst_n takes the same
12 ns so that both resets can share one generator. prst_n needs 3 x 10 ns,
rounded up to 50 ns. At power-up both lrst_n and mrst_n must be low together
for at least 20 ns after every PLL clock runs, which adds the time the clock
muxes need to settle (two edges of each input). In shift mode the resets are
not used.

Each synchronizer output is a reset copy, and every synchronizer in the table
below has two stages. A copy is asserted on the second edge of its clock after
its source falls and released on the second edge after its source rises. The
flops that take it are therefore reset from the third edge after the fall up
to and including the second edge after the rise. A source that changes close
to an edge can be taken one edge later.

.. list-table:: Reset copies
   :header-rows: 1
   :widths: 26 8 18 48

   * - synchronizer
     - clock
     - source
     - taken by
   * - ``u_clkrst.u_lrst_sync``
     - lclk
     - ``lrst_n``
     - the top's lclk logic
   * - ``u_clkrst.u_mrst_sync``
     - lclk
     - ``mrst_n``
     - the top's lost marking, stale clearing and ``ord_ready``
   * - ``u_clkrst.u_prst_sync``
     - pclk
     - ``prst_n``
     - APB
   * - ``u_chanN.u_sync_rst_mclk``
     - mclk
     - ``mrst_n``
     - the partition's mclk logic: AXI input, line assembly, encoder, macro
       write and ``rate_held``
   * - ``u_chanN.u_sync_rst_lclk``
     - lclk
     - ``mrst_n``
     - the read sides of the status and completion FIFOs
   * - ``u_chanN.u_sync_rst_seen``
     - mclk
     - the partition's lclk copy
     - the write sides of both FIFOs, and ``rready`` and ``bready``

When mrst_n rises, the partition's lclk copy is released on the second lclk
edge after it, and ``u_sync_rst_seen`` follows two mclk edges later.
``chN_rready`` and ``chN_bready`` are registered behind it, so they first rise
on the third mclk edge after the partition's lclk copy is released. A rate
change, or the top's lclk reset through ``rate_hold``, can hold them low for
longer.

During the top's lclk reset ``rate_hold`` is high, so the partitions hold
their AXI ports until the rate-change controller has seen its muxes again.
After the reset the block resumes if its muxes report ``rate_req``, and
otherwise starts a rate change at step 2. The link layer must keep ``rate_req``
steady from step 1 to step 6. If it changes anyway, the block follows the
current value.

No port accepts a transfer while the logic behind it is in reset.
``chN_rready`` and ``chN_bready`` are registered and low while the partition's
reset is asserted in either of its clocks. ``ord_ready`` and ``sts_ready`` are
low while the top's lclk reset is asserted. Credits returned while the top's
lclk reset is asserted are not counted, so the link layer returns its initial
credits after ``ord_ready`` first rises after lrst_n.

mrst_n alone
^^^^^^^^^^^^

Lines in assembly and every word in the partitions' FIFOs are dropped. While
a partition's mclk copy is asserted, it writes nothing into its macros.
``mem_wen`` is cleared at every mclk edge at which the macro write stage is
reset, the first one included, and stays low until a line that arrives after
the release is written. A line whose halves are being written when the reset
begins is therefore cut short, and its status is never pushed. ``mem_waddr``
is cleared to 0, and ``mem_wdata`` is undefined while no macro is enabled. The
macros are not cleared: a line whose status has reached the top stays valid,
its data was completely written before its status was pushed, and it leaves
unchanged after the reset. In the top, the lclk copy of ``mrst_n`` marks every
expected entry without a status as lost and keeps ``ord_ready`` low until it
releases. A record taken between the assertion of the pin and the assertion of
the lclk copy sets its entry expected and so is marked lost too. A lost line is released in its order as a
poisoned line of length 0 with code ``LOST``, so the host sees an error and
never a hang. Write responses in a partition's completion FIFO are dropped as
well. The link layer must end every write that was outstanding at the reset
with an error, since the controller has forgotten it.

lrst_n alone
^^^^^^^^^^^^

The order queue, the window, the read pipeline, credits and the flit output are
cleared, and the records in flight are gone with the link layer, which shares
this reset. The partitions are not reset. Their status FIFOs keep their
contents, and nothing is popped while ``sts_ready`` is low, so no status is
lost or replayed. In the status table an entry whose status had arrived is
simply freed. An entry that is expected and whose status has not arrived
becomes stale, because its read is still in the controller. A status for a
stale entry is dropped, counted as an orphan and clears the entry. When the lclk
copy of mrst_n releases it clears every stale entry, since the controllers
have forgotten their reads. lrst_n clears every lost entry, since its record has gone with the
order queue.
``ord_ready`` stays low while any entry is stale, so an entry is never reused
while an old read for it is outstanding. After ``ord_ready`` rises the link
layer returns its initial credits. Completions waiting in the partitions'
FIFOs are kept and sent after the reset.

Initial credits are returned by the link layer after lrst_n only. After
mrst_n alone the block keeps its credits, and the link layer returns only the
credits of buffers that it frees.

prst_n alone
^^^^^^^^^^^^

APB state is cleared and any transfer in progress ends. The snapshot
handshake with lclk is a level handshake, so the lclk side follows the cleared
request without a stray snapshot.

Channel partition
-----------------

AXI input
^^^^^^^^^

``rready`` is high when the partition is out of reset, not held by a rate
change and the line path can take a beat. RID is the reorder entry (0 to 31).
The controllers are configured for four-beat bursts (ARLEN 3) without read
interleaving. These cases are protocol errors, and each poisons the line:

.. list-table:: Burst protocol errors
   :header-rows: 1

   * - case
     - outcome
   * - RLAST on beat 1, 2 or 3
     - the line is closed with the beats received and zero for the rest,
       poisoned, code RAW
   * - beat 4 without RLAST
     - the line is closed poisoned at beat 4, and the beats that follow up to
       and including RLAST are dropped. A beat under another RID among them
       starts a new line, as in the next row.
   * - a beat whose RID differs from the burst's
     - the open line is closed poisoned with the beats received, and the new
       beat starts a new line under its own RID

A beat with RRESP other than OKAY poisons its line. A poisoned line is always
coded RAW with four granules, so the host gets the data as received.

``bready`` is high when the partition is out of reset, not held and the
completion FIFO has room. BID (8 bits) and BRESP are passed on unchanged.

Line encoding
^^^^^^^^^^^^^

A line is 512 bits, word i being bits ``64i+63:64i`` (i = 0 to 7), and beat k
holding bits ``128k+127:128k``. Granule g of the encoded line is 128 bits. The
encoder picks the first code in the table below that fits, which is also the
shortest.

.. list-table:: Codes
   :header-rows: 1
   :widths: 12 8 10 70

   * - code
     - value
     - granules
     - condition and layout
   * - ``ZERO``
     - 0x0
     - 0
     - every bit is zero
   * - ``REPEAT``
     - 0x1
     - 1
     - all eight words equal word 0. Granule 0 is ``{64'h0, word0}``.
   * - ``DELTA8``
     - 0x2
     - 1
     - a base B and eight deltas of 8 bits
   * - ``DELTA16``
     - 0x3
     - 2
     - a base B and eight deltas of 16 bits
   * - ``DELTA32``
     - 0x4
     - 3
     - a base B and eight deltas of 32 bits
   * - ``RAW``
     - 0xF
     - 4
     - granule g is bits ``128g+127:128g`` of the line; every poisoned line
   * - ``LOST``
     - 0xE
     - 0
     - only in a flit: a line lost to mrst_n, poisoned

Codes 0x5 to 0xD are reserved.

For the delta codes the base is one of ``BASE_CANDIDATES`` candidates: the
candidate c is word c (c = 0 to ``BASE_CANDIDATES``-1). The delta of word i is
``d_i = word_i - B`` modulo 2^64. A width w fits a candidate when every d_i,
read as a signed 64-bit value, lies in ``[-2^(w-1), 2^(w-1)-1]``. Among the
fitting pairs the encoder takes the narrowest width, and for that width the
lowest candidate. The encoded stream S is the base in bits ``63:0`` followed by
the deltas, d_i truncated to w bits in bits ``64+w*i+w-1 : 64+w*i``. S is cut
into granules from bit 0, and the bits above the stream in the last granule are
zero. So DELTA8 fills one granule exactly, DELTA16 fills 192 of 256 bits and
DELTA32 320 of 384. A decoder rebuilds word i as ``B + sign_extend(d_i)``, so
the candidate index is not carried.

``BASE_CANDIDATES`` in ``rpk_pkg`` is 3. It was chosen at the first synthesis
to bring ``rpk_chan`` nearest 20,000 cells, and can be 1 to 3. The first
synthesis gave 9,401, 13,532 and 16,586 cells for 1, 2 and 3 (Yosys with the
RVT and LVT SS libraries, before scan and repair). It changes the
compression ratio and the partition's size, not the format.

The encoder runs in three mclk stages: deltas, fit flags, then code selection
and granule forming. It accepts a line every cycle.

Macro write
^^^^^^^^^^^

Each partition owns four macros at the top, ``u_mem_chN_0`` to
``u_mem_chN_3``. Word address ``{entry, half}`` holds granules ``2*half`` and
``2*half+1``. Macros 0 and 1 hold the low and high 64 bits of granule
``2*half``, macros 2 and 3 those of granule ``2*half+1``, so
``mem_wdata[255:0]`` is ``{granule(2h+1), granule(2h)}`` and bit j of
``mem_wen`` enables macro j. A line of length L writes half 0 if L is at least
1 and half 1 if L is at least 3, one half a cycle. Only the macros of granules
below L are enabled. ``wmask_in`` is tied high at the top. The status is pushed
into the status FIFO in the cycle after the last write. A line of length 0
passes the write stage with no macro enabled and is pushed in the same way.

Status and completion FIFOs
^^^^^^^^^^^^^^^^^^^^^^^^^^^

Both FIFOs are written at mclk and read at lclk, with binary pointers inside
each side and Gray-coded copies crossing through ``rpk_sync``. The status FIFO
holds 8 words of entry, length, code and poison. The completion FIFO holds 4
words of BID and BRESP. Both sides of both FIFOs are reset by ``mrst_n``, never by ``lrst_n``. The
read side takes the lclk copy of the reset. The write side takes that lclk
copy brought back into mclk, so a write pointer is cleared only while its read
side is in reset, and a running read side never sees it jump back. ``rready``
and ``bready`` stay low until that copy releases. A full status FIFO stalls the
line path, which in turn lowers ``rready``. The output registers (``sts_*``,
``cpl_*``) hold the head word, and a word is taken at an lclk edge where
``valid`` and ``ready`` are both high.

Top
---

Order records
^^^^^^^^^^^^^

Records arrive on lanes 0 and 1 (``ord_valid[i]``, ``ord_tag[8i+7:8i]``,
``ord_chan[3i+2:3i]``, ``ord_entry[5i+4:5i]``). Lane 0 is older when both are
valid, and a lane may be valid alone. ``ord_valid`` and ``ord_ready`` form a
valid and ready handshake: a record is taken at an lclk edge where its valid
and ``ord_ready`` are high, and the link layer keeps offering a record that was
not taken. ``ord_ready`` comes from a flop, so the link layer's valid never
depends on it within a cycle. A taken record sets the expected bit of entry
``chan*32+entry`` and is queued for the order macro.

The link layer must have its record taken before it issues the read to the
controller. A status therefore never reaches the top before its record, and a
full order queue delays the read rather than the record.

The order macro ``u_mem_order`` holds 256 records, four a word (record k in
bits ``16*(k%4)+15 : 16*(k%4)`` of word ``k/4``), as a circular queue. Both of
its clocks are lclk. A masked write stores up to two records a cycle, as long
as they lie in one word, and a record that would cross into the next word waits
in a staging FIFO of four records. ``ord_ready`` is high when the block is out
of reset (both the lclk reset and the lclk copy of mrst_n), no entry is
stale, no rate change holds, and the staging FIFO has room for two records.

.. list-table:: Record cases
   :header-rows: 1

   * - case
     - outcome
   * - a record for an entry that is already expected (also two records for
       one entry in one cycle)
     - the later record is dropped and the sticky flag ``dup_record`` is set
   * - a record offered while ``ord_ready`` is low
     - not taken; the link layer offers it again
   * - a record and the status of its entry in the same cycle
     - the record is taken first, so the line is valid

Status table
^^^^^^^^^^^^

``top_status`` holds for each of the 256 entries the bits expected, valid,
lost and stale, and the length, code and poison of an arrived line. A status
from partition N for entry e is taken when ``sts_valid`` and ``sts_ready`` are
high. ``sts_ready`` is high whenever the top is out of lclk reset, so every
partition can deliver one status a cycle.

.. list-table:: Status cases
   :header-rows: 1

   * - state of the entry
     - outcome of a status
   * - expected, not valid
     - valid is set with length, code and poison
   * - stale
     - dropped, counted as an orphan, the entry is cleared
   * - not expected, or already valid
     - dropped, counted as an orphan, sticky flag ``orphan``
   * - lost, or free while the lclk copy of mrst_n is asserted
     - dropped and counted as an orphan, without the flag, since such a
       status can legally pop around an mrst_n

Release
^^^^^^^

``top_release`` prefetches records from the order macro into a window of at
least four flop entries, each with a ready bit and the line's length, and
refills it by up to two records a cycle. A line is ready when its entry is
valid or lost. The ready bits are set from the incoming statuses in the same
edge as the table. A record entering the window takes the table's bit from
before the edge, ORed with any status for its entry taken at that edge, so a
status is never missed.

Phase A of line j uses read lane j. Phase B uses lane 1 when line 0 has a
phase A, and lane 0 otherwise. A word holds at most one line longer than 2
granules, so phase B is a single read.

An entry is freed at the release edge while phases A and B still read it in
the next two cycles. This is safe because a new read's data needs at least
seven mclk cycles (four beats and the encoder) to reach the macros, 8.75 ns in
func_f, against two lclk cycles.

Once a cycle the release decides over the two head candidates H0 and H1 from
registered window state only:

* H0 goes if it is ready and a credit is free.
* The reads due in any one cycle are phase B of the previous word (each of its
  lines longer than 2 granules) and phase A of this word (each of its lines of
  length 1 or more). They must be at most two, on distinct channels. A line
  whose phase A would break this waits.
* H1 joins H0 if H1 is ready, the lengths sum to at most 4, and the read rule
  holds for both lines.
* H1 joins an H0 longer than 2 granules only if the third window entry is on
  another channel than H0. Otherwise H0 leaves alone, which avoids a bubble in
  the next cycle. An empty third entry counts as one on H0's channel, since a
  record can enter the window at that edge.
* Lines of length 0 (ZERO, LOST) read nothing in either phase, so the read
  rule never holds them back.
* The head then advances by 0, 1 or 2, and the released entries are freed in
  the status table.

Line 0 of a word takes granule slots 0 to L0-1, and line 1 slots L0 to
L0+L1-1. A lost line has length 0 and code LOST.

Read and alignment
^^^^^^^^^^^^^^^^^^

Phase A reads half 0 of each line of the word in the cycle after release, and
phase B reads half 1 of each line longer than 2 in the next cycle. Every word
takes both phases, so words leave in order at a fixed latency. Two read lanes
each select one channel's 256-bit output through an AND-OR tree between the
macro rows. The aligner places granules at their slots, fills unused slots
with zero and hands the word to ``top_flit``.

The channel macros are read with ``ren_in`` high at every edge, so each read
port's address comes from its lane register alone.

Latency and throughput
^^^^^^^^^^^^^^^^^^^^^^

Counting from the lclk edge that takes a head line's status (edge 0):

.. list-table:: Release pipeline
   :header-rows: 1

   * - edge
     - event
   * - 0
     - status taken, window ready bit set
   * - 1
     - release registered
   * - 2
     - phase A address at the macros
   * - 3
     - phase A data in the lane registers, phase B address at the macros
   * - 4
     - phase B data in the lane registers
   * - 5
     - aligned word in the flit register, ``flit_valid`` high
   
The release latency is therefore 5 lclk cycles. It is 6 when the word
released just before holds a line longer than 2 granules on the head's
channel, since that line's phase B takes the read port. The target is at most
6. The count starts once the line's record is in the window.

A head line that ``mrst_n`` loses is marked lost at the third lclk edge after
``mrst_n`` falls (the fourth when the fall is close to an edge), released at
the next edge, and sent with ``flit_valid`` at the eighth (ninth).

A channel delivers at most one line every four mclk cycles, 0.2 lines per ns
in func_f. A read lane returns two granules a cycle, so a four-granule line
holds its channel's read port for two cycles. With successive incompressible
lines from different channels the release sends one word every cycle, 64
bytes per lclk cycle, when at least five channels are busy in func_f (8 x 0.2
= 1.6 lines per ns against 1.0 word per ns) and four in func_r.

Short lines fall short of one word every cycle. Two lines of at most two
granules share a word, so a word every cycle would need two lines per cycle,
more than the 1.6 lines per ns that the channels deliver in func_f. In func_r,
with two records offered in every cycle, the staging FIFO in front of the
order macro settles into a loop that lowers ``ord_ready`` one cycle in five,
so the order queue takes 1.6 records a cycle and the reads outstanding run
down. On mixed lines of every code, eight channels in turn, up to 256 reads
outstanding and credits returned as the interface allows, release 1.1's
testbench measures 0.997 words per lclk cycle in func_f and 0.983 in func_r
(63.84 and 62.89 bytes per cycle, run eco-2, seed 1).

Completions
^^^^^^^^^^^

``top_cpl`` takes completions from the eight partitions by round robin into a
buffer of four and places up to two in each word's side band, oldest first.
It takes at most one completion a cycle, since one partition is offered
``cpl_ready`` in each cycle, and a word carries up to two. A
word with only completions is sent when no line is released in that cycle,
the buffer is not empty and a credit is free.

Flit output and credits
^^^^^^^^^^^^^^^^^^^^^^^

Each word with ``flit_valid`` high takes one credit, which is counted off at
release, four cycles before the word leaves, because the read pipeline cannot
stall. The credit counter is 0 after lrst_n and counts up to ``CREDITS_MAX``
(16). Each lclk cycle with
``flit_credit`` high returns one credit. A credit returned with the counter at
16 is dropped and sets the sticky flag ``credit_overflow``. A word sent and a
credit returned in one cycle leave the counter unchanged.

APB
^^^

``top_apb`` runs at pclk. Error flags and counters are kept at lclk and read
through a snapshot: a read sets a request level, lclk copies the addressed
register into a snapshot register and answers, and ``pready`` stays low until
the answer arrives. A read therefore returns the value at one lclk edge during the
transfer. The register map is in the interface description.

Floorplan and clock tree
------------------------

The outline is a rectangle with four partitions on the north edge
(``u_chan0`` to ``u_chan3``, orientation N) and four on the south
(``u_chan4`` to ``u_chan7``, orientation FS), each with its AXI pins on the
die edge. The middle band holds the two macro rows, each partition's four
macros directly under it as two pairs, the macros of a pair facing each
other across a 12 um pin channel. The order macro, status table, release,
read issue, aligner, completion merge, flit registers, rate-change
controller, lclk reset synchronizers and the APB's lclk side sit at the
east end. The clock muxes, the pclk reset synchronizer and the APB's pclk
side sit at the west end, beside the APB, clock, reset, rate and scan pins.
Every top channel is at most 12 um wide. Partitions route on M2 to M5 and
the top up to M7.

Partition outline
^^^^^^^^^^^^^^^^^

The partition's core holds its routed cell area at the specification's 58%
utilization. The floorplan takes the synthesized cell area and grows it by
what placement, scan, repair, the clock tree and hold buffers add. The
growth is a setting of 26.2%, what an earlier routed partition had added
(run chan-signoff-1); the release layout added 26.8% (run release-1.0, in
the table below). Each side is rounded to the nearest step. The width steps
by 0.432 um, the grid that the site and the M3 and M5 tracks share, and the
height by two 0.27 um rows, so that the flipped copies keep their rails. The
die adds two grid steps at each side and four rows at the top and bottom.

.. list-table:: Partition outline
   :header-rows: 1
   :widths: 24 48 28

   * - figure
     - derivation
     - value
   * - synthesized cell area A
     - synthesis (run release-1.0)
     - 2,941.0 um2
   * - growth g
     - setting, from run chan-signoff-1
     - 26.2%
   * - core area
     - A x (1 + g) / 0.58
     - 6,399 um2
   * - core width
     - square root of the core area, to the nearest 0.432 um
     - 79.920 um (185 steps)
   * - core height
     - core area over the width, to the nearest 0.54 um
     - 79.920 um (148 row pairs)
   * - die
     - core plus 2 x 0.864 um, by core plus 2 x 1.080 um
     - 81.648 by 82.080 um
   * - routed cell area
     - ``make check-utilization`` on the release layout (run release-1.0)
     - 3,730 um2, A x 1.268
   * - utilization
     - routed cell area over the 6,387 um2 core
     - 58.4%, within the check's half point of 58%

Die outline
^^^^^^^^^^^

The die is built outward from the partition (81.648 by 82.080 um) and the
``fakeregfile_64x64`` macro (8.36 by 28.00 um), whose sizes the floorplan
reads from their views. Every x is a multiple of 0.432 um, so that partition
pins stay on the M3 and M5 tracks, and the core is a whole number of row
pairs high.

The height stacks the same layers from each die edge towards the middle.
The core height is 2 x (1.08 + 82.08 + 8 + 28) + 12 = 250.32 um, rounded
down to 463 row pairs (250.020 um), which leaves 11.70 um for the lane
channel.

A partition stands one row clear of its strip, and that row comes out of its
channel to the macros, so the macro rows keep their places. The rows on both
of a partition's edges are cut over its width, so that no rail lies half
inside its obstruction (first seen in run top-grid-3).

.. list-table:: Die height, from each edge to the middle
   :header-rows: 1
   :widths: 40 20 40

   * - layer
     - height
     - derivation
   * - pin margin, outside the core
     - 1.080 um
     - four rows
   * - AXI port-buffer strip
     - 1.080 um
     - four rows
   * - empty row
     - 0.270 um
     - one row, cut over the partitions with the rows on their other edge,
       so that no rail lies on a partition's edge (run top-grid-3)
   * - partition
     - 82.080 um
     - partition outline
   * - channel to the macro row
     - 7.730 um
     - 8 um less the empty row
   * - macro row
     - 28.000 um
     - macro height
   * - lane channel, shared by both halves
     - 11.700 um
     - what the rounding of the core leaves of 12 um
   * - die height
     - 252.180 um
     - 250.020 um of core plus both margins

The width runs from the west end across the four partition columns to the
east end. An end is as wide as its cells need at 55%, counted as placed with
every flop as its scan twin and a BUFx4 port buffer for each of its ports,
which ends near 60% once placement has buffered and repaired them. The east
end also holds a column for the order macro and its halo outside the fence
of the east logic, since the placer does not see a macro inside a fence.
In the release build's floorplan (run release-1.0) the east logic comes to
3,724 um2 and the west end to 54 um2, so the west end is set by its 8 um
minimum for pins.

.. list-table:: Die width, west to east
   :header-rows: 1
   :widths: 30 22 48

   * - layer
     - width
     - derivation
   * - pin margin, outside the core
     - 0.864 um
     - two grid steps
   * - west end
     - 8.208 um
     - the larger of its cells at 55% over 250.02 um and 8 um, rounded up
   * - three partition columns
     - 3 x 85.968 um
     - partition width plus 4 um, rounded up, which leaves 4.32 um between
       neighbours
   * - fourth partition
     - 81.648 um
     -
   * - order macro column
     - 11.664 um
     - 8.36 um, a 1.08 um halo at each side and 1 um, rounded up
   * - east logic
     - 27.216 um
     - 3,724 um2 / 0.55 / 250.02 um = 27.08 um, rounded up to 63 grid
       steps
   * - pin margin, outside the core
     - 0.864 um
     - two grid steps
   * - die width
     - 388.368 um
     - 386.640 um of core (895 steps) plus both margins

The outline is 388.368 by 252.180 um (97,939 um2), the die-area goal of the
specification, first recorded in run top-outline and unchanged in the
release layout. The floorplan measures the channels between the placed
blocks and stops on any wider than 12 um. On the release layout ``make
check-layout`` reads 4.32 um between partitions, 7.72 to 7.75 um between a
partition and its macros and 11.69 um between the macro rows (run
release-1.0), and each pin channel is 12 um. Inside a row the gap between
neighbouring partitions' macro groups is wider than the limit. A group of
four macros and two pin channels is 57.44 um wide and is centred under its
81.648 um partition, so the gap is 81.648 - 57.44 + 4.32 = 28.53 um.

Clock tree
^^^^^^^^^^

Each mux output drives its own tree. The five clock pins (``lclk_f``,
``lclk_r``, ``mclk_f``, ``mclk_r``, ``scan_clk``) sit on the west edge at
the height of the lane channel, each behind a BUFx6f port buffer, and the
two muxes are placed beside them. lclk and mclk leave their mux through a
BUFx24 and rise to a trunk 1.6 um under the north partitions' lower edge,
which runs east with a BUFx24 every 90 um to the die centre. The trunk keeps
out of the lane channel, where the router detoured the tree's nets around
the macro band's data buses. A delay chain follows at the centre, then an
H-tree of BUFx16f to a node in the lane channel between the two partitions
of each column, and a BUFx12 beside each partition's clock pin drives that
pin alone. The trunk and H-tree nets are routed on M6 and M7, which lie
nearly empty over the partitions, and the rest of each tree on the signal
layers.

The top's own lclk registers at the east end hang on a tree built like the
partition's (root, branches, one gate stage with a buffer for each group of
24 registers or a copy of their clock gate, and leaves), fed by the trunk's
continuation from the centre through a delay chain of its own. The order
macro's clocks share a leaf with the flops around its pins. Each
partition's channel macros hang on its column node through a delay chain of
their own and a BUFx12f feed beside the node, and a macro clock is driven by
one BUFx12f in each pin channel, for the two macros facing it. A macro clock
pin is 25 fF: a BUFx4 there, behind a BUFx2's 57 um wire, took 98 to 149 ps
at SS in top-signoff-4. In shift every tree runs on ``scan_clk`` and the
APB's pclk registers launch into the top's lclk registers, so the pclk tree
has a delay chain of its own ahead of its root. The delay chains are BUFx2
cells of about 25 ps each, built long and then tapped once the arrivals are
known. The trees are built before the port budgets are read again and
repair starts. Arrivals, skew and the taps of each run are in its record.

Clock insertion budget
^^^^^^^^^^^^^^^^^^^^^^

.. list-table:: Clock limits, measured on the flat layout at SS and FF
   :header-rows: 1

   * - figure
     - limit
   * - insertion from a PLL pin through the mux to any register or macro
       clock pin, func_f and func_r
     - 590 ps
   * - skew over one domain's registers, both levels
     - 100 ps
   * - skew over one partition's registers
     - 80 ps
   * - a channel macro's write clock ahead of the registers that launch its
       write data
     - 0 to 50 ps

A partition's registers lie behind the top's tree and then the partition's
own, so the insertion limit is split at the partition's clock pin. The
partition's share is its own insertion, which is fixed once it is hardened.
The tree settings take it as 196.5 ps on lclk and 182.7 ps on mclk at SS,
the means of an earlier partition's final report. The release partition's
final report reads the figures below (run release-1.0). The report counts
each register's late arrival (with the 5% late derate) from the clock edge
at the port, through the driver that the SDC puts on it. The sign-off's
clock-arrival figures, midway between early and late, are 13 to 15 ps
lower (183.5 ps on lclk and 170.1 ps on mclk at SS). The top takes the
rest, less the margin that its own registers need above the partitions'. A
partition's registers are counted at their pin's arrival plus the
partition's mean insertion, and the taps aim the other sinks at them.

.. list-table:: The partition's own insertion, release layout (ps)
   :header-rows: 1
   :widths: 20 40 40

   * - clock
     - SS
     - FF
   * - lclk
     - 195.5 to 197.4, mean 196.3
     - 114.5 to 116.2, mean 115.2
   * - mclk
     - 168.1 to 194.2, mean 184.9
     - 110.1 to 124.0, mean 116.2

.. list-table:: Tap targets at SS
   :header-rows: 1
   :widths: 36 64

   * - sinks
     - mean arrival
   * - the top's lclk registers
     - 25 ps before the partitions' lclk registers. On the release layout
       their mean is 550.2 ps, about 18 ps before the partitions' (566.1 to
       569.8 ps)
   * - a channel macro's write clock
     - 50 ps before the mclk registers of its partition, which launch its
       write data. The routed chains come 10 to 15 ps later than the tree
       stage's estimate and each macro's launching flops spread over about
       17 ps. Aimed at the middle of the 0 to 50 ps window (25 ps), the
       write clocks came 20.2 ps late to 10.2 ps early (run top-signoff-5).
       Aimed at 50 ps, the release layout's write clocks come 4.9 to 39.0 ps
       early at SS and 19.9 to 36.9 ps at FF (``make check-insertion``, run
       release-1.0)
   * - the APB's pclk registers
     - the top's lclk registers, for shift
   * - the launchers of the top's longest paths: u_release's
       ``lookup_index`` and ``g_arriving``, u_order's ``arrival_index``,
       u_status's ``table_lrst`` and ``table_mlost``, and the last stage of
       the lclk reset synchronizer; u_read's lane selects
     - 50 ps before the other top registers' mean (the lane selects 25 ps),
       on leaves of their own one stage up the same tree, left untrimmed:
       38.9 to 47.9 ps before it at the release build's tree stage, the lane
       selects 26.8 ps

On lclk, whichever of the top's registers and the partitions comes later
keeps its chain at no delay, and the other is tapped to meet it. The top's
registers aim a whole delay cell early because they spread over about 40 ps,
with a tail of late ones. In run top-cts-1 their latest came 27.4 ps after
the partitions' registers (568.3 against about 540.9 ps), and on
top-signoff-4's layout, with half a delay cell, their tail of gated
registers came 25 ps after their mean (599.1 against 573.7 ps at SS) and
over the 590 ps limit. The lclk budget therefore keeps 30 ps above the
partitions' registers. On the release layout the top's lclk registers span
501.8 to 578.1 ps at SS, and their latest comes 7.2 ps after the
partitions' latest lclk register (570.9 ps). On mclk the latest sinks are
the partitions' own registers, since the top has no mclk register and the
macros' write clocks come earlier.

The top's longest paths start at a few lclk registers whose own inputs
have time to spare: on top-signoff-6's layout after the ECO, the paths out
of u_release's ``lookup_index`` and ``g_arriving`` through the status
table to the release window missed by up to 45.0 ps at SS, those out of
u_order's ``arrival_index`` by 34.8 ps and the reset synchronizer's path to
``ord_ready`` by 11.3 ps, while the paths into those registers had 67 to
818 ps. The window registers clock at 553 to 562 ps, so a later capture
would cross the 590 ps limit. Those launchers therefore take their clock
early (useful skew): each group of them leaves its leaf for a leaf of its
own, hung one stage up the same tree. The choice counts the old leaf's
delay, so a group can come up to about 10 ps short of its aim; trimming
them with delay cells overshot or made the other registers later (run
top-route-8). At the release build's tree stage the top's lclk registers
span 500.7 to 573.7 ps, within the 100 ps skew limit.

The top's share is what the limit leaves after the partition's insertion
and, on lclk, the 30 ps margin, both taken from the release partition. The
release layout's share is counted from the flat sign-off netlist and
parasitics at SS (``make check-insertion``, run release-1.0), as the mean
arrival at each partition's registers less the partition's own mean
insertion. It splits only at the mux output, which the clocks reach at
55.1 ps (lclk) and 56.2 ps (mclk) through the port buffer and the mux; the
rest (trunk, delay chain, H-tree and pin buffer) is not split further.

.. list-table:: Insertion budget at SS, from the release partition, and the release layout (ps)
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - share
     - lclk budget
     - lclk release
     - mclk budget
     - mclk release
   * - top, PLL pin to a partition's clock pin (port buffer, mux, trunk,
       delay chain, H-tree and pin buffer)
     - 363.7
     - 369.8 to 373.5
     - 395.8
     - 360.2 to 370.7
   * - partition, clock pin to its registers
     - 196.3 (mean)
     - 196.3 (mean)
     - 194.2 (latest)
     - 194.2 (latest)
   * - the top's registers and the order macro above the partitions'
       registers
     - 30.0
     - 7.2
     - none
     - none
   * - latest register or macro clock pin
     - 590 (limit)
     - 578.1
     - 590 (limit)
     - 564.9

On lclk the top's share comes 6.1 to 9.8 ps over its budget, and the
margin above the partitions' registers pays for it, since the top's
registers come only 7.2 ps after them: the latest lclk sink is 11.9 ps
inside the limit. On mclk the top's share is 25.1 ps or more inside its
budget.

The trunk, the centre and the halves run along the north partitions'
edge, with only the drops to the column nodes in the lane channel, and
their nets are routed on M6 and M7. That follows run top-route-2, whose
extracted layout reached 639.8 ps on lclk, 49.8 ps over the limit, where
its estimate had put the latest sink at 549.7 ps: at its global route the
H-tree's nets from the centre to the east half and on to column 2 took 108
and 102 ps, against about 30 ps each in the estimate, because they were
detoured in the lane channel. At the release build's tree stage the
estimate puts the partitions' clock pins at 375.1 to 376.6 ps on both
clocks and the order macro's clocks at 556.6 ps, and the extracted layout
puts them about 2 to 16 ps earlier (the table above).

Port budgets
------------

Every port budget gives the other side a share of the running period,
counted from the mean clock arrival at the registers behind the ports
(midway between each register's early and late arrival). A register on the
other side that is clocked at that arrival has exactly its share. The
resets and the rate-change pins of both levels land in synchronizers, so
they carry only a maximum delay of 1000 ps, the shortest running period
(lclk_f's), and no hold check.

.. list-table:: Top ports
   :header-rows: 1
   :widths: 30 12 16 42

   * - interface
     - clock
     - outside
     - counted from
   * - AXI R and B of channel N (``chN_*``)
     - mclk
     - 40% each way
     - the partition's mclk registers, its ``u_chanN/mclk`` pin plus its
       own insertion
   * - request order (``ord_*``)
     - lclk
     - 50% each way
     - the top's lclk registers
   * - flit out and credit in (``flit_*``)
     - lclk
     - 45% each way
     - the top's lclk registers
   * - APB (``apb_*``)
     - pclk
     - 40% each way
     - the APB's pclk registers
   * - scan ports in shift
     - scan_clk
     - 40% each way
     - the top's lclk registers
   * - ``scan_out`` in func_f and func_r
     - its chain's clock
     - none
     - the chain's registers

The top has no mclk register of its own, since every AXI port ends in a
partition. Each channel's AXI budgets therefore take the partition's clock
pin as their reference and add the partition's own insertion, the longer
(194 ps) for setup and the shorter (110 ps) for hold. Both were set from an
earlier partition (166.4 to 193.7 ps at SS and 109.8 to 124.2 ps at FF, run
chan-route-2). With T the mclk period, an input's maximum delay is
0.4 T + 194 ps and its minimum 110 ps, and an output's maximum is
0.4 T - 110 ps and its minimum -194 ps. The release partition spans 168.1
to 194.2 ps at SS and 110.1 to 124.0 ps at FF (its final report, run
release-1.0). The setup figure is therefore 0.2 ps short of its latest
register, and the hold figure 0.1 ps short of its earliest. The sign-off's
port-budget check expects the AXI delays to count from the top's own mclk
registers, which do not exist. It stays open on them in the release run
too, and ``make check-flat-timing`` stands in for it. That check times
every port budget from the flat registers themselves, each AXI budget from
the partition copy that its port serves, so neither figure enters it.
Outside shift
nothing samples ``scan_out``; in the functional modes its budget is 10% of
its chain's clock period outside, against that clock's mean arrival at the
top's registers. A budget of 0 (the whole period inside) fails the
sign-off's port-budget check, and 20% left the partitions' mclk chains,
whose registers come about 200 ps after the top's own mclk registers, no
room after placement (commit 08e6202).

The release layout meets every port budget in every mode at both corners.
Flat timing (``make check-flat-timing``, run release-1.0) reads the worst
port path of each interface as below: setup at SS, hold at FF.

.. list-table:: Port budgets on the release layout, worst slack (ps)
   :header-rows: 1
   :widths: 40 30 30

   * - interface
     - setup at SS
     - hold at FF
   * - AXI R and B, all eight channels
     - +207.0 (``ch1_bvalid``, func_f)
     - +5.2 (``ch4_rdata[122]``)
   * - request order
     - +23.9 (``ord_valid[1]``, func_f)
     - +21.7
   * - flit out and credit in
     - +147.3 (``flit_credit``, func_f)
     - +32.5
   * - APB
     - +4,777.4
     - +18.9
   * - ``scan_out`` in func_f and func_r
     - +239.5
     - +78.7
   * - scan ports in shift
     - +3,264.7
     - +25.4 (+28.6 at SS)

Inside the partition every budget counts from the partition's own mean
arrival on the port's clock, and the top's wires take what the two sides
leave.

.. list-table:: Partition ports
   :header-rows: 1
   :widths: 34 12 14 40

   * - interface
     - clock
     - inside
     - the rest
   * - AXI R and B (``axi_*``), port to first flop and flop to port
     - mclk
     - 50%
     - 10% for the top's strip buffer and wire, 40% outside the block
   * - macro write (``mem_*``), flop to pin
     - mclk
     - 50%
     - the top's wire and the macro's setup, less the 25 ps by which the
       macro's write clock leads
   * - status and completion (``sts_*``, ``cpl_*``), flop to pin
     - lclk
     - 40%
     - 60% for the wire to the east end and the top's register
   * - ``sts_ready`` and ``cpl_ready``, pin to flop
     - lclk
     - 60%
     - 40% for the top's flop at the east end and its wire
   * - scan ports in shift
     - scan_clk
     - 60%
     - 40% outside

Scan chains
-----------

The flow swaps every flop of both levels for its scan twin and stitches
the chains by location after global placement, one tree to a chain. Each
partition has two chains: chain 0 on lclk (52 flops) and chain 1 on mclk
(4,893 flops). The top's RTL connects the partitions' chains to its 16
ports as the table shows, and the flow inserts the top's own flops between
each lclk chain and its ``scan_out``, and the pclk flops as chain 15.

.. list-table::
   :header-rows: 1

   * - top chains
     - content
   * - 0 to 7
     - the mclk chain of ``u_chan0`` to ``u_chan7``, one each
   * - 8 to 13
     - the lclk chain of ``u_chan0`` to ``u_chan5``, then a seventh of the
       top's lclk flops
   * - 14
     - the lclk chains of ``u_chan6`` and ``u_chan7``, then the last seventh
   * - 15
     - the top's pclk flops (APB)

The top's lclk flops are ordered in bands of rows, west to east and back,
from the south edge up, and cut into seven runs of about 604 flops. A chain
ends on a flop that no synchronizer or asynchronous input feeds, so that
no chain ends on a synchronizer's first stage. Every scan port has a port
buffer of its own, and the scan enable a buffer tree. The eight flops of
the mux legs' synchronizers run on the PLL clocks, which the tester does
not drive, so they are left off the chains as plain flops.

Power feed
----------

The top's grid has rails on M1 and M2, straps on M5 every 5.4 um, on M6
every 10.8 um and on M7 every 5.4 um, and M5 straps 0.216 um wide every
1.8 um over every macro. M7 is dense because the top routes few signals on it,
while M6 carries the macro band's data buses east and is kept open for them.
The M6 pattern starts 5.72 um from the core's edge, so that three M6 pairs
cross every macro, each crossing with four V5 cuts. The rows along each
partition's top and bottom edge, and the row above the order macro, are cut
over the block's width before the grid is drawn, so that no rail lies on a
block's edge, half inside its obstruction and out of reach of any via (first
seen in run top-grid-3). The chip's M8 straps cross the top's M7 straps
every 43.2 um, and each crossing feeds the top. The sign-off's static IR
drop at the top takes those 426 points a rail as its sources, and the drop
above M7 belongs to the chip. The partition is fed over its M5 straps from
the top's M6, so its drop adds to the top's.

IR drop budget
--------------

The specification limits the static IR drop to 3% of the supply per rail.
A partition's cells see the top's drop at the partition's straps plus the
partition's own, so the limit is shared between the levels.

.. list-table:: IR drop shares, per rail
   :header-rows: 1
   :widths: 16 12 72

   * - level
     - share
     - from
   * - ``rpk_chan``
     - 0.6%
     - its M5 straps to its cells
   * - ``rpk_top``
     - 2.4%
     - the feed points (see `Power feed`_) to its cells, its macros and the
       partitions' straps
   * - both
     - 3%
     - the feed points to any cell

The partition's share is about two and a half times its drop on the
release layout (0.246% on VDD at 4.69 mW, run release-1.0), and the top,
which holds every macro, takes the rest.

The drop is judged at the sign-off's power, from the testbench's sustained
workload in func_f at the typical corner. Each cell counts at its Liberty
power for that activity and each partition at its own sign-off's power
(4.69 mW in run release-1.0). Each of the 33 register files counts at its
Liberty power plus 1.2 mW, as the specification's limits set it. In the
release run's top sign-off the macros and partitions take 242.3 mW of the
top's 264.8 mW. Less the eight partitions' 37.5 mW, that leaves 204.8 mW
for the 33 register files: 6.2 mW each, their Liberty power of about
5.0 mW plus the 1.2 mW. That is more than the 1.2 mW a macro at which the
limit is stated.

.. list-table:: Static IR drop on the release layout (``make check-ir``, run release-1.0)
   :header-rows: 1
   :widths: 28 18 18 36

   * - level
     - VDD
     - VSS
     - share
   * - ``rpk_chan``
     - 0.246%
     - 0.226%
     - 0.6%
   * - ``rpk_top``
     - 2.167%
     - 2.110%
     - 2.4%
   * - both
     - 2.413%
     - 2.336%
     - 3% (limit)

Release 1.1: error interrupt
----------------------------

Release 1.1 adds an interrupt to the APB unit. ``INT_ENABLE`` (0x00C) holds
an enable bit for each ``ERROR`` flag, and the output ``irq`` is high while
a flag and its enable bit are both set. The interface description gives the
register, the port and their behaviour at resets and in test mode.

In ``top_apb`` a write of ``INT_ENABLE`` takes the lclk request path of an
``ERROR`` write. The pclk side holds the write's bits 3 to 1 in
``request_clear`` and the register index in ``request_index``, and lclk
applies them at the edge at which it first sees the request. The clear of
``ERROR`` is now qualified by the index. ``irq`` is an lclk flop that loads
the OR of the flags and enable bits that the same edge loads, so it changes
at the same edge as they do. The interrupt adds four lclk flops
(``int_enable[3:1]`` and ``irq``), and the partitions do not change.

``irq`` is read by the part's interrupt controller in another clock, through
a synchronizer, so it carries only the maximum delay of 1000 ps of the other
asynchronous pins, and no hold check.

Release 1.1 also mends the APB handshake at the two resets. The lclk reset
clears the request synchronizer, which reads 0 during the reset and for two
edges after it. ``acknowledge`` is no longer reset and holds its level at
those edges (two new lclk flops, ``lrst_before[1:0]``, remember the reset).
A request that pclk still holds is therefore never taken a second time after
an ``lrst_n``, and ``snapshot`` stays unchanged from the edge that raises
``acknowledge`` until pclk has loaded ``apb_prdata`` and dropped the request.
In release 1.0 both were cleared, so lclk could reload the snapshot less
than one lclk cycle before pclk loaded it. On the pclk side ``setup_missed``
now falls one edge after the transfer that it lets in, and the request
waits for it, so a transfer taken again after ``prst_n`` never reads the
acknowledge of the request that the reset ended. That case arises only
with ``test_mode`` high, where lclk is pclk's own 10 ns clock and
``prst_n`` may be 30 ns.

Engineering change
^^^^^^^^^^^^^^^^^^

The change is made on release 1.0's final top database, and the released
RTL, testbench, flow and constraints stay as they are, so that the build
still gives release 1.0 byte for byte. The RTL and testbench changes are
patches in ``eco/``, which the build applies to a copy. The steps are:

#. The patched RTL is synthesized as the release's top was. This netlist is
   the reference of the change's equivalence checks.
#. The registers and outputs of ``top_apb`` are compared between the
   released and the patched netlist by their next-state functions. The
   other registers, the unit's inputs and the outputs of its synchronizers
   are free inputs, and each register and output is decided by a SAT proof
   of its own. An undecided proof stops the build.
#. The fan-in cones of the registers whose function differs, of the new
   registers and of the new output are copied from the patched netlist into
   the released database. Register nets are taken from the database by
   name. An input or synchronizer net is found by the cells that read it
   in the released netlist, back through the repair's buffers, as the net
   that most of them come from, since the release's repair may have swapped
   like pins. The gates that only the old cones read are then removed.
#. New registers become the kit's scan flops, as every flop of the top
   does. They take the clock net and scan enable of ``error[1]`` and are
   stitched into its lclk chain directly after it.
#. The ``irq`` pin goes on the west edge, on the layer of the ``apb_*``
   pins, on the free track nearest to their span, and at least 4 um from
   the corners as the pin placer keeps pins.
#. Each new cell is placed on the APB's side that it serves, west when it
   is in the fan-in of a pclk register and east otherwise, at the mean
   position of the released cells on that side that it connects to, and is
   legalized with every released cell locked.
#. Every net with a new cell or a changed pin is routed globally. The
   release's ECO repair (slew and capacitance, then setup with 30 ps of
   margin on wires estimated at 1.3 times the kit's R and C, then slew
   again) works on the new cells and the released cells on changed nets,
   with every unchanged net and every other released cell held. The new nets run from the APB's west side to its
   east side, and the ``irq`` net to the west edge, so the repair buffers
   them.
#. The changed nets are routed in detail. Every other wire stays.
#. A second round repairs slew and capacitance, then setup with no
   margin, then hold with 5 ps, on the first round's extracted wires,
   again held to what the patch made or rewired, and the nets that it
   changes are routed again, as the release's second ECO round does for
   slew.
#. The final database is extracted and judged in each mode at SS and FF by
   the release's ECO judge, against the release's final database judged
   the same way.

The change has a sign-off configuration of its own, with the same limits as
the release's top and a frozen table that starts at the release's final
database. Outline, placement, clock tree and pins are held, except for the
cells and the port that the change adds or removes.
