const
  CHANNELS: 3;
  ENTRIES: 4;
  WINDOW: 4;
  QUEUE: 2;
  CREDITS: 3;
  MAX_LEN: 4;

type
  chan_t: scalarset(CHANNELS);
  entry_t: scalarset(ENTRIES);
  len_t: 0..MAX_LEN;
  line_index_t: 0..ENTRIES-1;
  line_count_t: 0..ENTRIES;
  window_index_t: 0..WINDOW-1;
  window_count_t: 0..WINDOW;
  credit_t: 0..CREDITS;
  lane_t: 0..1;

  line_t: record
    chan: chan_t;
    entry: entry_t;
    len: len_t;
  end;

  word_t: record
    count: 0..2;
    line: array [lane_t] of line_t;
  end;

  window_entry_t: record
    chan: chan_t;
    entry: entry_t;
    ready: boolean;
    len: len_t;
  end;

  read_t: record
    valid: boolean;
    chan: chan_t;
    entry: entry_t;
    half: 0..1;
  end;

  record_t: record
    chan: chan_t;
    entry: entry_t;
  end;

  queued_t: record
    chan: chan_t;
    entry: entry_t;
    written: boolean;
  end;

  -- SENT is free in the status table but still owned by the link layer
  -- until its line leaves in a flit
  entry_state_t: enum { FREE, WAITING, ARRIVED, SENT };

var
  -- status table
  state: array [entry_t] of entry_state_t;
  length: array [entry_t] of len_t;

  -- order macro, then the window
  queue: array [line_index_t] of queued_t;
  queue_count: line_count_t;
  window: array [window_index_t] of window_entry_t;
  window_count: window_count_t;

  -- released words by age, read lanes and the aligner's phase A register
  word1: word_t;
  word2: word_t;
  word3: word_t;
  word4: word_t;
  lane_addr: array [lane_t] of read_t;
  lane_data: array [lane_t] of read_t;
  hold: array [lane_t] of read_t;

  credits: credit_t;
  owed: credit_t;

  -- records in issue order, for the output check
  order: array [line_index_t] of record_t;
  order_count: line_count_t;

procedure clear_word(var w: word_t);
begin
  w.count := 0;
  undefine w.line;
end;

procedure clear_reads(var r: array [lane_t] of read_t);
begin
  for i: lane_t do
    r[i].valid := false;
    undefine r[i].chan;
    undefine r[i].entry;
    undefine r[i].half;
  end;
end;

-- the reads due in one cycle are phase B of the older word and phase A of
-- the newer word
function fits(older: word_t; newer: word_t): boolean;
var
  count: 0..4;
  chans: array [0..3] of chan_t;
begin
  count := 0;
  for i: lane_t do
    if i < older.count then
      if older.line[i].len > 2 then
        chans[count] := older.line[i].chan;
        count := count + 1;
      endif;
    endif;
  end;
  for i: lane_t do
    if i < newer.count then
      if newer.line[i].len > 0 then
        chans[count] := newer.line[i].chan;
        count := count + 1;
      endif;
    endif;
  end;
  if count > 2 then
    return false;
  endif;
  if count = 2 then
    return chans[0] != chans[1];
  endif;
  return true;
end;

function phase_a_on_lane_0(w: word_t): boolean;
begin
  return w.count > 0 & w.line[0].len > 0;
end;

-- phase A of line j on lane j, phase B on lane 1 when line 0 of the newer
-- word has a phase A and on lane 0 otherwise
procedure issue_reads(older: word_t; newer: word_t; var lanes: array [lane_t] of read_t);
var
  b_lane: lane_t;
begin
  assert fits(older, newer) "more than two reads in a cycle, or two on one channel";
  clear_reads(lanes);
  for i: lane_t do
    if i < newer.count then
      if newer.line[i].len > 0 then
        lanes[i].valid := true;
        lanes[i].chan := newer.line[i].chan;
        lanes[i].entry := newer.line[i].entry;
        lanes[i].half := 0;
      endif;
    endif;
  end;
  b_lane := phase_a_on_lane_0(newer) ? 1 : 0;
  for i: lane_t do
    if i < older.count then
      if older.line[i].len > 2 then
        assert !lanes[b_lane].valid "phase B on a busy lane";
        lanes[b_lane].valid := true;
        lanes[b_lane].chan := older.line[i].chan;
        lanes[b_lane].entry := older.line[i].entry;
        lanes[b_lane].half := 1;
      endif;
    endif;
  end;
end;

function lane_holds(r: read_t; l: line_t; half: 0..1): boolean;
begin
  return r.valid & r.chan = l.chan & r.entry = l.entry & r.half = half;
end;

procedure leave(w: word_t);
var
  granules: 0..8;
begin
  granules := 0;
  for i: lane_t do
    if i < w.count then
      assert order_count > 0 "line without a record";
      assert order[0].chan = w.line[i].chan & order[0].entry = w.line[i].entry
        "line out of record order";
      if w.line[i].len > 0 then
        assert lane_holds(hold[i], w.line[i], 0) "granules 0 and 1 not in the word";
      endif;
      if w.line[i].len > 2 then
        assert lane_holds(lane_data[phase_a_on_lane_0(word3) ? 1 : 0], w.line[i], 1)
          "granules 2 and 3 not in the word";
      endif;
      granules := granules + w.line[i].len;
      assert state[w.line[i].entry] = SENT "line leaves twice";
      state[w.line[i].entry] := FREE;
      undefine length[w.line[i].entry];
      for j: line_index_t do
        if j + 1 < order_count then
          order[j] := order[j + 1];
        endif;
      end;
      order_count := order_count - 1;
      undefine order[order_count];
    endif;
  end;
  assert granules <= 4 "word longer than four granules";
  if w.count > 0 then
    owed := owed + 1;
  endif;
end;

procedure release_and_shift();
var
  go0: boolean;
  go1: boolean;
  head: word_t;
  next: word_t;
  advance: 0..2;
begin
  -- release decision, from registered state only
  clear_word(head);
  go0 := false;
  if window_count > 0 & window[0].ready then
    head.count := 1;
    head.line[0].chan := window[0].chan;
    head.line[0].entry := window[0].entry;
    head.line[0].len := window[0].len;
    go0 := credits > 0 & fits(word1, head);
  endif;

  go1 := false;
  if go0 & window_count > 1 & window[1].ready then
    next := head;
    next.count := 2;
    next.line[1].chan := window[1].chan;
    next.line[1].entry := window[1].entry;
    next.line[1].len := window[1].len;
    go1 := window[0].len + window[1].len <= 4 & fits(word1, next);

    -- a long first line takes a partner only if the line after them is on
    -- another channel, since that line would meet the long line's phase B
    if go1 & window[0].len > 2 then
      go1 := window_count > 2 & window[2].chan != window[0].chan;
    endif;
  endif;

  if window_count > 0 & window[0].ready & credits > 0 & word1.count > 0 then
    assert go0 | window[0].chan = word1.line[word1.count - 1].chan
      "empty cycle while the next line could go";
  endif;

  clear_word(next);
  advance := 0;
  if go0 then
    next := head;
    advance := 1;
    if go1 then
      next.count := 2;
      next.line[1].chan := window[1].chan;
      next.line[1].entry := window[1].entry;
      next.line[1].len := window[1].len;
      advance := 2;
    endif;
    for i: lane_t do
      if i < next.count then
        state[next.line[i].entry] := SENT;
      endif;
    end;
  endif;

  -- flit output, then the pipeline moves one stage
  leave(word4);
  word4 := word3;
  for i: lane_t do
    if lane_data[i].valid & lane_data[i].half = 0 then
      hold[i] := lane_data[i];
    else
      hold[i].valid := false;
      undefine hold[i].chan;
      undefine hold[i].entry;
      undefine hold[i].half;
    endif;
  end;
  lane_data := lane_addr;
  issue_reads(word2, word1, lane_addr);
  word3 := word2;
  word2 := word1;
  word1 := next;

  -- window shift
  for i: window_index_t do
    if i + advance < window_count then
      window[i] := window[i + advance];
    endif;
  end;
  for i: window_index_t do
    if i + advance >= window_count & i < window_count then
      undefine window[i];
    endif;
  end;
  window_count := window_count - advance;

  -- credits: one per word, taken at release
  if go0 then
    credits := credits - 1;
  endif;
end;

-- a status sets the table and any window entry of its line in the same edge
procedure take_status(e: entry_t; len: len_t);
begin
  assert state[e] = WAITING "status for a line that waits for none";
  state[e] := ARRIVED;
  length[e] := len;
  for i: window_index_t do
    if i < window_count then
      if window[i].entry = e then
        window[i].ready := true;
        window[i].len := len;
      endif;
    endif;
  end;
end;

-- up to two records a cycle, their ready bits from the table as updated by
-- this edge's status
procedure prefetch();
begin
  for k: 0..1 do
    if queue_count > 0 & window_count < WINDOW & queue[0].written then
      window[window_count].chan := queue[0].chan;
      window[window_count].entry := queue[0].entry;
      window[window_count].ready := state[queue[0].entry] = ARRIVED;
      if window[window_count].ready then
        window[window_count].len := length[queue[0].entry];
      else
        undefine window[window_count].len;
      endif;
      window_count := window_count + 1;
      for j: line_index_t do
        if j + 1 < queue_count then
          queue[j] := queue[j + 1];
        endif;
      end;
      queue_count := queue_count - 1;
      undefine queue[queue_count];
    endif;
  end;
  for i: line_index_t do
    if i < queue_count then
      queue[i].written := true;
    endif;
  end;
end;

-- a record is written into the order macro at the next edge and can enter
-- the window at the edge after
procedure take_record(c: chan_t; e: entry_t);
begin
  assert state[e] = FREE "record for an entry in use";
  state[e] := WAITING;
  queue[queue_count].chan := c;
  queue[queue_count].entry := e;
  queue[queue_count].written := false;
  queue_count := queue_count + 1;
  order[order_count].chan := c;
  order[order_count].entry := e;
  order_count := order_count + 1;
end;

procedure take_credit(credit_in: boolean);
begin
  if credit_in then
    owed := owed - 1;
    credits := credits + 1;
  endif;
end;

startstate
begin
  for e: entry_t do
    state[e] := FREE;
  end;
  undefine length;
  undefine queue;
  queue_count := 0;
  undefine window;
  window_count := 0;
  clear_word(word1);
  clear_word(word2);
  clear_word(word3);
  clear_word(word4);
  clear_reads(lane_addr);
  clear_reads(lane_data);
  clear_reads(hold);
  credits := CREDITS;
  owed := 0;
  undefine order;
  order_count := 0;
end;

-- one edge for every choice of inputs: a credit, and either a status or a
-- new record
ruleset credit_in: boolean do
  rule "edge"
    credit_in -> owed > 0
  ==>
  begin
    release_and_shift();
    prefetch();
    take_credit(credit_in);
  end;

  ruleset e: entry_t; len: len_t do
    rule "edge with a status"
      state[e] = WAITING & (credit_in -> owed > 0)
    ==>
    begin
      release_and_shift();
      take_status(e, len);
      prefetch();
      take_credit(credit_in);
    end;
  end;

  ruleset c: chan_t; e: entry_t do
    rule "edge with a record"
      state[e] = FREE & queue_count < QUEUE & (credit_in -> owed > 0)
    ==>
    begin
      release_and_shift();
      prefetch();
      take_record(c, e);
      take_credit(credit_in);
    end;
  end;
end;

-- records, statuses and credits can always change the state, so a state in
-- which every edge repeats itself is a stuck release, found by stuttering
-- detection

invariant "credits conserved"
  credits + owed
  + (word1.count > 0 ? 1 : 0) + (word2.count > 0 ? 1 : 0)
  + (word3.count > 0 ? 1 : 0) + (word4.count > 0 ? 1 : 0) = CREDITS;

cover "two lines in one word"
  word1.count = 2;

cover "long line paired with a short one"
  word1.count = 2 & word1.line[0].len > 2;

cover "head waits for the previous word's phase B"
  window_count > 0 & window[0].ready & credits > 0 & word1.count > 0
  & window[0].len > 0
  & exists i: lane_t do
      i < word1.count & word1.line[i].len > 2 & word1.line[i].chan = window[0].chan
    end;

cover "both lanes busy"
  lane_addr[0].valid & lane_addr[1].valid;

cover "status for a line still in the order macro"
  exists i: line_index_t do
    i < queue_count & state[queue[i].entry] = ARRIVED
  end;
