const
  CHANNELS: 2;
  ENTRIES: 2;
  SLOTS: 3;
  CREDITS: 2;
  PIPE_DEPTH: 1;
  FIFO_DEPTH: 2;

type
  chan_t: scalarset(CHANNELS);
  entry_t: scalarset(ENTRIES);
  gen_t: 0..1;
  slot_t: 0..SLOTS-1;
  count_t: 0..SLOTS;
  credit_t: 0..CREDITS;
  pipe_t: 0..PIPE_DEPTH-1;
  fifo_t: 0..FIFO_DEPTH-1;

  rec_t: record
    chan: chan_t;
    entry: entry_t;
    gen: gen_t;
  end;

  link_rec_t: record
    rec: rec_t;
    hit: boolean;
  end;

  line_t: record
    entry: entry_t;
    gen: gen_t;
  end;

  word_t: record
    rec: rec_t;
    poison: boolean;
    data: gen_t;
  end;

  -- a mux is behind while it still passes the rate before the last rate_sel
  -- change, so rates are relative and a change back gives the same state
  mux_t: record
    behind: boolean;
    switching: boolean;
  end;

  entry_state_t: enum { FREE, EXPECTED, VALID, LOST, STALE };
  top_rate_t: enum { RUN, HOLD, WAIT_DONE };
  link_rate_t: enum { LINK_IDLE, LINK_REQ, LINK_SWITCH, LINK_DONE };

var
  -- resets, true while asserted
  lrst_pin: boolean;
  link_lrst: boolean;
  top_lrst: boolean;
  mrst_pin: boolean;
  chan_mrst: array [chan_t] of boolean;
  top_mrst: boolean;

  -- link layer
  link_list: array [slot_t] of link_rec_t;
  link_count: count_t;
  link_owed: credit_t;

  -- rate change
  rate_req_new: boolean;
  rate_done: boolean;
  rate_idle: boolean;
  rate_hold: boolean;
  link_rate: link_rate_t;
  top_rate: top_rate_t;
  draining: boolean;
  lclk_mux: mux_t;
  mclk_mux: mux_t;
  far_mux: mux_t;

  -- channel controllers
  pending: array [chan_t] of array [entry_t] of gen_t;
  burst_valid: array [chan_t] of boolean;
  burst: array [chan_t] of line_t;

  -- partitions
  assembly_valid: array [chan_t] of boolean;
  assembly: array [chan_t] of line_t;
  fifo: array [chan_t] of array [fifo_t] of line_t;
  fifo_count: array [chan_t] of 0..FIFO_DEPTH;
  held: array [chan_t] of boolean;
  macro: array [chan_t] of array [entry_t] of gen_t;

  -- top
  table: array [chan_t] of array [entry_t] of entry_state_t;
  held_seen: array [chan_t] of boolean;
  queue: array [slot_t] of rec_t;
  queue_count: count_t;
  pipe: array [pipe_t] of word_t;
  pipe_count: 0..PIPE_DEPTH;
  flit_valid: boolean;
  flit: word_t;
  credits: credit_t;

function any_stale(): boolean;
begin
  return exists c: chan_t do exists e: entry_t do table[c][e] = STALE end end;
end;

function ord_ready(): boolean;
begin
  return !top_lrst & !top_mrst & top_rate != HOLD & !any_stale();
end;

function lclk_quiet(): boolean;
begin
  return !lclk_mux.switching & !far_mux.switching;
end;

function mclk_quiet(): boolean;
begin
  return !mclk_mux.switching & !far_mux.switching;
end;

function resets_idle(): boolean;
begin
  return !lrst_pin & !link_lrst & !top_lrst & !mrst_pin & !top_mrst
    & forall c: chan_t do !chan_mrst[c] end;
end;

function rate_quiet(): boolean;
begin
  return link_rate = LINK_IDLE & top_rate = RUN & !rate_done & !rate_idle
    & !rate_hold & !rate_req_new
    & forall c: chan_t do !held[c] & !held_seen[c] end;
end;

function link_busy(c: chan_t; e: entry_t): boolean;
begin
  for i: slot_t do
    if i < link_count & link_list[i].rec.chan = c & link_list[i].rec.entry = e then
      return true;
    endif;
  end;
  return false;
end;

function read_in_flight(c: chan_t; e: entry_t): boolean;
begin
  if !isundefined(pending[c][e]) then
    return true;
  endif;
  if burst_valid[c] & burst[c].entry = e then
    return true;
  endif;
  if assembly_valid[c] & assembly[c].entry = e then
    return true;
  endif;
  for i: fifo_t do
    if i < fifo_count[c] & fifo[c][i].entry = e then
      return true;
    endif;
  end;
  return false;
end;

-- a new read's ghost data differs from the entry's older read or data
function fresh_gen(c: chan_t; e: entry_t): gen_t;
begin
  if !isundefined(pending[c][e]) then
    return 1 - pending[c][e];
  endif;
  if burst_valid[c] & burst[c].entry = e then
    return 1 - burst[c].gen;
  endif;
  if assembly_valid[c] & assembly[c].entry = e then
    return 1 - assembly[c].gen;
  endif;
  for i: fifo_t do
    if i < fifo_count[c] & fifo[c][i].entry = e then
      return 1 - fifo[c][i].gen;
    endif;
  end;
  if !isundefined(macro[c][e]) then
    return 1 - macro[c][e];
  endif;
  return 0;
end;

procedure pop_link();
begin
  for i: slot_t do
    if i + 1 < link_count then
      link_list[i] := link_list[i + 1];
    endif;
  end;
  link_count := link_count - 1;
  undefine link_list[link_count];
end;

procedure pop_queue();
begin
  for i: slot_t do
    if i + 1 < queue_count then
      queue[i] := queue[i + 1];
    endif;
  end;
  queue_count := queue_count - 1;
  undefine queue[queue_count];
end;

procedure pop_pipe();
begin
  for i: pipe_t do
    if i + 1 < pipe_count then
      pipe[i] := pipe[i + 1];
    endif;
  end;
  pipe_count := pipe_count - 1;
  undefine pipe[pipe_count];
end;

procedure pop_fifo(c: chan_t);
begin
  for i: fifo_t do
    if i + 1 < fifo_count[c] then
      fifo[c][i] := fifo[c][i + 1];
    endif;
  end;
  fifo_count[c] := fifo_count[c] - 1;
  undefine fifo[c][fifo_count[c]];
end;

procedure step_mux(var m: mux_t);
begin
  if m.switching then
    m.behind := false;
    m.switching := false;
  else
    m.switching := true;
  endif;
end;

startstate
begin
  lrst_pin := false;
  link_lrst := false;
  top_lrst := false;
  mrst_pin := false;
  top_mrst := false;
  for c: chan_t do
    chan_mrst[c] := false;
  end;

  -- as just after lrst_n, with the initial credits still owed
  undefine link_list;
  link_count := 0;
  link_owed := CREDITS;

  rate_req_new := false;
  rate_done := false;
  rate_idle := false;
  rate_hold := false;
  link_rate := LINK_IDLE;
  top_rate := RUN;
  draining := false;
  lclk_mux.behind := false;
  lclk_mux.switching := false;
  mclk_mux := lclk_mux;
  far_mux := lclk_mux;

  undefine pending;
  undefine burst;
  undefine assembly;
  undefine fifo;
  undefine macro;
  for c: chan_t do
    burst_valid[c] := false;
    assembly_valid[c] := false;
    fifo_count[c] := 0;
    held[c] := false;
    held_seen[c] := false;
    for e: entry_t do
      table[c][e] := FREE;
    end;
  end;

  undefine queue;
  queue_count := 0;
  undefine pipe;
  pipe_count := 0;
  flit_valid := false;
  undefine flit;
  credits := 0;
end;

-- link layer

-- a record is taken at the edge where it is offered with ord_ready high, and
-- the link layer issues its read no earlier than that edge
ruleset c: chan_t; e: entry_t do
  rule "record"
    !draining & !link_lrst & link_count < SLOTS & !link_busy(c, e) & ord_ready()
  ==>
  var
    rec: rec_t;
  begin
    assert lclk_quiet() "record during a clock switch";
    assert table[c][e] = FREE "record for an entry in use";
    assert queue_count < SLOTS "order queue overflow";
    rec.chan := c;
    rec.entry := e;
    rec.gen := fresh_gen(c, e);
    table[c][e] := EXPECTED;
    queue[queue_count] := rec;
    queue_count := queue_count + 1;
    link_list[link_count].rec := rec;
    link_list[link_count].hit := mrst_pin;
    link_count := link_count + 1;

    if !mrst_pin then
      assert !read_in_flight(c, e) "entry reused while an old read is outstanding";
      pending[c][e] := rec.gen;
    endif;
  end;
end;

rule "link returns a credit"
  !link_lrst & link_owed > 0 & ord_ready()
==>
begin
  assert lclk_quiet() "credit during a clock switch";
  assert credits < CREDITS "more credits than link buffers";
  credits := credits + 1;
  link_owed := link_owed - 1;
end;

rule "flit word"
  flit_valid
==>
begin
  assert lclk_quiet() "flit during a clock switch";
  if !link_lrst then
    assert link_count > 0 "line without a record";
    assert flit.rec = link_list[0].rec "line out of record order";
    if flit.poison then
      assert link_list[0].hit "poisoned line without a memory reset";
    else
      assert flit.data = flit.rec.gen "line with another read's data";
    endif;
    pop_link();
    link_owed := link_owed + 1;
  endif;
  flit_valid := false;
  undefine flit;
end;

-- channel controllers and partitions

ruleset c: chan_t; e: entry_t do
  rule "first beat"
    !mrst_pin & !burst_valid[c] & !isundefined(pending[c][e])
    & !chan_mrst[c] & !held[c] & !assembly_valid[c]
  ==>
  begin
    assert mclk_quiet() "beat during a clock switch";
    burst_valid[c] := true;
    burst[c].entry := e;
    burst[c].gen := pending[c][e];
    undefine pending[c][e];
    assembly_valid[c] := true;
    assembly[c] := burst[c];
  end;
end;

ruleset c: chan_t do
  rule "last beat"
    !mrst_pin & burst_valid[c] & !chan_mrst[c] & !held[c]
    & fifo_count[c] < FIFO_DEPTH
  ==>
  begin
    assert mclk_quiet() "beat during a clock switch";
    assert assembly_valid[c] & assembly[c].entry = burst[c].entry "beat of another burst";

    -- data is written before the status is pushed
    macro[c][burst[c].entry] := burst[c].gen;
    fifo[c][fifo_count[c]] := burst[c];
    fifo_count[c] := fifo_count[c] + 1;

    burst_valid[c] := false;
    undefine burst[c];
    assembly_valid[c] := false;
    undefine assembly[c];
  end;

  rule "status"
    fifo_count[c] > 0 & !chan_mrst[c] & !top_lrst
  ==>
  var
    e: entry_t;
  begin
    e := fifo[c][0].entry;
    switch table[c][e]
    case EXPECTED:
      table[c][e] := VALID;
    case STALE:
      table[c][e] := FREE;
    case LOST, FREE:
      assert mrst_pin "status for an entry that waits for none";
    case VALID:
      error "second status for a valid entry";
    endswitch;
    pop_fifo(c);
  end;

  rule "partition follows rate_hold"
    held[c] != rate_hold & !chan_mrst[c]
  ==>
  begin
    held[c] := rate_hold;
  end;

  rule "top samples rate_held"
    held_seen[c] != held[c] & !top_lrst
  ==>
  begin
    held_seen[c] := held[c];
  end;
end;

-- top release and read pipeline

rule "release"
  !top_lrst & top_rate != HOLD & queue_count > 0 & credits > 0
  & pipe_count < PIPE_DEPTH
  & (table[queue[0].chan][queue[0].entry] = VALID
     | table[queue[0].chan][queue[0].entry] = LOST)
==>
begin
  -- the credit is taken at release, since words in the pipeline cannot stall
  credits := credits - 1;
  pipe[pipe_count].rec := queue[0];
  pipe[pipe_count].poison := table[queue[0].chan][queue[0].entry] = LOST;
  undefine pipe[pipe_count].data;
  pipe_count := pipe_count + 1;
  if pipe[pipe_count - 1].poison then
    undefine macro[queue[0].chan][queue[0].entry];
  endif;
  table[queue[0].chan][queue[0].entry] := FREE;
  pop_queue();
end;

rule "read"
  pipe_count > 0 & !flit_valid
==>
begin
  flit := pipe[0];
  if !flit.poison then
    flit.data := macro[flit.rec.chan][flit.rec.entry];
    undefine macro[flit.rec.chan][flit.rec.entry];
  endif;
  flit_valid := true;
  pop_pipe();
end;

-- rate change, top side

rule "top holds for a rate change"
  !top_lrst & top_rate = RUN & rate_req_new & !lclk_mux.behind & !rate_done
==>
begin
  top_rate := HOLD;
  rate_hold := true;
end;

rule "top raises rate_idle"
  top_rate = HOLD & !rate_idle & pipe_count = 0 & !flit_valid
  & forall c: chan_t do held_seen[c] end
==>
begin
  rate_idle := true;
end;

rule "top resumes"
  top_rate = HOLD & rate_idle & rate_done
  & !rate_req_new
  & !lclk_mux.switching & !lclk_mux.behind
  & !mclk_mux.switching & !mclk_mux.behind
==>
begin
  rate_hold := false;
  rate_idle := false;
  top_rate := WAIT_DONE;
end;

-- a new request waits for every rate_held to fall, or a stale rate_held
-- would let rate_idle rise while a partition still takes beats
rule "top sees the handshake end"
  top_rate = WAIT_DONE & !rate_done
  & forall c: chan_t do !held_seen[c] end
==>
begin
  top_rate := RUN;
end;

-- rate change, link side

rule "link requests a rate change"
  !draining & link_rate = LINK_IDLE & !rate_req_new & resets_idle()
==>
begin
  rate_req_new := true;
  link_rate := LINK_REQ;
end;

rule "link switches the clocks"
  link_rate = LINK_REQ & rate_idle
==>
begin
  rate_req_new := false;
  lclk_mux.behind := true;
  mclk_mux.behind := true;
  far_mux.behind := true;
  link_rate := LINK_SWITCH;
end;

rule "link raises rate_done"
  link_rate = LINK_SWITCH
  & !far_mux.switching & !far_mux.behind
==>
begin
  rate_done := true;
  link_rate := LINK_DONE;
end;

rule "link lowers rate_done"
  link_rate = LINK_DONE & !rate_idle
==>
begin
  rate_done := false;
  link_rate := LINK_IDLE;
end;

rule "lclk mux"
  lclk_mux.switching | lclk_mux.behind
==>
begin
  step_mux(lclk_mux);
end;

rule "mclk mux"
  mclk_mux.switching | mclk_mux.behind
==>
begin
  step_mux(mclk_mux);
end;

-- the link layer's and the controllers' muxes switch as one
rule "far muxes"
  far_mux.switching | far_mux.behind
==>
begin
  step_mux(far_mux);
end;

-- lrst_n

rule "lrst_n asserts"
  !draining & !lrst_pin & rate_quiet()
==>
begin
  lrst_pin := true;
end;

rule "link layer enters lrst"
  lrst_pin & !link_lrst
==>
begin
  link_lrst := true;
  undefine link_list;
  link_count := 0;
  link_owed := CREDITS;
end;

rule "top enters lrst"
  lrst_pin & !top_lrst
==>
begin
  top_lrst := true;
  for c: chan_t do
    for e: entry_t do
      switch table[c][e]
      case EXPECTED:
        table[c][e] := STALE;
      case VALID, LOST:
        table[c][e] := FREE;
      endswitch;
    end;
  end;
  for c: chan_t do
    for e: entry_t do
      if table[c][e] = FREE & !read_in_flight(c, e) then
        undefine macro[c][e];
      endif;
    end;
  end;
  undefine queue;
  queue_count := 0;
  undefine pipe;
  pipe_count := 0;
  flit_valid := false;
  undefine flit;
  credits := 0;
end;

-- the minimum length holds the pin until every copy has asserted
rule "lrst_n releases"
  lrst_pin & link_lrst & top_lrst
==>
begin
  lrst_pin := false;
end;

rule "link layer leaves lrst"
  !lrst_pin & link_lrst
==>
begin
  link_lrst := false;
end;

rule "top leaves lrst"
  !lrst_pin & top_lrst
==>
begin
  top_lrst := false;
end;

-- mrst_n

rule "mrst_n asserts"
  !draining & !mrst_pin & rate_quiet()
==>
begin
  mrst_pin := true;

  -- the controllers share the pin and forget every read
  undefine pending;
  undefine burst;
  for c: chan_t do
    burst_valid[c] := false;
  end;
  for i: slot_t do
    if i < link_count then
      link_list[i].hit := true;
    endif;
  end;
end;

ruleset c: chan_t do
  rule "partition enters mrst"
    mrst_pin & !chan_mrst[c]
  ==>
  begin
    chan_mrst[c] := true;
    assembly_valid[c] := false;
    undefine assembly[c];
    fifo_count[c] := 0;
    undefine fifo[c];
    held[c] := false;
  end;

  rule "partition leaves mrst"
    !mrst_pin & chan_mrst[c]
  ==>
  begin
    chan_mrst[c] := false;
  end;
end;

rule "top enters mrst"
  mrst_pin & !top_mrst
==>
begin
  top_mrst := true;
  for c: chan_t do
    for e: entry_t do
      if table[c][e] = EXPECTED then
        table[c][e] := LOST;
      endif;
    end;
  end;
end;

rule "mrst_n releases"
  mrst_pin & top_mrst & forall c: chan_t do chan_mrst[c] end
==>
begin
  mrst_pin := false;
end;

-- a late status for a stale entry may still pop until the partitions are in
-- reset, so stale entries are freed only when the top's copy releases
rule "top leaves mrst"
  !mrst_pin & top_mrst
==>
begin
  top_mrst := false;
  for c: chan_t do
    for e: entry_t do
      if table[c][e] = STALE then
        table[c][e] := FREE;
      endif;
    end;
  end;
end;

-- once the link layer stops sending records, resets and rate requests, every
-- path must end with every line out and every credit back, and only that
-- state keeps an enabled rule for the stuck-state detection
rule "link layer stops"
  !draining
==>
begin
  draining := true;
end;

function drained(): boolean;
begin
  return link_count = 0 & credits = CREDITS & resets_idle()
    & rate_quiet() & !lclk_mux.switching & !lclk_mux.behind
    & !mclk_mux.switching & !mclk_mux.behind
    & !far_mux.switching & !far_mux.behind
    & forall c: chan_t do forall e: entry_t do table[c][e] = FREE end end;
end;

rule "drained"
  draining & drained()
==>
begin
end;

-- properties

invariant "credits conserved outside lrst_n"
  (lrst_pin | link_lrst | top_lrst)
  | credits + pipe_count + (flit_valid ? 1 : 0) + link_owed = CREDITS;

invariant "queue matches the status table"
  forall i: slot_t do
    i < queue_count ->
      (table[queue[i].chan][queue[i].entry] = EXPECTED
       | table[queue[i].chan][queue[i].entry] = VALID
       | table[queue[i].chan][queue[i].entry] = LOST)
  end;

invariant "stale entries wait for a read"
  forall c: chan_t do forall e: entry_t do
    table[c][e] = STALE -> (read_in_flight(c, e) | mrst_pin | top_mrst)
  end end;

-- scenarios that must be reached
cover "poisoned line leaves"
  flit_valid & flit.poison;

cover "stale read still in a controller"
  exists c: chan_t do exists e: entry_t do
    table[c][e] = STALE & !isundefined(pending[c][e])
  end end;

cover "expected line whose read was dropped, before the top sees mrst_n"
  mrst_pin & !top_mrst
  & exists c: chan_t do exists e: entry_t do
      table[c][e] = EXPECTED & !read_in_flight(c, e)
    end end;

cover "status waits in a partition during mrst_n"
  mrst_pin & top_mrst & exists c: chan_t do fifo_count[c] > 0 & !chan_mrst[c] end;

cover "burst held by a rate change"
  exists c: chan_t do burst_valid[c] & held[c] end;

cover "clocks switch with every record slot in use"
  (lclk_mux.switching | mclk_mux.switching | far_mux.switching) & link_count = SLOTS;

cover "rate change while entries are stale"
  top_rate = HOLD & any_stale();

cover "every credit owed by the link layer while lines wait"
  credits = 0 & link_owed = CREDITS & queue_count > 0;
