-- Bise-ERU link messages between the unit and one DIMM

const
  READ_TAGS: 2;
  WRITE_TAGS: 2;
  LINES: 2;
  VALUES: 3;
  CREDITS: 2;
  WINDOW_DEPTH: 1;
  CHANNEL_DEPTH: 2;
  LINK_ERRORS: 2;

  -- The DIMM answers every command to this line with an error status.
  -- Besides, it can fail a write without writing it, or write one and lose
  -- its completion, each at the cost of a link error.
  FAILING_LINE: 1;
  PERSISTENT_ERROR: true;

  -- Rules that the counterexamples remove
  SCHEDULER_RULE: true;
  RETRY_LIMIT: true;
  CLEAR_WINDOW: true;
  RELEASE_ON_ANY_RETIRE: true;
  RESYNC_DISCARDS_STALE: true;
  TIMEOUT_AFTER_LOSS: true;
  SYNC_ECHO: true;
  HOLD_AFTER_FAILED_WRITE: true;
  HOLD_BEHIND_LOST_WRITE: true;
  HOLD_WHILE_OUTSIDE: true;

  TAGS: READ_TAGS + WRITE_TAGS;
  DIMM_QUEUE: CREDITS + 1;

type
  Tag: 0..TAGS-1;
  Line: 0..LINES-1;
  Value: 0..VALUES-1;
  Rank: 0..TAGS-1;
  Count: 0..TAGS;
  WindowIndex: 0..WINDOW_DEPTH-1;
  Epoch: 0..LINK_ERRORS+1;
  LinkState: enum { NORMAL, QUIESCE, RESYNC, REPLAY };

  LogEntry: record
    valid: boolean;
    retry: boolean;
    queued: boolean;
    replayed_write: boolean;
    line: Line;
    value: Value;
    rank: Rank;
    generation: boolean;
    excused: boolean;
  end;

  DimmFault: enum { NO_FAULT, FAIL_WRITE, LOSE_COMPLETION };
  DownKind: enum { COMMAND, SYNC };
  DownFrame: record
    kind: DownKind;
    bad: boolean;
    epoch: Epoch;
    tag: Tag;
    line: Line;
    value: Value;
    generation: boolean;
  end;

  -- A response marked joined travels in the same RESP frame as the one
  -- before it in the channel, a write completion with an error status.
  UpKind: enum { RESPONSE, SYNC_ACK, NAK };
  UpFrame: record
    kind: UpKind;
    bad: boolean;
    joined: boolean;
    epoch: Epoch;
    failed: boolean;
    tag: Tag;
    line: Line;
    value: Value;
    generation: boolean;
  end;

  WindowEntry: record
    valid: boolean;
    tag: Tag;
    line: Line;
  end;

var
  -- unit
  link: LinkState;
  epoch: Epoch;
  log: array[Tag] of LogEntry;
  credits: 0..CREDITS;
  window: array[WindowIndex] of WindowEntry;
  window_next: WindowIndex;
  in_flight: Count;
  outside: Count;
  next_read: 0..READ_TAGS-1;
  next_write: 0..WRITE_TAGS-1;

  -- links, each a FIFO with the head at index 0
  down: array[0..CHANNEL_DEPTH-1] of DownFrame;
  down_count: 0..CHANNEL_DEPTH;
  down_gap: boolean;
  up: array[0..CHANNEL_DEPTH-1] of UpFrame;
  up_count: 0..CHANNEL_DEPTH;
  up_gap: boolean;
  link_errors: 0..LINK_ERRORS;

  -- DIMM
  memory: array[Line] of Value;
  ignoring: boolean;
  dimm_queue: array[0..DIMM_QUEUE-1] of UpFrame;
  dimm_count: 0..DIMM_QUEUE;
  seen: array[Tag] of boolean;

  -- scheduler view
  newest: array[Line] of Value;
  failed_write: array[Line] of boolean;
  returned: array[Tag] of boolean;

-- helpers

function is_read(t: Tag): boolean;
begin
  return t < READ_TAGS;
end;

function read_tag(i: 0..READ_TAGS-1): Tag;
begin
  return i;
end;

function write_tag(i: 0..WRITE_TAGS-1): Tag;
begin
  return READ_TAGS + i;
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

function window_holds_line(l: Line): boolean;
begin
  for i: WindowIndex do
    if window[i].valid & window[i].line = l then
      return true;
    endif;
  endfor;
  return false;
end;

function window_holds_tag(t: Tag): boolean;
begin
  for i: WindowIndex do
    if window[i].valid & window[i].tag = t then
      return true;
    endif;
  endfor;
  return false;
end;

-- A replayed write in flight that lost its entry is compared with nothing,
-- so every live read waits while one is left.
function read_held(l: Line): boolean;
begin
  if HOLD_WHILE_OUTSIDE then
    return outside > 0 | window_holds_line(l);
  else
    return in_flight > WINDOW_DEPTH | window_holds_line(l);
  endif;
end;

function replayed_in_flight(l: Line): boolean;
begin
  for t: Tag do
    if log[t].valid & log[t].line = l then
      if log[t].replayed_write then return true; endif;
    endif;
  endfor;
  return false;
end;

function read_outstanding(l: Line): boolean;
begin
  for t: Tag do
    if log[t].valid & is_read(t) & log[t].line = l then return true; endif;
  endfor;
  return false;
end;

function in_down(t: Tag): boolean;
begin
  for i: 0..CHANNEL_DEPTH-1 do
    if i < down_count & down[i].kind = COMMAND & down[i].tag = t then return true; endif;
  endfor;
  return false;
end;

function in_up(t: Tag): boolean;
begin
  for i: 0..CHANNEL_DEPTH-1 do
    if i < up_count & up[i].kind = RESPONSE & up[i].tag = t then return true; endif;
  endfor;
  for i: 0..DIMM_QUEUE-1 do
    if i < dimm_count & dimm_queue[i].kind = RESPONSE & dimm_queue[i].tag = t then return true; endif;
  endfor;
  return false;
end;

-- A timeout comes thousands of cycles after the last send, so by then
-- every frame sent up to that tag has been answered or lost.
function older_in_flight(t: Tag): boolean;
begin
  for i: 0..CHANNEL_DEPTH-1 do
    if i < up_count & up[i].kind = NAK then return true; endif;
  endfor;
  for i: 0..DIMM_QUEUE-1 do
    if i < dimm_count & dimm_queue[i].kind = NAK then return true; endif;
  endfor;
  for u: Tag do
    if log[u].valid then
      if log[u].rank <= log[t].rank & (in_down(u) | in_up(u)) then return true; endif;
    endif;
  endfor;
  return false;
end;

-- The DIMM completes writes in arrival order, so while an older write is
-- outstanding a write's completion has overtaken a lost one.
function behind_lost_write(t: Tag): boolean;
begin
  if is_read(t) then return false; endif;
  for u: Tag do
    if log[u].valid & !is_read(u) then
      if log[u].rank < log[t].rank then return true; endif;
    endif;
  endfor;
  return false;
end;

-- an error status with the retry bit clear on a write, or any error status
-- on a write when nothing limits retries
function goes_to_replay(f: UpFrame): boolean;
begin
  return !is_read(f.tag) & f.failed & (!log[f.tag].retry | !RETRY_LIMIT);
end;

-- whether any frame still carries this tag
function mentioned(t: Tag): boolean;
begin
  return in_down(t) | in_up(t);
end;

function sync_in_flight(): boolean;
begin
  for i: 0..CHANNEL_DEPTH-1 do
    if i < down_count & down[i].kind = SYNC then return true; endif;
    if i < up_count & up[i].kind = SYNC_ACK then return true; endif;
  endfor;
  for i: 0..DIMM_QUEUE-1 do
    if i < dimm_count & dimm_queue[i].kind = SYNC_ACK then return true; endif;
  endfor;
  return false;
end;

function oldest_queued(): Tag;
var best: Tag; found: boolean;
begin
  found := false;
  best := 0;
  for t: Tag do
    if log[t].valid & log[t].queued & (!found | log[t].rank < log[best].rank) then
      best := t;
      found := true;
    endif;
  endfor;
  return best;
end;

function any_queued(): boolean;
begin
  return exists t: Tag do log[t].valid & log[t].queued endexists;
end;

function replayed_count(outside_only: boolean): Count;
var n: Count;
begin
  n := 0;
  for t: Tag do
    if log[t].valid then
      if log[t].replayed_write & (!outside_only | !window_holds_tag(t)) then n := n + 1; endif;
    endif;
  endfor;
  return n;
end;

function queued_responses(): 0..DIMM_QUEUE;
var n: 0..DIMM_QUEUE;
begin
  n := 0;
  for i: 0..DIMM_QUEUE-1 do
    if i < dimm_count then
      if dimm_queue[i].kind = RESPONSE then n := n + 1; endif;
    endif;
  endfor;
  return n;
end;

-- channel operations

procedure pop_down();
begin
  for i: 0..CHANNEL_DEPTH-2 do
    down[i] := down[i+1];
  endfor;
  undefine down[CHANNEL_DEPTH-1];
  down_count := down_count - 1;
end;

procedure pop_up();
begin
  for i: 0..CHANNEL_DEPTH-2 do
    up[i] := up[i+1];
  endfor;
  undefine up[CHANNEL_DEPTH-1];
  up_count := up_count - 1;
end;

procedure push_down(f: DownFrame);
begin
  down[down_count] := f;
  if down_gap then
    down[down_count].bad := true;
    down_gap := false;
  endif;
  down_count := down_count + 1;
end;

procedure push_dimm(f: UpFrame);
begin
  assert dimm_count < DIMM_QUEUE "DIMM response queue overflow";
  dimm_queue[dimm_count] := f;
  dimm_count := dimm_count + 1;
end;

procedure clear_links();
begin
  undefine down;
  undefine up;
  down_count := 0;
  up_count := 0;
  down_gap := false;
  up_gap := false;
end;

-- unit actions

procedure release_window(t: Tag);
begin
  if log[t].replayed_write then
    log[t].replayed_write := false;
    in_flight := in_flight - 1;
    if !window_holds_tag(t) then
      outside := outside - 1;
    endif;
    for i: WindowIndex do
      if window[i].valid & window[i].tag = t then
        undefine window[i];
        window[i].valid := false;
      endif;
    endfor;
  endif;
end;

procedure retire(t: Tag; with_error: boolean);
var r: Rank;
begin
  assert log[t].valid "return of a tag the unit does not own";
  assert !returned[t] "second return of one command";
  returned[t] := true;
  if RELEASE_ON_ANY_RETIRE | !with_error then
    release_window(t);
  endif;
  -- A write retired with an error leaves its line undefined until the next
  -- write, and the scheduler has been told.
  if with_error & !is_read(t) then
    failed_write[log[t].line] := log[t].value = newest[log[t].line];
    for u: Tag do
      if log[u].valid & is_read(u) then
        if log[u].line = log[t].line then log[u].excused := true; endif;
      endif;
    endfor;
  endif;

  r := log[t].rank;
  for u: Tag do
    if log[u].valid & log[u].rank > r then log[u].rank := log[u].rank - 1; endif;
  endfor;
  log[t].valid := false;
  log[t].retry := false;
  log[t].queued := false;
  undefine log[t].line;
  undefine log[t].value;
  undefine log[t].rank;
  undefine log[t].excused;
  if !log[t].replayed_write then
    undefine log[t].replayed_write;
  endif;

  -- the replay engine skips retired tags
  if link = REPLAY & !any_queued() then
    link := NORMAL;
  endif;
end;

procedure start_recovery();
begin
  if link = NORMAL | link = REPLAY | link = RESYNC then
    link := QUIESCE;
    for t: Tag do
      if log[t].valid then log[t].queued := false; endif;
    endfor;
    if CLEAR_WINDOW then
      for i: WindowIndex do
        undefine window[i];
        window[i].valid := false;
      endfor;
      window_next := 0;
      in_flight := 0;
      outside := 0;
      for t: Tag do
        if log[t].valid then log[t].replayed_write := false; endif;
      endfor;
    endif;
  endif;
end;

-- a failing response or timeout: replay once, then retire with an error
procedure failure(t: Tag);
begin
  if log[t].retry & RETRY_LIMIT then
    retire(t, true);
  else
    log[t].retry := true;
    start_recovery();
  endif;
end;

-- One response of a frame that passed. An error status always counts, and
-- a good response that is held leaves its command to be replayed.
procedure respond(f: UpFrame; held: boolean);
var t: Tag;
begin
  t := f.tag;
  assert f.generation = log[t].generation "response of an earlier use of the tag accepted";
  assert f.line = log[t].line "response for another line";
  assert credits < CREDITS "credit returned twice";
  credits := credits + 1;
  if f.failed then
    failure(t);
  elsif held then
    -- left outstanding
  else
    if is_read(t) & !log[t].excused then
      assert f.value = log[t].value "read returns data other than the newest write issued before it";
    endif;
    retire(t, false);
  endif;
end;

startstate
begin
  link := NORMAL;
  epoch := 0;
  for t: Tag do
    undefine log[t];
    log[t].valid := false;
    log[t].retry := false;
    log[t].queued := false;
    log[t].generation := false;
    returned[t] := true;
    seen[t] := false;
  endfor;
  credits := CREDITS;
  for i: WindowIndex do
    undefine window[i];
    window[i].valid := false;
  endfor;
  window_next := 0;
  in_flight := 0;
  outside := 0;
  next_read := 0;
  next_write := 0;
  clear_links();
  link_errors := 0;
  for l: Line do
    memory[l] := 0;
    newest[l] := 0;
    failed_write[l] := false;
  endfor;
  ignoring := false;
  undefine dimm_queue;
  dimm_count := 0;
end;

-- scheduler

ruleset l: Line do
  rule "issue read"
    link = NORMAL & !log[read_tag(next_read)].valid & !read_held(l)
  ==>
  var t: Tag;
  begin
    t := read_tag(next_read);
    log[t].rank := valid_count();
    log[t].valid := true;
    log[t].retry := false;
    log[t].queued := true;
    log[t].replayed_write := false;
    log[t].line := l;
    log[t].value := newest[l];
    log[t].excused := failed_write[l];
    log[t].generation := mentioned(t) & !log[t].generation;
    returned[t] := false;
    seen[t] := false;
    next_read := (next_read + 1) % READ_TAGS;
  end;

  rule "issue write"
    link = NORMAL & !log[write_tag(next_write)].valid
    & (!SCHEDULER_RULE | !read_outstanding(l))
  ==>
  var t: Tag;
  begin
    t := write_tag(next_write);
    newest[l] := (newest[l] + 1) % VALUES;
    failed_write[l] := false;
    log[t].rank := valid_count();
    log[t].valid := true;
    log[t].retry := false;
    log[t].queued := true;
    log[t].replayed_write := false;
    log[t].line := l;
    log[t].value := newest[l];
    log[t].excused := false;
    log[t].generation := mentioned(t) & !log[t].generation;
    returned[t] := false;
    seen[t] := false;
    next_write := (next_write + 1) % WRITE_TAGS;
  end;
endruleset;

-- framer, live and replay

rule "send command"
  (link = NORMAL | link = REPLAY) & any_queued() & credits > 0 & down_count < CHANNEL_DEPTH
==>
var t: Tag; f: DownFrame;
begin
  t := oldest_queued();
  f.kind := COMMAND;
  f.bad := false;
  f.tag := t;
  f.line := log[t].line;
  f.value := log[t].value;
  f.generation := log[t].generation;
  push_down(f);
  credits := credits - 1;
  log[t].queued := false;

  -- The window keeps the newest replayed writes, so an older one can drop
  -- out while it is still counted in flight.
  if link = REPLAY & !is_read(t) then
    if window[window_next].valid & outside < TAGS then
      outside := outside + 1;
    endif;
    window[window_next].valid := true;
    window[window_next].tag := t;
    window[window_next].line := log[t].line;
    window_next := (window_next + 1) % WINDOW_DEPTH;
    log[t].replayed_write := true;
    if in_flight < TAGS then in_flight := in_flight + 1; endif;
  endif;

  if link = REPLAY & !any_queued() then
    link := NORMAL;
  endif;
end;

-- sequencer

rule "retrain and send SYNC"
  link = QUIESCE
==>
var f: DownFrame;
begin
  clear_links();
  undefine f;
  -- renumber the epoch when no SYNC is in flight, to keep states few
  if sync_in_flight() then
    epoch := (epoch + 1) % (LINK_ERRORS + 2);
  else
    epoch := 1;
  endif;
  f.kind := SYNC;
  f.bad := false;
  f.epoch := epoch;
  push_down(f);
  credits := 0;
  link := RESYNC;
end;

rule "resync timeout"
  link = RESYNC & !sync_in_flight()
==>
begin
  start_recovery();
end;

-- receive checker

rule "receive"
  up_count > 0
==>
var f: UpFrame; g: UpFrame; pair: boolean; unknown: boolean; second_held: boolean;
begin
  f := up[0];
  pop_up();
  pair := false;
  undefine g;
  if up_count > 0 then
    if up[0].joined then
      g := up[0];
      pop_up();
      pair := true;
      if g.bad then f.bad := true; endif;
    endif;
  endif;

  if link = QUIESCE then
    -- discarded
  elsif link = RESYNC then
    if f.bad then
      if !RESYNC_DISCARDS_STALE then start_recovery(); endif;
    elsif f.kind = SYNC_ACK & (!SYNC_ECHO | f.epoch = epoch) then
      credits := CREDITS;
      link := REPLAY;
      for u: Tag do
        if log[u].valid then log[u].queued := true; endif;
      endfor;
      if !any_queued() then link := NORMAL; endif;
    elsif RESYNC_DISCARDS_STALE | f.kind = SYNC_ACK then
      -- stale frames sent before the DIMM saw this SYNC
    elsif f.kind = NAK then
      start_recovery();
    else
      error "RESP while waiting for SYNC_ACK";
    endif;
  elsif f.bad | f.kind = NAK then
    start_recovery();
  elsif f.kind = SYNC_ACK then
    -- a SYNC_ACK queued in the DIMM before a second link drop arrives late
    -- and costs one more recovery
    start_recovery();
  else
    unknown := !log[f.tag].valid;
    if pair then
      if !log[g.tag].valid then unknown := true; endif;
    endif;
    if unknown then
      -- the specification's answer is recovery, but with timeouts only after
      -- a loss no such response can exist
      assert !TIMEOUT_AFTER_LOSS "response for a tag that is not outstanding";
      start_recovery();
    elsif !pair then
      respond(f, HOLD_BEHIND_LOST_WRITE & behind_lost_write(f.tag));
    else
      -- A response beside a write that goes to replay is held. The second
      -- is checked for order once the first has taken effect.
      second_held := HOLD_AFTER_FAILED_WRITE & goes_to_replay(f);
      respond(f, HOLD_BEHIND_LOST_WRITE & behind_lost_write(f.tag));
      respond(g, second_held | (HOLD_BEHIND_LOST_WRITE & behind_lost_write(g.tag)));
    endif;
  endif;
end;

ruleset t: Tag do
  rule "timeout"
    (link = NORMAL | link = REPLAY) & log[t].valid
    & (!TIMEOUT_AFTER_LOSS | (!log[t].queued & !older_in_flight(t)))
  ==>
  begin
    failure(t);
  end;
endruleset;

-- DIMM

ruleset fault: DimmFault do
rule "DIMM receives"
  down_count > 0 & dimm_count < DIMM_QUEUE
  & (fault = NO_FAULT | (link_errors < LINK_ERRORS & !ignoring & !down[0].bad
                         & down[0].kind = COMMAND & !is_read(down[0].tag)))
==>
var f: DownFrame; r: UpFrame;
begin
  f := down[0];
  pop_down();
  undefine r;
  if fault != NO_FAULT then
    link_errors := link_errors + 1;
  endif;

  if f.bad then
    if !ignoring then
      ignoring := true;
      r.kind := NAK;
      r.bad := false;
      r.joined := false;
      push_dimm(r);
    endif;
  elsif f.kind = SYNC then
    ignoring := false;
    undefine dimm_queue;
    dimm_count := 0;
    for t: Tag do seen[t] := false; endfor;
    r.kind := SYNC_ACK;
    r.bad := false;
    r.joined := false;
    r.epoch := f.epoch;
    push_dimm(r);
  elsif !ignoring then
    -- issue order since the last SYNC
    assert !seen[f.tag] "command sent twice within one replay";
    if log[f.tag].valid then
      if f.generation = log[f.tag].generation then
        for u: Tag do
          if log[u].valid & log[u].rank < log[f.tag].rank then
            assert seen[u] "DIMM sees commands out of issue order";
          endif;
        endfor;
      endif;
    endif;
    seen[f.tag] := true;
    assert queued_responses() < CREDITS "command sent without a credit";

    r.kind := RESPONSE;
    r.bad := false;
    r.joined := false;
    r.failed := fault = FAIL_WRITE | (PERSISTENT_ERROR & f.line = FAILING_LINE);
    r.tag := f.tag;
    r.line := f.line;
    r.generation := f.generation;
    if is_read(f.tag) then
      r.value := memory[f.line];
    else
      if fault != FAIL_WRITE then
        memory[f.line] := f.value;
      endif;
      r.value := f.value;
    endif;
    if fault != LOSE_COMPLETION then
      push_dimm(r);
    endif;
  endif;
end;
endruleset;

-- A response can join a frame still in the channel that carries a write
-- completion with an error status, except on the failing line, where every
-- response fails and a second one per frame adds states but no case.
ruleset join: boolean do
rule "DIMM sends"
  dimm_count > 0 & up_count < CHANNEL_DEPTH
  & (!join | (up_count > 0 & !up_gap & dimm_queue[0].kind = RESPONSE
              & up[up_count-1].kind = RESPONSE & !up[up_count-1].joined
              & !is_read(up[up_count-1].tag) & up[up_count-1].failed
              & up[up_count-1].line != FAILING_LINE))
==>
begin
  up[up_count] := dimm_queue[0];
  up[up_count].joined := join;
  if up_gap then
    up[up_count].bad := true;
    up_gap := false;
  endif;
  up_count := up_count + 1;
  for i: 0..DIMM_QUEUE-2 do
    dimm_queue[i] := dimm_queue[i+1];
  endfor;
  undefine dimm_queue[DIMM_QUEUE-1];
  dimm_count := dimm_count - 1;
end;
endruleset;

-- link errors

ruleset i: 0..CHANNEL_DEPTH-1 do
  rule "corrupt a frame to the DIMM"
    link_errors < LINK_ERRORS & i < down_count & !down[i].bad
  ==>
  begin
    down[i].bad := true;
    link_errors := link_errors + 1;
  end;

  rule "lose a frame to the DIMM"
    link_errors < LINK_ERRORS & i < down_count
  ==>
  begin
    for j: 0..CHANNEL_DEPTH-2 do
      if j >= i then down[j] := down[j+1]; endif;
    endfor;
    undefine down[CHANNEL_DEPTH-1];
    down_count := down_count - 1;
    if i < down_count then
      down[i].bad := true;
    else
      down_gap := true;
    endif;
    link_errors := link_errors + 1;
  end;

  rule "corrupt a frame from the DIMM"
    link_errors < LINK_ERRORS & i < up_count & !up[i].bad
  ==>
  begin
    up[i].bad := true;
    link_errors := link_errors + 1;
  end;

  rule "lose a frame from the DIMM"
    link_errors < LINK_ERRORS & i < up_count
  ==>
  begin
    for j: 0..CHANNEL_DEPTH-2 do
      if j >= i then up[j] := up[j+1]; endif;
    endfor;
    undefine up[CHANNEL_DEPTH-1];
    up_count := up_count - 1;
    if i < up_count then
      up[i].bad := true;
      up[i].joined := false;
    else
      up_gap := true;
    endif;
    link_errors := link_errors + 1;
  end;

  rule "error status from the DIMM"
    link_errors < LINK_ERRORS & i < up_count & up[i].kind = RESPONSE & !up[i].failed
  ==>
  begin
    up[i].failed := true;
    link_errors := link_errors + 1;
  end;
endruleset;

rule "link drops"
  link_errors < LINK_ERRORS & link != QUIESCE
==>
begin
  clear_links();
  link_errors := link_errors + 1;
  start_recovery();
end;

-- properties

invariant "a tag is owned by the unit or by the scheduler"
  forall t: Tag do log[t].valid = !returned[t] endforall;

invariant "in-flight count matches the replayed writes"
  in_flight = replayed_count(false);

invariant "outside count matches the replayed writes without an entry"
  outside = replayed_count(true);

invariant "live reads of a line wait while a replayed write of it is in flight"
  forall l: Line do
    (link = NORMAL & !read_held(l)) -> !replayed_in_flight(l)
  endforall;

liveness "every command returns and the window drains"
  link = NORMAL & in_flight = 0 & forall t: Tag do !log[t].valid endforall;
