PESSAC-RPK protocol models
==========================

The ordering, reset and rate-change rules of the block are checked by two
Murphi models in ``model/murphi``, before the RTL of ``top_order``,
``top_status`` and ``top_release``. Both are explicit-state models run by
rumur. ``make model`` generates each verifier, compiles it with
``-O2 -mcx16``, runs it on four threads and writes the C source, the binary
and the log to ``build/model``. The target fails on any failed assertion or
invariant, on a deadlock and on a cover that is never reached. It is not
part of CI.

Every field that is unused in a state (an empty queue slot, the data of a
line not yet read, an idle lane) is held undefined, so that states which
differ only in stale contents are counted once. Channels and entries are
scalarsets, so states that differ only by a renaming of channels or entries
are also counted once.

Message model
-------------

``rpk_msg.m`` describes the block and its neighbours as independent agents
that exchange messages in any order:

* the link layer, which takes an entry, offers its record, issues the read
  once the record is taken, checks every line that arrives, and returns
  credits;
* one controller per channel, which returns its outstanding reads in any
  order as bursts of two beats;
* one partition per channel, which assembles a line, writes its data into
  the macro, pushes its status into the status FIFO and answers
  ``rate_hold`` with ``rate_held``;
* the top, with the status table (free, expected, valid, lost, stale), the
  order queue, the release, one word in the read pipeline, the flit register,
  the credit counter and the rate-change controller;
* the three clock muxes of a rate change: the block's lclk and mclk muxes,
  and one mux that stands for the link layer's and the controllers' muxes.

``lrst_n`` and ``mrst_n`` are each a pin and its synchronized copies: the
link layer's and the top's copies of ``lrst_n``, and each partition's and
the top's copies of ``mrst_n``. The controllers follow the ``mrst_n`` pin
itself. A copy asserts at any time after its pin asserts and releases at any
time after its pin releases, and the pin releases only after every copy has
asserted, which is what the minimum reset length of the specification
provides. Both resets can assert at any time outside a rate change, also
while the other is asserted.

Each line carries a ghost generation bit that changes whenever its entry is
used again, and the macro stores the bit of the read that wrote it, so a line
that leaves with an older read's data is seen at the link layer.

.. list-table:: Message model size
   :header-rows: 1

   * - item
     - size
   * - channels
     - 2
   * - entries per channel
     - 2
   * - records outstanding at the link layer
     - 3
   * - credits (link buffers)
     - 2
   * - status FIFO depth
     - 2
   * - words between release and the flit register
     - 1

.. list-table:: Message model properties
   :header-rows: 1
   :widths: 30 70

   * - property
     - check
   * - order
     - every line that reaches the link layer belongs to its oldest record
   * - data
     - a line that is not poisoned carries the data of its own read
   * - poison
     - a poisoned line belongs to a record whose read was outstanding or
       taken while the ``mrst_n`` pin was low
   * - ownership
     - a read is never issued for an entry whose older read is still in a
       controller or partition, and a record never finds its entry in use
   * - status
     - a status finds its entry expected or stale, or, only while the
       ``mrst_n`` pin is low, lost or free
   * - clock switch
     - no record, credit, flit or beat is transferred while a mux on either
       side of that port switches
   * - credits
     - outside ``lrst_n``, the block's credits, the words in flight and the
       credits owed by the link layer add up to the link's buffers, and the
       counter never exceeds them
   * - stale entries
     - a stale entry still has its read in a controller or partition, or an
       ``mrst_n`` is in progress
   * - deadlock freedom
     - after the link layer stops sending records, resets and rate requests,
       every path ends with every line delivered, every credit back at the
       block, every reset released and the rate change idle

The deadlock check is a ghost flag that the link layer may set at any time,
and in a state with the flag set only the drained state has an enabled rule.
The verifier's stuck-state detection then reports any other state with no
successor. Every transition with the flag set moves a line, a credit, a reset
copy or the rate handshake forward, so no cycle of states can hide a stuck
line.

Release pipeline model
----------------------

``rpk_release.m`` is one rule firing per lclk edge, with the state of the
specification's section Release as registers: the status table, the order
macro queue, a window of four entries with their ready bits and lengths, the
credit counter, the four released words of the read pipeline, the two lane
address registers, the two lane data registers and the aligner's register
for phase A data. The word that enters the flit register is checked at that
edge. Each edge takes at most one returned credit, and at most one status
(with any length from 0 to 4) or one new record on any channel. The release decision uses only the registered window state, with
exactly the stalls and the bypass that the specification states, and the
reads take the lanes that it gives them. A status
sets the table and the ready bit of a window entry in the same edge, and a
record that enters the window in that edge takes its ready bit from the
updated table.

.. list-table:: Release model size
   :header-rows: 1

   * - item
     - size
   * - channels
     - 3
   * - status table entries (each line on any channel)
     - 4
   * - window
     - 4
   * - order macro records not yet in the window
     - 2
   * - credits
     - 3

.. list-table:: Release model properties
   :header-rows: 1
   :widths: 30 70

   * - property
     - check
   * - read rule (R1)
     - the lane addresses of every cycle are at most two, on distinct
       channels
   * - no bubble (R2)
     - no edge releases nothing while the head line is ready, a credit is
       free and its channel differs from that of the last line of the
       previous word
   * - order and exactly once
     - every line leaves in record order, from a released entry, once
   * - granules
     - phase A data of each line is in the aligner's register and phase B
       data in a lane register at the edge its word leaves, from the line's
       own channel and entry, and no word holds more than four granules
   * - credits
     - the credits, the words in the pipeline and the credits owed add up to
       the link's buffers
   * - deadlock freedom
     - every state has an edge that changes it, so the verifier's
       stuttering detection reports any state in which the release can only
       repeat itself

Results
-------

Both models pass as committed. The figures below are from runs of
``make model`` on the shared 15-core machine, four threads each, and the run
time of the message model varied with the machine's load.

.. list-table:: Runs
   :header-rows: 1

   * - model
     - states
     - rules fired
     - run time
     - result
   * - ``rpk_msg.m``
     - 36,201,397
     - 147,357,507
     - 129 to 179 s
     - no error, eight covers reached
   * - ``rpk_release.m``
     - 1,299,701
     - 7,218,854
     - 20 s
     - no error, five covers reached

A model that runs past five minutes is cut down. The message model held four
records outstanding at first and ran past that limit, so it holds three.

Counterexamples
---------------

Each counterexample below was found by a copy of a model with one rule
changed to a reading of the specification that the models do not use. The
specification carries the rule that passes, and each case becomes a
testbench case.

.. list-table:: Counterexamples
   :header-rows: 1
   :widths: 22 40 38

   * - changed rule
     - trace
     - testbench case
   * - a new rate request is taken once ``rate_done`` falls, without waiting
       for every ``rate_held`` to fall
     - A rate change completes. Partition 0 sees ``rate_hold`` fall and
       lowers ``rate_held``, but the top's synchronized copy is still high.
       The link layer requests the next change at once, the top raises
       ``rate_idle`` on the stale ``rate_held``, the muxes switch, and
       channel 0's first beat is taken while the mclk mux switches.
     - ``+test=rate``: a second rate change requested as soon as
       ``rate_done`` falls, with traffic on every channel, and no beat
       accepted while any mux switches
   * - the credit is taken when the word leaves instead of at release
     - With three credits, four words are released within five edges, since
       the counter falls only as words leave, and the fourth word reaches a
       link layer whose three buffers are full.
     - ``+test=credits``: the link layer returns its initial credits and
       then none, with lines ready on several channels; no more words leave
       than credits were returned
   * - ``lrst_n`` turns lost entries into stale ones
     - ``mrst_n`` marks an entry lost while no credit is free, so its line is
       still queued. ``lrst_n`` then clears the queue and makes the entry
       stale, no status ever comes for it, and ``ord_ready`` stays low.
     - ``+test=resets``: ``mrst_n`` with ``flit_credit`` held low, then
       ``lrst_n``, then records that must be taken
   * - ``mrst_n`` marks stale entries lost
     - After ``lrst_n`` an entry is stale. ``mrst_n`` marks it lost, no record
       refers to it, and the next record for that entry finds it in use.
     - ``+test=resets``: ``lrst_n`` with reads outstanding, then ``mrst_n``
       before their statuses return, then records that reuse those entries
   * - ``ord_ready`` ignores stale entries
     - After ``lrst_n`` the link layer offers a record for an entry that is
       still stale, and the record finds the entry in use.
     - ``+test=lrst``: records offered in the first cycle after ``lrst_n``
       for entries with reads outstanding; ``ord_ready`` must stay low until
       their statuses arrive
   * - the ``mrst_n`` pin releases before every synchronized copy has asserted
     - A partition's copy has not yet asserted when the pin releases, and a
       status pushed before the reset reaches the top afterwards for an
       entry that waits for none.
     - ``+test=mrst``: ``mrst_n`` at its minimum length with a status in
       each partition's FIFO
   * - H1 is checked only against phase A of H0, not against the previous
       word's phase B
     - L0 (channel 1, 3 granules) leaves alone. Next, L1 (channel 0, 3) and
       L2 (channel 1, 1) leave together, and their phase A meets L0's phase
       B: three reads, two of them on channel 1.
     - ``+test=mixed``: lengths 3, 3, 1 on channels 1, 0, 1, each flit
       checked against the reference model
   * - no third-entry rule
     - L0 (channel 1, 3 granules) and L1 (channel 0, 0 granules) leave
       together. L2 on channel 1 then meets L0's phase B, and the output is
       empty for a cycle with a credit free.
     - ``+test=mixed``: lengths 3, 0, 1 on channels 1, 0, 1, with no empty
       output cycle
   * - an empty third window entry counts as another channel
     - The same as the previous trace, but L2's record is still in the
       order macro when L0 and L1 leave, so the window holds only two
       entries at that decision.
     - ``+test=mixed``: the same lines with L2's record offered one cycle
       after L1's
   * - a record entering the window reads the table before the status of the
       same edge
     - A status arrives in the edge in which its record moves from the order
       macro into the window. The table is set, the window entry is not, and
       the line never becomes ready.
     - ``+test=mixed``: a status timed to the cycle its record enters the
       window; the line must leave

What the models leave out
-------------------------

The message model leaves out:

* the two record lanes, the staging FIFO and the packing of four records in
  a word of the order macro (one record is taken per step, and the queue
  never fills, as the real queue holds every entry);
* two lines in one word, write completions and the B channel, and RRESP and
  burst protocol errors (a burst is two beats);
* the separate mclk and lclk copies of ``mrst_n`` in one partition, and the
  Gray pointers of the status FIFO (the FIFO is emptied when the partition's
  copy asserts);
* separate muxes for the link layer and each controller;
* a reset during a rate change, and the hold of the partitions while the
  top's lclk reset is asserted;
* ``prst_n`` and APB;
* timing, so a synchronizer or a registered output appears only as a later
  step.

The release pipeline model leaves out resets, rate changes, words with only
completions, line codes and data (a granule is named by its channel, entry
and half), and more than one status or record in one cycle.
