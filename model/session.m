-- -----------------------------------------------------------------------------
-- session.m: session head protocol, one step per message
-- -----------------------------------------------------------------------------

const
  SESSIONS : 2;
  SLOTS    : 2;
  EPOCHS   : 4;

  -- Stale marks are sticky: the port marks its message and commit when the
  -- session is flushed, and the table marks the session's sorter entry.  Set
  -- either to false to check the plain epoch compare instead.
  STICKY_PORT  : true;
  STICKY_ENTRY : true;

type
  session_t : scalarset(SESSIONS);
  slot_t    : 0..SLOTS-1;
  count_t   : 0..SLOTS;
  epoch_t   : 0..EPOCHS-1;

  head_state_t : enum { NONE, HELD, PENDING, IN_SORTER, IN_FLIGHT };
  owner_t      : enum { FREE, WRITING, COMMITTING, QUEUED, READING, RELEASING };
  loop_step_t  : enum { IDLE, ADVANCE, RESOLVE };

  message_t : record
    valid : boolean;
    slot  : slot_t;
    epoch : epoch_t;
    stale : boolean;
  end;

  entry_t : record
    valid : boolean;
    key   : slot_t;
    epoch : epoch_t;
  end;

  request_t : record
    valid   : boolean;
    session : session_t;
    key     : slot_t;
  end;

  loop_t : record
    step    : loop_step_t;
    session : session_t;
    read    : boolean;
    key     : slot_t;
    flushed : boolean;
  end;

  table_t : record
    state       : head_state_t;
    count       : count_t;
    head        : slot_t;
    key         : slot_t;
    epoch       : epoch_t;
    tokens      : boolean;
    entry_stale : boolean;
  end;

  port_t : record
    credits : count_t;
    tail    : slot_t;
    writing : message_t;
    commit  : message_t;
  end;

var
  table    : array [session_t] of table_t;
  port     : array [session_t] of port_t;
  mask     : array [session_t] of boolean;
  sorter   : array [session_t] of entry_t;
  reinsert : request_t;
  walker   : request_t;
  loop     : loop_t;

  -- ghost state
  owner        : array [session_t] of array [slot_t] of owner_t;
  meta_written : array [session_t] of array [slot_t] of boolean;
  flushed      : array [session_t] of array [slot_t] of boolean;
  releasing    : array [session_t] of count_t;
  retire       : array [session_t] of slot_t;
  frozen       : boolean;

-- -----------------------------------------------------------------------------
-- Helpers
-- -----------------------------------------------------------------------------

function owned(s : session_t; o : owner_t) : count_t;
var n : count_t;
begin
  n := 0;
  for k : slot_t do
    if owner[s][k] = o then n := n + 1; endif;
  endfor;
  return n;
end;

function next_slot(k : slot_t) : slot_t;
begin
  return (k + 1) % SLOTS;
end;

function commit_stale(s : session_t) : boolean;
begin
  if STICKY_PORT then
    return port[s].commit.stale;
  else
    return port[s].commit.epoch != table[s].epoch;
  endif;
end;

function entry_is_stale(s : session_t) : boolean;
begin
  if STICKY_ENTRY then
    return table[s].entry_stale;
  else
    return sorter[s].epoch != table[s].epoch;
  endif;
end;

-- A commit in state NONE asks for insertion instead of being counted.
function commit_requests(s : session_t) : boolean;
begin
  return port[s].commit.valid
       & !commit_stale(s)
       & table[s].state = NONE
       & !mask[s]
       & table[s].tokens;
end;

procedure release_slot(s : session_t; k : slot_t);
begin
  owner[s][k] := RELEASING;
  releasing[s] := releasing[s] + 1;
end;

procedure clear_entry(s : session_t);
begin
  sorter[s].valid := false;
  undefine sorter[s].key;
  undefine sorter[s].epoch;
end;

procedure clear_request(var r : request_t);
begin
  r.valid := false;
  undefine r.session;
  undefine r.key;
end;

procedure clear_message(var m : message_t);
begin
  m.valid := false;
  undefine m.slot;
  undefine m.epoch;
  m.stale := false;
end;

procedure clear_loop();
begin
  loop.step := IDLE;
  undefine loop.session;
  loop.read := false;
  undefine loop.key;
  loop.flushed := false;
end;

procedure clear_head(s : session_t);
begin
  undefine table[s].head;
  undefine table[s].key;
end;

-- Counting a commit that is not the head writes its key to the meta store.
procedure count_commit(s : session_t);
var k : slot_t;
begin
  k := port[s].commit.slot;
  assert owner[s][k] = COMMITTING "commit of a slot the port does not hold";
  if table[s].count = 0 then
    table[s].head := k;
    table[s].key := k;
  else
    assert k = (table[s].head + table[s].count) % SLOTS "commit out of order";
    meta_written[s][k] := true;
  endif;
  owner[s][k] := QUEUED;
  table[s].count := table[s].count + 1;
  clear_message(port[s].commit);
end;

-- Insertion or direct pop of a commit request.
procedure take_commit(s : session_t);
begin
  assert table[s].count = 0 "commit request with a counted message";
  count_commit(s);
end;

procedure start_loop(s : session_t);
begin
  assert table[s].count > 0 "pop of a session with nothing counted";
  assert owner[s][table[s].head] = QUEUED "popped slot not queued";
  assert !flushed[s][table[s].head] "pop of a message that a flush emptied";
  owner[s][table[s].head] := READING;
  table[s].state := IN_FLIGHT;
  loop.step := ADVANCE;
  loop.session := s;
  loop.read := false;
  undefine loop.key;
  loop.flushed := false;
end;

procedure insert(s : session_t; k : slot_t);
begin
  assert !sorter[s].valid "second entry of one session";
  sorter[s].valid := true;
  sorter[s].key := k;
  if !STICKY_ENTRY then
    sorter[s].epoch := table[s].epoch;
  endif;
  table[s].state := IN_SORTER;
end;

-- -----------------------------------------------------------------------------
-- Start
-- -----------------------------------------------------------------------------

startstate
begin
  for s : session_t do
    table[s].state := NONE;
    table[s].count := 0;
    clear_head(s);
    table[s].epoch := 0;
    table[s].tokens := true;
    table[s].entry_stale := false;
    port[s].credits := SLOTS;
    port[s].tail := 0;
    clear_message(port[s].writing);
    clear_message(port[s].commit);
    mask[s] := false;
    clear_entry(s);
    for k : slot_t do
      owner[s][k] := FREE;
      meta_written[s][k] := false;
      flushed[s][k] := false;
    endfor;
    releasing[s] := 0;
    retire[s] := 0;
  endfor;
  clear_request(reinsert);
  clear_request(walker);
  clear_loop();
  frozen := false;
end;

-- -----------------------------------------------------------------------------
-- Host and environment
-- -----------------------------------------------------------------------------

rule "freeze: no more arrivals, masks or flushes"
  !frozen
==>
begin
  frozen := true;
end;

ruleset s : session_t do

  rule "port starts a message"
    !frozen & !port[s].writing.valid & port[s].credits > 0 & !mask[s]
  ==>
  var k : slot_t;
  begin
    k := port[s].tail;
    assert owner[s][k] = FREE "port takes a slot that is still owned";
    owner[s][k] := WRITING;
    port[s].writing.valid := true;
    port[s].writing.slot := k;
    if !STICKY_PORT then
      port[s].writing.epoch := table[s].epoch;
    endif;
    port[s].writing.stale := false;
    port[s].tail := next_slot(k);
    port[s].credits := port[s].credits - 1;
  end;

  rule "port raises its commit"
    port[s].writing.valid & !port[s].commit.valid
  ==>
  begin
    owner[s][port[s].writing.slot] := COMMITTING;
    port[s].commit := port[s].writing;
    clear_message(port[s].writing);
  end;

  rule "host masks"
    !frozen & !mask[s]
  ==>
  begin
    mask[s] := true;
  end;

  rule "host unmasks"
    mask[s]
  ==>
  begin
    mask[s] := false;
  end;

  -- A flush applies in phase 2, so never between a pop and loop cycle 1.
  rule "host flushes"
    !frozen & !(loop.step = ADVANCE & loop.session = s)
  ==>
  var k : slot_t;
  begin
    if !STICKY_PORT | !STICKY_ENTRY then
      table[s].epoch := (table[s].epoch + 1) % EPOCHS;
    endif;
    if port[s].writing.valid then
      flushed[s][port[s].writing.slot] := true;
      if STICKY_PORT then port[s].writing.stale := true; endif;
    endif;
    if port[s].commit.valid then
      flushed[s][port[s].commit.slot] := true;
      if STICKY_PORT then port[s].commit.stale := true; endif;
    endif;

    if table[s].count > 0 then
      k := table[s].head;
      for i : count_t do
        if i < table[s].count then
          assert owner[s][k] = QUEUED "flush of a slot that is not queued";
          release_slot(s, k);
          k := next_slot(k);
        endif;
      endfor;
    endif;
    table[s].count := 0;
    clear_head(s);

    cover "flush in NONE" table[s].state = NONE;
    cover "flush in HELD" table[s].state = HELD;
    cover "flush in PENDING" table[s].state = PENDING;
    cover "flush in IN_SORTER" table[s].state = IN_SORTER;
    cover "flush in IN_FLIGHT" table[s].state = IN_FLIGHT;
    cover "flush with a message at the port" port[s].writing.valid | port[s].commit.valid;
    switch table[s].state
    case NONE:
    case HELD:
      table[s].state := NONE;
    case PENDING:
      if reinsert.valid & reinsert.session = s then clear_request(reinsert); endif;
      if walker.valid & walker.session = s then clear_request(walker); endif;
      table[s].state := NONE;
    case IN_SORTER:
      table[s].entry_stale := true;
    case IN_FLIGHT:
      assert loop.step = RESOLVE & loop.session = s "flush of a session in flight without its loop";
      loop.flushed := true;
    endswitch;
  end;

  -- The walker refills, and the pop charges, any amount: tokens is whether the
  -- head's cost is covered.
  rule "walker refills"
    !table[s].tokens
  ==>
  begin
    table[s].tokens := true;
  end;

endruleset;

-- -----------------------------------------------------------------------------
-- Session table
-- -----------------------------------------------------------------------------

ruleset s : session_t do

  rule "table takes a commit"
    port[s].commit.valid & !commit_requests(s)
  ==>
  begin
    cover "commit while HELD" table[s].state = HELD & !commit_stale(s);
    cover "commit while PENDING" table[s].state = PENDING & !commit_stale(s);
    cover "commit while IN_SORTER" table[s].state = IN_SORTER & !commit_stale(s);
    cover "commit while IN_SORTER with a stale entry"
      table[s].state = IN_SORTER & table[s].entry_stale & !commit_stale(s);
    cover "commit between pop and loop cycle 1"
      loop.step = ADVANCE & loop.session = s & !commit_stale(s);
    cover "commit between loop cycles 1 and 3, found by the count"
      loop.step = RESOLVE & loop.session = s & table[s].count = 0 & !commit_stale(s);
    cover "commit while masked or short of tokens"
      table[s].state = NONE & !commit_stale(s);
    cover "stale commit" commit_stale(s);
    if commit_stale(s) then
      assert owner[s][port[s].commit.slot] = COMMITTING "stale commit of a slot the port does not hold";
      release_slot(s, port[s].commit.slot);
      clear_message(port[s].commit);
    elsif table[s].state = NONE then
      -- masked or short of tokens
      assert table[s].count = 0 "state NONE with a counted message";
      count_commit(s);
      table[s].state := HELD;
    else
      count_commit(s);
    endif;
  end;

  rule "walker requests a held head"
    table[s].state = HELD & !mask[s] & table[s].tokens & !walker.valid
  ==>
  begin
    assert table[s].count > 0 "held head with nothing counted";
    assert !sorter[s].valid "held head with a sorter entry";
    walker.valid := true;
    walker.session := s;
    walker.key := table[s].key;
    table[s].state := PENDING;
  end;

  rule "entry discarded at cell 0"
    sorter[s].valid & (entry_is_stale(s) | mask[s])
  ==>
  begin
    assert table[s].state = IN_SORTER "discard of an entry whose session is not in the sorter";
    cover "stale entry discarded with a new head" entry_is_stale(s) & table[s].count > 0;
    cover "masked entry discarded" !entry_is_stale(s);
    if entry_is_stale(s) then
      if table[s].count > 0 then
        table[s].state := HELD;
      else
        table[s].state := NONE;
      endif;
    else
      assert table[s].count > 0 "masked entry with nothing counted";
      table[s].state := HELD;
    endif;
    table[s].entry_stale := false;
    clear_entry(s);
  end;

  rule "arbiter grants a commit"
    commit_requests(s)
  ==>
  begin
    take_commit(s);
    insert(s, table[s].head);
  end;

  rule "pop takes a granted commit"
    commit_requests(s) & loop.step = IDLE
  ==>
  begin
    take_commit(s);
    start_loop(s);
  end;

  rule "pop takes the entry at cell 0"
    sorter[s].valid & !entry_is_stale(s) & !mask[s] & loop.step = IDLE
  ==>
  begin
    assert table[s].state = IN_SORTER "pop of an entry whose session is not in the sorter";
    assert sorter[s].key = table[s].head "popped key is not the head's";
    clear_entry(s);
    start_loop(s);
  end;

endruleset;

rule "mask withdraws the re-insertion"
  reinsert.valid & mask[reinsert.session]
==>
begin
  assert table[reinsert.session].state = PENDING "re-insertion of a session not pending";
  cover "mask withdraws the re-insertion" true;
  table[reinsert.session].state := HELD;
  clear_request(reinsert);
end;

rule "mask withdraws the walker request"
  walker.valid & mask[walker.session]
==>
begin
  assert table[walker.session].state = PENDING "walker request of a session not pending";
  cover "mask withdraws the walker request" true;
  table[walker.session].state := HELD;
  clear_request(walker);
end;

rule "arbiter grants the re-insertion"
  reinsert.valid & !mask[reinsert.session]
==>
begin
  assert table[reinsert.session].state = PENDING "re-insertion of a session not pending";
  assert reinsert.key = table[reinsert.session].head "re-inserted key is not the head's";
  insert(reinsert.session, reinsert.key);
  clear_request(reinsert);
end;

rule "arbiter grants the walker request"
  walker.valid & !mask[walker.session]
==>
begin
  assert table[walker.session].state = PENDING "walker request of a session not pending";
  assert walker.key = table[walker.session].head "walker key is not the head's";
  insert(walker.session, walker.key);
  clear_request(walker);
end;

rule "pop takes the granted re-insertion"
  reinsert.valid & !mask[reinsert.session] & loop.step = IDLE
==>
var s : session_t;
begin
  s := reinsert.session;
  assert table[s].state = PENDING "re-insertion of a session not pending";
  assert reinsert.key = table[s].head "re-inserted key is not the head's";
  clear_request(reinsert);
  start_loop(s);
end;

rule "pop takes the granted walker request"
  walker.valid & !mask[walker.session] & loop.step = IDLE
==>
var s : session_t;
begin
  s := walker.session;
  assert table[s].state = PENDING "walker request of a session not pending";
  assert walker.key = table[s].head "walker key is not the head's";
  clear_request(walker);
  start_loop(s);
end;

-- Loop cycle 1: count, head pointer, tokens, release, meta read issue.  The
-- arbiter serves the re-insertion first in phases 1 and 2, so the previous
-- re-insertion has left its register by loop cycle 1.
ruleset covered : boolean do
  rule "loop advances"
    loop.step = ADVANCE & !reinsert.valid
  ==>
  var s : session_t;
  begin
    s := loop.session;
    assert table[s].state = IN_FLIGHT "loop of a session not in flight";
    assert owner[s][table[s].head] = READING "loop of a slot that is not being read";
    release_slot(s, table[s].head);
    table[s].count := table[s].count - 1;
    table[s].tokens := covered;
    if table[s].count > 0 then
      table[s].head := next_slot(table[s].head);
      assert meta_written[s][table[s].head] "meta read of a slot never written";
      loop.read := true;
      loop.key := table[s].head;
    else
      clear_head(s);
      loop.read := false;
    endif;
    loop.step := RESOLVE;
  end;
endruleset;

-- Loop cycle 3: the next head, if any, goes to the arbiter or is held.
rule "loop resolves"
  loop.step = RESOLVE
==>
var s : session_t;
begin
  s := loop.session;
  assert table[s].state = IN_FLIGHT "loop of a session not in flight";
  if table[s].count = 0 then
    table[s].state := NONE;
    clear_head(s);
  else
    if loop.read & !loop.flushed then
      table[s].key := loop.key;
    endif;
    assert !isundefined(table[s].key) "next head without a key";
    assert table[s].key = table[s].head "next head's key is not the head's";
    cover "loop takes the key from the head register" !loop.read | loop.flushed;
    if mask[s] | !table[s].tokens then
      table[s].state := HELD;
    else
      assert !reinsert.valid "re-insertion register busy";
      reinsert.valid := true;
      reinsert.session := s;
      reinsert.key := table[s].key;
      table[s].state := PENDING;
    endif;
  endif;
  clear_loop();
end;

-- Release bus to the port, oldest slot first.
ruleset s : session_t do
  rule "port takes a release"
    releasing[s] > 0
  ==>
  begin
    assert owner[s][retire[s]] = RELEASING "release of a slot that is still in use";
    owner[s][retire[s]] := FREE;
    meta_written[s][retire[s]] := false;
    flushed[s][retire[s]] := false;
    retire[s] := next_slot(retire[s]);
    releasing[s] := releasing[s] - 1;
    port[s].credits := port[s].credits + 1;
  end;
endruleset;

-- -----------------------------------------------------------------------------
-- Properties
-- -----------------------------------------------------------------------------

invariant "each slot has one owner, credits count the free slots"
  forall s : session_t do
    port[s].credits = owned(s, FREE)
  & owned(s, WRITING) = (port[s].writing.valid ? 1 : 0)
  & owned(s, COMMITTING) = (port[s].commit.valid ? 1 : 0)
  & owned(s, QUEUED) + owned(s, READING) = table[s].count
  & owned(s, RELEASING) = releasing[s]
  & (port[s].writing.valid -> owner[s][port[s].writing.slot] = WRITING)
  & (port[s].commit.valid -> owner[s][port[s].commit.slot] = COMMITTING)
  end;

invariant "counted slots are queued from the head pointer"
  forall s : session_t do
    (table[s].count > 0 -> !isundefined(table[s].head))
  & forall k : slot_t do
      (owner[s][k] = QUEUED)
        -> (table[s].count > 0
            & ((k + SLOTS - table[s].head) % SLOTS) < table[s].count)
    end
  & (table[s].count > 0 -> owner[s][table[s].head] = QUEUED
                            | (loop.step = ADVANCE & loop.session = s))
  end;

invariant "head state agrees with the count and the places"
  forall s : session_t do
    (table[s].state = NONE      -> table[s].count = 0 & !sorter[s].valid)
  & (table[s].count > 0         -> table[s].state != NONE)
  & (table[s].state = HELD      -> table[s].count > 0 & !sorter[s].valid)
  & (table[s].state = PENDING   -> !sorter[s].valid & table[s].count > 0
                                   & ((reinsert.valid & reinsert.session = s)
                                      != (walker.valid & walker.session = s)))
  & (table[s].state = IN_SORTER -> sorter[s].valid)
  & ((table[s].state = IN_FLIGHT) = (loop.step != IDLE & loop.session = s))
  & (table[s].state != PENDING  -> !(reinsert.valid & reinsert.session = s)
                                   & !(walker.valid & walker.session = s))
  & (sorter[s].valid & !entry_is_stale(s)
       -> table[s].count > 0 & sorter[s].key = table[s].head)
  & (table[s].count > 0 & table[s].state != IN_FLIGHT -> table[s].key = table[s].head)
  end;

liveness "every session drains once arrivals stop"
  frozen
  & forall s : session_t do
      table[s].state = NONE & port[s].credits = SLOTS & !port[s].commit.valid
    end;
