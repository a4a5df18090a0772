-- Bise-ERU replay pipeline, one rule firing per mc_clk cycle

const
  READ_TAGS: 2;
  WRITE_TAGS: 2;
  SEQUENCE: 8;
  HALF: 4;
  WINDOW_DEPTH: 1;

  -- Rules that the counterexamples remove
  ISSUE_STALL: true;
  SEND_MASKS_TIMEOUT: true;

  TAGS: READ_TAGS + WRITE_TAGS;

type
  Tag: 0..TAGS-1;
  Slot: 0..1;
  Ring: 0..1;
  Sequence: 0..SEQUENCE-1;
  Rank: 0..TAGS-1;
  Count: 0..TAGS;
  WindowIndex: 0..WINDOW_DEPTH-1;
  Mode: enum { NORMAL, RESTART, REPLAY };

  -- one input per cycle from the scheduler, the DIMM side and the checker
  Issue: enum { NO_ISSUE, ISSUE_READ, ISSUE_WRITE };
  Retire: enum { NO_RETIRE, COMPLETE, TIME_OUT };

  LogEntry: record
    valid: boolean;
    sent: boolean;
    sequence: Sequence;
    rank: Rank;
  end;

  -- per ring: oldest pointer and register, replay walk and head register
  RingState: record
    next: Slot;
    oldest: Slot;
    oldest_sequence: Sequence;
    oldest_loading: boolean;
    walk: Slot;
    left: 0..2;
    head_loading: boolean;
    head_valid: boolean;
    head_tag: Tag;
    head_sequence: Sequence;
  end;

var
  mode: Mode;
  log: array[Tag] of LogEntry;
  sram: array[Tag] of Sequence;
  ring: array[Ring] of RingState;
  next_sequence: Sequence;
  window: array[WindowIndex] of record valid: boolean; tag: Tag; end;
  window_next: WindowIndex;
  in_flight: Count;
  replayed_write: array[Tag] of boolean;

function tag_of(r: Ring; s: Slot): Tag;
begin
  return (r = 0) ? s : READ_TAGS + s;
end;

function ring_of(t: Tag): Ring;
begin
  return (t < READ_TAGS) ? 0 : 1;
end;

function ring_empty(r: Ring): boolean;
begin
  return !log[tag_of(r, 0)].valid & !log[tag_of(r, 1)].valid;
end;

function distance(newer: Sequence; older: Sequence): Sequence;
begin
  return (newer + SEQUENCE - older) % SEQUENCE;
end;

-- a is older than b modulo the sequence range
function older(a: Sequence; b: Sequence): boolean;
begin
  return a != b & distance(b, a) < HALF;
end;

function valid_count(): Count;
var n: Count;
begin
  n := 0;
  for t: Tag do
    if log[t].valid then n := n + 1; endif;
  endfor;
  return n;
end;

-- sch_cmd_ready: the next issue must stay less than HALF ahead of the oldest
function issue_allowed(): boolean;
begin
  if !ISSUE_STALL then return true; endif;
  for r: Ring do
    if !ring_empty(r) then
      if distance(next_sequence, ring[r].oldest_sequence) >= HALF then return false; endif;
    endif;
  endfor;
  return true;
end;

-- Writes complete in arrival order, and a timeout comes long after every
-- earlier command has been answered.
function older_sent(t: Tag; same_ring: boolean): boolean;
begin
  for u: Tag do
    if log[u].valid & log[u].sent & log[u].rank < log[t].rank & (!same_ring | ring_of(u) = ring_of(t)) then
      return true;
    endif;
  endfor;
  return false;
end;

procedure remove(t: Tag);
var r: Rank;
begin
  r := log[t].rank;
  for u: Tag do
    if log[u].valid & log[u].rank > r then log[u].rank := log[u].rank - 1; endif;
  endfor;
  log[t].valid := false;
  log[t].sent := false;
  undefine log[t].rank;
  undefine log[t].sequence;

  if replayed_write[t] then
    replayed_write[t] := false;
    if in_flight > 0 then in_flight := in_flight - 1; endif;
    for i: WindowIndex do
      if window[i].valid & window[i].tag = t then
        window[i].valid := false;
        undefine window[i].tag;
      endif;
    endfor;
  endif;
end;

procedure start_recovery();
begin
  mode := RESTART;
  for t: Tag do
    if log[t].valid then log[t].sent := false; endif;
  endfor;
  for i: WindowIndex do
    window[i].valid := false;
    undefine window[i].tag;
  endfor;
  window_next := 0;
  in_flight := 0;
  for t: Tag do replayed_write[t] := false; endfor;
  for r: Ring do
    ring[r].left := 0;
    ring[r].head_loading := false;
    ring[r].head_valid := false;
    undefine ring[r].walk;
    undefine ring[r].head_tag;
    undefine ring[r].head_sequence;
  endfor;
end;

startstate
begin
  mode := NORMAL;
  for t: Tag do
    undefine log[t];
    log[t].valid := false;
    log[t].sent := false;
    sram[t] := 0;
    replayed_write[t] := false;
  endfor;
  for r: Ring do
    undefine ring[r];
    ring[r].next := 0;
    ring[r].oldest := 0;
    ring[r].oldest_sequence := 0;
    ring[r].oldest_loading := false;
    ring[r].left := 0;
    ring[r].head_loading := false;
    ring[r].head_valid := false;
  endfor;
  next_sequence := 0;
  for i: WindowIndex do
    undefine window[i];
    window[i].valid := false;
  endfor;
  window_next := 0;
  in_flight := 0;
end;

ruleset issue: Issue; retire: Retire; retiring: Tag; accept: boolean; fault: boolean do
  rule "cycle"
    (issue = NO_ISSUE | mode = NORMAL)
    & (retire != NO_RETIRE -> (log[retiring].valid & mode != RESTART))
    & (retire = COMPLETE -> (log[retiring].sent & (ring_of(retiring) = 0 | !older_sent(retiring, true))))
    & (retire = TIME_OUT -> (!log[retiring].sent | !older_sent(retiring, false)))
    & (retire = NO_RETIRE -> retiring = 0)
    & (!accept | mode = REPLAY)
    & (!fault | (mode != RESTART & issue = NO_ISSUE & retire = NO_RETIRE))
  ==>
  var
    pick: Tag;
    picking: boolean;
    picked_ring: Ring;
    ready: array[Ring] of boolean;
    done: array[Ring] of boolean;
    issuing: boolean;
    new_tag: Tag;
    r: Ring;
  begin
    -- a fault restarts everything but the log
    if fault then
      start_recovery();
      return;
    endif;

    -- replay merge on this cycle's registers
    picking := false;
    undefine pick;
    undefine picked_ring;
    if mode = REPLAY then
      for q: Ring do
        ready[q] := ring[q].head_valid & log[ring[q].head_tag].valid;
        done[q] := ring[q].left = 0 & !ring[q].head_loading & !ring[q].head_valid;
      endfor;
      if ready[0] & ready[1] then
        picking := true;
        picked_ring := older(ring[1].head_sequence, ring[0].head_sequence) ? 1 : 0;
      elsif ready[0] & done[1] then
        picking := true;
        picked_ring := 0;
      elsif ready[1] & done[0] then
        picking := true;
        picked_ring := 1;
      endif;
      if picking then pick := ring[picked_ring].head_tag; endif;
      picking := picking & accept;
    endif;

    -- the send clears the age, so a timeout of the tag sent this cycle is dropped
    if SEND_MASKS_TIMEOUT & picking & retire = TIME_OUT & retiring = pick then
      return;
    endif;

    issuing := issue != NO_ISSUE & issue_allowed();
    if issue = ISSUE_READ then
      issuing := issuing & in_flight <= WINDOW_DEPTH & !log[tag_of(0, ring[0].next)].valid;
    elsif issue = ISSUE_WRITE then
      issuing := issuing & !log[tag_of(1, ring[1].next)].valid;
    endif;
    if issue != NO_ISSUE & !issuing then return; endif;

    -- replay send
    if picking then
      assert log[pick].valid "replay sends a retired tag";
      assert !log[pick].sent "replay sends a tag twice";
      for u: Tag do
        if log[u].valid & !log[u].sent & log[u].rank < log[pick].rank then
          error "replay out of issue order";
        endif;
      endfor;
      assert !(retire != NO_RETIRE & retiring = pick) "replay sends a tag that retires in the same cycle";
      log[pick].sent := true;
      if ring_of(pick) = 1 then
        window[window_next].valid := true;
        window[window_next].tag := pick;
        window_next := (window_next + 1) % WINDOW_DEPTH;
        replayed_write[pick] := true;
        if in_flight < TAGS then in_flight := in_flight + 1; endif;
      endif;
      ring[picked_ring].head_valid := false;
      undefine ring[picked_ring].head_tag;
      undefine ring[picked_ring].head_sequence;
    endif;

    -- retired heads are skipped
    if mode = REPLAY then
      for q: Ring do
        if ring[q].head_valid then
          if !log[ring[q].head_tag].valid then
            ring[q].head_valid := false;
            undefine ring[q].head_tag;
            undefine ring[q].head_sequence;
          endif;
        endif;
      endfor;
    endif;

    -- retirement
    if retire != NO_RETIRE then remove(retiring); endif;

    -- head SRAM reads land, and the next read is issued into an empty head
    if mode = REPLAY then
      for q: Ring do
        if ring[q].head_loading then
          ring[q].head_loading := false;
          ring[q].head_valid := true;
          ring[q].head_tag := tag_of(q, ring[q].walk);
          ring[q].head_sequence := sram[tag_of(q, ring[q].walk)];
          ring[q].walk := 1 - ring[q].walk;
        endif;
        if !ring[q].head_valid & !ring[q].head_loading & ring[q].left > 0 then
          ring[q].head_loading := true;
          ring[q].left := ring[q].left - 1;
        endif;
      endfor;
      if done[0] & done[1] & !picking then
        for u: Tag do
          assert !log[u].valid | log[u].sent "replay skipped a valid tag";
        endfor;
        mode := NORMAL;
        for q: Ring do undefine ring[q].walk; endfor;
      endif;
    endif;

    -- a restart starts both walks at the next issue slot, the oldest in ring order
    if mode = RESTART then
      mode := REPLAY;
      for q: Ring do
        ring[q].walk := ring[q].next;
        ring[q].left := 2;
      endfor;
    endif;

    -- issue, logging with the next sequence number
    if issuing then
      r := (issue = ISSUE_READ) ? 0 : 1;
      new_tag := tag_of(r, ring[r].next);
      if issue = ISSUE_READ then
        for t: Tag do
          if replayed_write[t] then
            assert exists i: WindowIndex do window[i].valid & window[i].tag = t endexists
              "live read issued while a replayed write in flight is outside the window";
          endif;
        endfor;
      endif;
      if ring_empty(r) then
        ring[r].oldest := ring[r].next;
        ring[r].oldest_sequence := next_sequence;
        ring[r].oldest_loading := false;
      endif;
      log[new_tag].rank := valid_count();
      log[new_tag].valid := true;
      log[new_tag].sent := true;
      log[new_tag].sequence := next_sequence;
      sram[new_tag] := next_sequence;
      next_sequence := (next_sequence + 1) % SEQUENCE;
      ring[r].next := 1 - ring[r].next;
    endif;

    -- oldest registers: the pointer moves over retired entries one a cycle and
    -- the register follows from the SRAM one cycle later
    for q: Ring do
      if ring[q].oldest_loading then
        ring[q].oldest_sequence := sram[tag_of(q, ring[q].oldest)];
        ring[q].oldest_loading := false;
      endif;
      if !ring_empty(q) & !log[tag_of(q, ring[q].oldest)].valid then
        ring[q].oldest := 1 - ring[q].oldest;
        ring[q].oldest_loading := true;
      endif;
    endfor;

    -- the comparison that replay relies on
    for t: Tag do
      if log[t].valid & ISSUE_STALL then
        assert distance(next_sequence, log[t].sequence) <= HALF
          "an outstanding command is HALF or more issues behind the newest";
      endif;
    endfor;
  end;
endruleset;

invariant "the oldest register is never newer than the oldest entry"
  forall t: Tag do
    (log[t].valid & ISSUE_STALL) -> !older(log[t].sequence, ring[ring_of(t)].oldest_sequence)
  endforall;

liveness "the log drains and the window empties"
  mode = NORMAL & in_flight = 0 & forall t: Tag do !log[t].valid endforall;
