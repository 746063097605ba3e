-- release pipeline of the top, one rule firing per lclk edge, at three
-- channels of two entries each, two credits and lines of 0 to 4 granules

const
  CHANNELS: 3;
  ENTRIES: 2;
  WINDOW: 4;
  QUEUE: 2;
  -- the six entries bound the records outstanding, so the window and the
  -- order queue never overflow and ord_ready is left out
  LINES: WINDOW + QUEUE;
  CREDITS: 2;
  GRANULES: 4;

type
  chan_t: scalarset(CHANNELS);
  entry_t: 0..ENTRIES-1;
  len_t: 0..GRANULES;
  halves_t: 0..2;
  window_t: 0..WINDOW-1;
  queue_t: 0..QUEUE-1;
  line_t: 0..LINES-1;
  -- bit q set: a status for queue slot q is taken at the edge
  pick_t: 0..3;
  pair_t: 0..1;
  free_t: 0..ENTRIES;

  rec_t: record
    chan: chan_t;
    entry: entry_t;
  end;

  slot_t: record
    rec: rec_t;
    ready: boolean;
    len: len_t;
  end;

  -- a released line as the read phases see it, halves 1 for phase A only
  -- and 2 for both
  out_t: record
    chan: chan_t;
    halves: halves_t;
  end;

  entry_state_t: enum { FREE, EXPECTED, VALID };

var
  table: array [chan_t] of array [entry_t] of entry_state_t;

  -- order macro and prefetch, one edge from record to window
  queue: array [queue_t] of rec_t;
  queue_count: 0..QUEUE;

  -- window, head first
  window: array [window_t] of slot_t;
  window_count: 0..WINDOW;

  credits: 0..CREDITS;

  -- release register, whose phase A is at the macros in this cycle
  word: array [pair_t] of out_t;
  word_count: 0..2;

  -- phase B of the word before, at the macros in this cycle
  b_valid: boolean;
  b_chan: chan_t;

  -- records taken and not yet released, in order
  issued: array [line_t] of rec_t;
  issued_count: 0..LINES;

  -- the head was valid with a credit free at the last edge and stayed
  head_waited: boolean;

function same(a: rec_t; b: rec_t): boolean;
begin
  return a.chan = b.chan & a.entry = b.entry;
end;

function is_valid(r: rec_t): boolean;
begin
  return table[r.chan][r.entry] = VALID;
end;

function halves(len: len_t): halves_t;
begin
  if len = 0 then
    return 0;
  elsif len <= 2 then
    return 1;
  else
    return 2;
  endif;
end;

-- a line's length is chosen when the release first reads it, which loses
-- no behaviour and keeps unread lengths undefined
function need_len0(): boolean;
begin
  return window_count >= 1 & credits > 0 & window[0].ready;
end;

function need_len1(): boolean;
begin
  return need_len0() & window_count >= 2 & window[1].ready;
end;

function resolved(): boolean;
begin
  return (need_len0() -> !isundefined(window[0].len))
    & (need_len1() -> !isundefined(window[1].len));
end;

function free_entries(c: chan_t): free_t;
var
  count: free_t;
begin
  count := 0;
  for e: entry_t do
    if table[c][e] = FREE then
      count := count + 1;
    endif;
  end;
  return count;
end;

function picked(s: pick_t; q: queue_t): boolean;
begin
  return q = 0 ? s % 2 = 1 : s >= 2;
end;

-- each partition delivers at most one status a cycle
function queued_status(s: pick_t): boolean;
begin
  for q: queue_t do
    if picked(s, q) then
      if q >= queue_count then
        return false;
      endif;
      if table[queue[q].chan][queue[q].entry] != EXPECTED then
        return false;
      endif;
    endif;
  end;
  return !(s = 3 & queue[0].chan = queue[1].chan);
end;

procedure set_ready(r: rec_t);
begin
  for i: window_t do
    if i < window_count then
      if same(window[i].rec, r) then
        window[i].ready := true;
      endif;
    endif;
  end;
end;

procedure rename(var r: rec_t; c: chan_t; count: free_t);
begin
  if r.chan = c then
    r.entry := r.entry - count;
  endif;
end;

-- macro reads in this cycle: phase A of line j on lane j, phase B on the
-- lane that line 0 leaves free
procedure check_reads();
var
  reads: 0..3;
  b_lane: pair_t;
begin
  reads := 0;
  for j: pair_t do
    if j < word_count then
      if word[j].halves >= 1 then
        reads := reads + 1;
      endif;
    endif;
  end;

  if word_count = 2 then
    if word[0].halves >= 1 & word[1].halves >= 1 then
      assert word[0].chan != word[1].chan "two phase A reads on one channel";
    endif;
  endif;

  if b_valid then
    reads := reads + 1;
    b_lane := 0;
    if word_count >= 1 then
      if word[0].halves >= 1 then
        b_lane := 1;
      endif;
    endif;
    for j: pair_t do
      if j < word_count then
        if word[j].halves >= 1 then
          assert word[j].chan != b_chan "phase A and phase B on one channel";
          assert j != b_lane "phase A and phase B on one lane";
        endif;
      endif;
    end;
  endif;

  assert reads <= 2 "more than two macro reads in one cycle";
end;

procedure edge(statuses: pick_t; count: 0..2; first: chan_t; second: chan_t);
var
  next_b: boolean;
  next_b_chan: chan_t;
  h0_go: boolean;
  h1_go: boolean;
  reads: 0..3;
  advance: 0..2;
  granules: 0..8;
  next_window: array [window_t] of slot_t;
  next_count: 0..WINDOW;
  taken: 0..QUEUE;
  next_queue: array [queue_t] of rec_t;
  next_queue_count: 0..QUEUE;
  rec: rec_t;
  status: rec_t;
  released: free_t;
begin
  check_reads();

  -- phase B that the release register puts at the macros next cycle
  next_b := false;
  for j: pair_t do
    if j < word_count then
      if word[j].halves = 2 then
        assert !next_b "two lines longer than 2 granules in one word";
        next_b := true;
        next_b_chan := word[j].chan;
      endif;
    endif;
  end;

  -- release decision, from registered state only
  h0_go := false;
  if window_count >= 1 & credits > 0 then
    if window[0].ready then
      h0_go := true;
      if next_b & window[0].len >= 1 then
        h0_go := window[0].rec.chan != next_b_chan;
      endif;
    endif;
  endif;

  h1_go := false;
  if h0_go & window_count >= 2 then
    if window[1].ready then
      if window[0].len + window[1].len <= GRANULES then
        reads := 0;
        if next_b then
          reads := reads + 1;
        endif;
        if window[0].len >= 1 then
          reads := reads + 1;
        endif;
        if window[1].len >= 1 then
          reads := reads + 1;
        endif;
        h1_go := reads <= 2;
        if window[1].len >= 1 then
          if window[0].len >= 1 & window[0].rec.chan = window[1].rec.chan then
            h1_go := false;
          endif;
          if next_b then
            if window[1].rec.chan = next_b_chan then
              h1_go := false;
            endif;
          endif;
        endif;

        -- a missing third entry counts as one on the head's channel, since
        -- it can enter at this edge and be ready in the next cycle
        if window[0].len > 2 then
          if window_count < 3 then
            h1_go := false;
          elsif window[2].rec.chan = window[0].rec.chan then
            h1_go := false;
          endif;
        endif;
      endif;
    endif;
  endif;

  advance := 0;
  if h0_go then
    advance := 1;
    if h1_go then
      advance := 2;
    endif;
  endif;

  -- bounded wait and no bubble
  if head_waited then
    assert advance >= 1 "a valid head with a free credit waits a second cycle";
  endif;
  head_waited := false;
  if window_count >= 1 & credits > 0 then
    if is_valid(window[0].rec) then
      if word_count = 0 then
        assert advance >= 1 "empty output cycle after an empty one";
      elsif word[word_count - 1].chan != window[0].rec.chan then
        assert advance >= 1 "empty output cycle while the next line is ready on another channel";
      endif;
      head_waited := advance = 0;
    endif;
  endif;

  -- released lines
  granules := 0;
  for j: pair_t do
    if j < advance then
      assert issued_count > j & same(window[j].rec, issued[j]) "line out of record order";
      assert is_valid(window[j].rec) "line released without its status";
      granules := granules + window[j].len;
    endif;
  end;
  assert granules <= GRANULES "word longer than 4 granules";

  -- window after the advance
  for i: window_t do
    if i + advance < window_count then
      next_window[i] := window[i + advance];
    else
      undefine next_window[i];
    endif;
  end;
  next_count := window_count - advance;

  -- prefetch, ready from the table as it stood before this edge
  taken := 0;
  for q: queue_t do
    if q < queue_count & next_count < WINDOW then
      next_window[next_count].rec := queue[q];
      next_window[next_count].ready := is_valid(queue[q]);
      undefine next_window[next_count].len;
      next_count := next_count + 1;
      taken := taken + 1;
    endif;
  end;

  undefine next_queue;
  next_queue_count := 0;
  for q: queue_t do
    if q >= taken & q < queue_count then
      next_queue[next_queue_count] := queue[q];
      next_queue_count := next_queue_count + 1;
    endif;
  end;

  -- records taken at this edge, each on its channel's lowest free entry
  for k: pair_t do
    if k < count then
      if k = 0 then
        rec.chan := first;
      else
        rec.chan := second;
      endif;
      undefine rec.entry;
      for e: entry_t do
        if isundefined(rec.entry) then
          if table[rec.chan][e] = FREE then
            rec.entry := e;
          endif;
        endif;
      end;
      table[rec.chan][rec.entry] := EXPECTED;
      assert next_queue_count < QUEUE "order queue overflow";
      next_queue[next_queue_count] := rec;
      next_queue_count := next_queue_count + 1;
    endif;
  end;

  -- a status taken at this edge for a record that enters the window at this
  -- edge must set its ready bit too
  for q: queue_t do
    if picked(statuses, q) then
      status := queue[q];
      table[status.chan][status.entry] := VALID;
      for i: window_t do
        if i < next_count then
          if same(next_window[i].rec, status) then
            next_window[i].ready := true;
          endif;
        endif;
      end;
    endif;
  end;

  -- released entries are freed at the edge that registers the word
  undefine word;
  for j: pair_t do
    if j < advance then
      table[window[j].rec.chan][window[j].rec.entry] := FREE;
      word[j].chan := window[j].rec.chan;
      word[j].halves := halves(window[j].len);
    endif;
  end;
  word_count := advance;

  b_valid := next_b;
  if next_b then
    b_chan := next_b_chan;
  else
    undefine b_chan;
  endif;

  if advance > 0 then
    credits := credits - 1;
  endif;

  for i: line_t do
    if i + advance < issued_count then
      issued[i] := issued[i + advance];
    else
      undefine issued[i];
    endif;
  end;
  issued_count := issued_count - advance;
  for q: queue_t do
    if q >= queue_count - taken & q < next_queue_count then
      issued[issued_count] := next_queue[q];
      issued_count := issued_count + 1;
    endif;
  end;

  -- entries are renamed so that a channel's older line always holds entry
  -- 0, which loses no behaviour because the link layer may pick any free one
  for c: chan_t do
    released := 0;
    for j: pair_t do
      if j < advance then
        if window[j].rec.chan = c then
          released := released + 1;
        endif;
      endif;
    end;
    if released > 0 then
      for e: entry_t do
        if e + released < ENTRIES then
          table[c][e] := table[c][e + released];
        else
          table[c][e] := FREE;
        endif;
      end;
      for i: window_t do
        if i < next_count then
          rename(next_window[i].rec, c, released);
        endif;
      end;
      for q: queue_t do
        if q < next_queue_count then
          rename(next_queue[q], c, released);
        endif;
      end;
      for i: line_t do
        if i < issued_count then
          rename(issued[i], c, released);
        endif;
      end;
    endif;
  end;

  window := next_window;
  window_count := next_count;
  queue := next_queue;
  queue_count := next_queue_count;
end;

startstate
begin
  for c: chan_t do
    for e: entry_t do
      table[c][e] := FREE;
    end;
  end;
  undefine queue;
  queue_count := 0;
  undefine window;
  window_count := 0;
  credits := 0;
  undefine word;
  word_count := 0;
  b_valid := false;
  undefine b_chan;
  undefine issued;
  issued_count := 0;
  head_waited := false;
end;

-- one lclk edge, with no, one or two records, and statuses for records that
-- may enter the window at this edge

ruleset s: pick_t do
  rule "edge"
    resolved() & queued_status(s)
  ==>
  var
    unused: chan_t;
  begin
    undefine unused;
    edge(s, 0, unused, unused);
  end;
end;

ruleset s: pick_t; c0: chan_t do
  rule "edge with one record"
    resolved() & queued_status(s) & free_entries(c0) >= 1
  ==>
  begin
    edge(s, 1, c0, c0);
  end;
end;

ruleset s: pick_t; c0: chan_t; c1: chan_t do
  rule "edge with two records"
    resolved() & queued_status(s)
    & (c0 = c1 ? free_entries(c0) >= 2 : (free_entries(c0) >= 1 & free_entries(c1) >= 1))
  ==>
  begin
    edge(s, 2, c0, c1);
  end;
end;

-- any other status or credit behaves exactly as if it had been taken at the
-- last edge, so it is a rule of its own between edges

ruleset p: line_t do
  rule "status"
    resolved() & p < issued_count
    & table[issued[p].chan][issued[p].entry] = EXPECTED
  ==>
  begin
    table[issued[p].chan][issued[p].entry] := VALID;
    set_ready(issued[p]);
  end;
end;

-- the link layer may hold every credit that the counter lacks
rule "credit"
  resolved() & credits < CREDITS
==>
begin
  credits := credits + 1;
end;

ruleset l: len_t do
  rule "length of H0"
    need_len0() & isundefined(window[0].len)
  ==>
  begin
    window[0].len := l;
  end;

  rule "length of H1"
    need_len1() & !isundefined(window[0].len) & isundefined(window[1].len)
  ==>
  begin
    window[1].len := l;
  end;
end;

-- properties

invariant "window and queue hold the unreleased records in order"
  issued_count = window_count + queue_count
  & (forall i: window_t do
       i < window_count -> same(window[i].rec, issued[i])
     end)
  & (forall q: queue_t do
       q < queue_count -> same(queue[q], issued[window_count + q])
     end);

invariant "ready bit equals the table"
  forall i: window_t do
    i < window_count -> window[i].ready = is_valid(window[i].rec)
  end;

invariant "unreleased records are expected or valid, each entry once"
  forall c: chan_t do forall e: entry_t do
    (table[c][e] = FREE)
    = !(exists i: line_t do
          i < issued_count & issued[i].chan = c & issued[i].entry = e
        end)
  end end;

invariant "one record per entry"
  forall i: line_t do forall k: line_t do
    (i < k & k < issued_count) -> !same(issued[i], issued[k])
  end end;

invariant "a channel's older line holds the lower entry"
  forall i: line_t do
    i < issued_count ->
      issued[i].entry = (exists k: line_t do k < i & issued[k].chan = issued[i].chan end ? 1 : 0)
  end;

-- the cases above are reached

cover "window and order queue full"
  window_count = WINDOW & queue_count = QUEUE;

cover "phase B beside a phase A read"
  b_valid & word_count >= 1 & word[0].halves >= 1;

cover "phase B on lane 0"
  b_valid & word_count = 2 & word[0].halves = 0 & word[1].halves >= 1;

cover "pair whose second line is long"
  word_count = 2 & word[1].halves = 2;

cover "head held one cycle by phase B"
  head_waited;

cover "every entry expected"
  issued_count = LINES
  & forall i: line_t do table[issued[i].chan][issued[i].entry] = EXPECTED end;
