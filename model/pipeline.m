-- -----------------------------------------------------------------------------
-- pipeline.m: pop and re-insertion loop, cycle by cycle
-- -----------------------------------------------------------------------------

const
  SESSIONS    : 3;
  SLOTS       : 2;
  TIMES       : 2;
  CELLS       : 3;
  PORT_CHOICES : 27;               -- (TIMES+1)^SESSIONS

  -- Each run is bounded: commits per session, and masks plus flushes in all.
  COMMITS     : 2;
  HOST_EVENTS : 0;

type
  session_t : 0..SESSIONS-1;
  slot_t    : 0..SLOTS-1;
  count_t   : 0..SLOTS;
  time_t    : 0..TIMES-1;
  phase_t   : 0..3;
  cell_t    : 0..CELLS-1;

  choice_t  : 0..TIMES;            -- 0 none, else a commit with time choice-1
  choices_t : 0..PORT_CHOICES-1;   -- one choice_t per session
  host_t    : 0..2*SESSIONS;       -- 0 none, 1..S flush, S+1..2S mask toggle
  walk_t    : 0..SESSIONS;         -- 0 none, else walker visits session walk-1
  event_t   : 0..3*SESSIONS;       -- a host event or a walker visit

  head_state_t : enum { NONE, HELD, PENDING, IN_SORTER, IN_FLIGHT };
  op_kind_t    : enum { NOP, INS, FILL, FILLX };
  grant_kind_t : enum { NO_GRANT, COMMIT, REINSERT, WALKER };

  entry_t : record
    valid   : boolean;
    time    : time_t;
    session : session_t;
  end;

  op_t : record
    kind    : op_kind_t;
    time    : time_t;
    session : session_t;
  end;

  commit_t : record
    valid : boolean;
    slot  : slot_t;
    time  : time_t;
    stale : boolean;
  end;

  request_t : record
    valid   : boolean;
    session : session_t;
    time    : time_t;
  end;

  session_rec_t : record
    state       : head_state_t;
    count       : count_t;
    head        : slot_t;
    key         : time_t;
    tokens      : boolean;
    entry_stale : boolean;
    credits     : count_t;
    tail        : slot_t;
  end;

  loop_t : record
    active  : boolean;
    session : session_t;
    slot    : slot_t;
    read    : boolean;
    key     : time_t;
  end;

  flush_t : record
    valid   : boolean;
    session : session_t;
  end;

var
  phase         : phase_t;
  table         : array [session_t] of session_rec_t;
  mask          : array [session_t] of boolean;
  commit        : array [session_t] of commit_t;
  meta_written  : array [session_t] of array [slot_t] of boolean;
  cells         : array [cell_t] of entry_t;
  ops           : array [1..CELLS] of op_t;
  inserted_last : boolean;
  removed_last  : boolean;
  reinsert      : request_t;
  walker        : request_t;
  loop          : loop_t;
  flush         : flush_t;

  -- ghost state
  message_time  : array [session_t] of array [slot_t] of time_t;
  commits_left  : array [session_t] of 0..COMMITS;
  host_left     : 0..HOST_EVENTS;
  discard_due   : boolean;
  due_session   : session_t;

-- -----------------------------------------------------------------------------
-- Helpers
-- -----------------------------------------------------------------------------

function earlier(ta : time_t; sa : session_t; tb : time_t; sb : session_t) : boolean;
begin
  return ta < tb | (ta = tb & sa < sb);
end;

function next_slot(k : slot_t) : slot_t;
begin
  return (k + 1) % SLOTS;
end;

procedure clear_entry(var e : entry_t);
begin
  e.valid := false;
  undefine e.time;
  undefine e.session;
end;

procedure clear_op(var o : op_t);
begin
  o.kind := NOP;
  undefine o.time;
  undefine o.session;
end;

procedure set_op(var o : op_t; k : op_kind_t; t : time_t; s : session_t);
begin
  o.kind := k;
  o.time := t;
  o.session := s;
end;

procedure set_entry(var e : entry_t; t : time_t; s : session_t);
begin
  e.valid := true;
  e.time := t;
  e.session := s;
end;

procedure clear_request(var r : request_t);
begin
  r.valid := false;
  undefine r.session;
  undefine r.time;
end;

procedure clear_commit(var c : commit_t);
begin
  c.valid := false;
  undefine c.slot;
  undefine c.time;
  c.stale := false;
end;

procedure clear_head(s : session_t);
begin
  undefine table[s].head;
  undefine table[s].key;
end;

procedure free_slot(s : session_t; k : slot_t);
begin
  undefine message_time[s][k];
  meta_written[s][k] := false;
  table[s].credits := table[s].credits + 1;
end;

function entries_of(s : session_t) : 0..CELLS+1;
var n : 0..CELLS+1;
begin
  n := 0;
  for i : cell_t do
    if cells[i].valid & cells[i].session = s then n := n + 1; endif;
  endfor;
  for i : 1..CELLS do
    if (ops[i].kind = INS | ops[i].kind = FILLX) & ops[i].session = s then n := n + 1; endif;
  endfor;
  return n;
end;

-- Sessions 0 and 1 share port 0, so they share its commit register and its
-- meta store.
function port_of(s : session_t) : 0..SESSIONS-1;
begin
  return s / 2;
end;

function commit_requests(s : session_t) : boolean;
begin
  return commit[s].valid & !commit[s].stale & table[s].state = NONE
       & !mask[s] & table[s].tokens;
end;

-- Time of the session's head as the ghost sees it.
function head_time(s : session_t) : time_t;
begin
  if table[s].state = NONE then
    return commit[s].time;
  else
    return message_time[s][table[s].head];
  endif;
end;

-- Eligible from the cycle in which the head reaches the arbiter: a commit in
-- state NONE, a re-insertion or walker request, or an entry in the sorter.
-- This is stronger than eligibility from the second cycle after the commit.
function eligible(s : session_t) : boolean;
begin
  if mask[s] then return false; endif;
  if table[s].state = NONE then
    return commit_requests(s);
  endif;
  return (table[s].state = PENDING | table[s].state = IN_SORTER)
       & !table[s].entry_stale & table[s].count > 0;
end;

-- -----------------------------------------------------------------------------
-- Sorter cells 0 to 2
-- -----------------------------------------------------------------------------

procedure sorter_step(insert_valid : boolean; insert_time : time_t; insert_session : session_t;
                      remove : boolean);
var
  next_cells : array [cell_t] of entry_t;
  next_ops   : array [1..CELLS] of op_t;
begin
  assert !(remove & inserted_last) "sorter: pop or discard right after an insertion";
  assert !(remove & removed_last) "sorter: pop or discard in two consecutive cycles";

  next_cells := cells;
  for i : 1..CELLS do clear_op(next_ops[i]); endfor;

  -- cell 0
  if remove then
    assert ops[1].kind = NOP "sorter: removal meets an operation entering cell 1";
    if insert_valid then
      if cells[1].valid & earlier(cells[1].time, cells[1].session, insert_time, insert_session) then
        next_cells[0] := cells[1];
        clear_entry(next_cells[1]);
        set_op(next_ops[1], FILLX, insert_time, insert_session);
      else
        set_entry(next_cells[0], insert_time, insert_session);
      endif;
    else
      next_cells[0] := cells[1];
      clear_entry(next_cells[1]);
      if cells[1].valid then
        next_ops[1].kind := FILL;
      endif;
    endif;
  elsif insert_valid then
    if !cells[0].valid then
      set_entry(next_cells[0], insert_time, insert_session);
    elsif earlier(insert_time, insert_session, cells[0].time, cells[0].session) then
      set_entry(next_cells[0], insert_time, insert_session);
      set_op(next_ops[1], INS, cells[0].time, cells[0].session);
    else
      set_op(next_ops[1], INS, insert_time, insert_session);
    endif;
  endif;

  -- cells 1 and 2 take the operation that entered them in the last cycle
  for i : 1..CELLS-1 do
    switch ops[i].kind
    case NOP:
    case INS:
      if !cells[i].valid then
        set_entry(next_cells[i], ops[i].time, ops[i].session);
      elsif earlier(ops[i].time, ops[i].session, cells[i].time, cells[i].session) then
        set_entry(next_cells[i], ops[i].time, ops[i].session);
        set_op(next_ops[i+1], INS, cells[i].time, cells[i].session);
      else
        set_op(next_ops[i+1], INS, ops[i].time, ops[i].session);
      endif;
    case FILL:
      assert i + 1 = CELLS | ops[i+1].kind = NOP "sorter: a hole meets an operation in the next cell";
      if i + 1 < CELLS then
        next_cells[i] := cells[i+1];
        clear_entry(next_cells[i+1]);
        if cells[i+1].valid then
          next_ops[i+1].kind := FILL;
        endif;
      else
        clear_entry(next_cells[i]);
      endif;
    case FILLX:
      assert i + 1 = CELLS | ops[i+1].kind = NOP "sorter: a hole meets an operation in the next cell";
      if i + 1 < CELLS & cells[i+1].valid
         & earlier(cells[i+1].time, cells[i+1].session, ops[i].time, ops[i].session) then
        next_cells[i] := cells[i+1];
        clear_entry(next_cells[i+1]);
        set_op(next_ops[i+1], FILLX, ops[i].time, ops[i].session);
      else
        set_entry(next_cells[i], ops[i].time, ops[i].session);
      endif;
    endswitch;
  endfor;

  assert next_ops[CELLS].kind = NOP "sorter: an entry passed the modelled cells";

  cells := next_cells;
  ops := next_ops;

  -- cell 0 holds the earliest valid entry
  for i : cell_t do
    if cells[i].valid then
      assert cells[0].valid
           & !earlier(cells[i].time, cells[i].session, cells[0].time, cells[0].session)
           "sorter: cell 0 is not the earliest entry";
    endif;
  endfor;
  for i : 1..CELLS do
    if ops[i].kind = INS | ops[i].kind = FILLX then
      assert cells[0].valid
           & !earlier(ops[i].time, ops[i].session, cells[0].time, cells[0].session)
           "sorter: an entry in transit is earlier than cell 0";
    endif;
  endfor;
end;

-- -----------------------------------------------------------------------------
-- One clock cycle
-- -----------------------------------------------------------------------------

procedure cycle(choice : array [session_t] of choice_t; host : host_t; walk : walk_t;
                egress_room : boolean; covered : boolean);
var
  p             : phase_t;
  flushing      : boolean;
  fs            : session_t;
  bus_busy      : boolean;
  decrement     : array [session_t] of boolean;
  accept_stale  : array [session_t] of boolean;
  accept_held   : array [session_t] of boolean;
  accept_head   : array [session_t] of boolean;
  accept_queue  : array [session_t] of boolean;
  grant         : grant_kind_t;
  grant_session : session_t;
  grant_time    : time_t;
  have_grant    : boolean;
  pop_cell      : boolean;
  pop_grant     : boolean;
  popped        : session_t;
  popped_time   : time_t;
  discard       : boolean;
  insert_valid  : boolean;
  head_ok       : boolean;
  cell_session  : session_t;
  loop_session  : session_t;
  other         : session_t;
  old_count     : count_t;
  k             : slot_t;
  walker_start  : boolean;
  discard_waits : boolean;
  no_host       : boolean;
  no_third      : boolean;
begin
  p := phase;
  flushing := flush.valid & p = 2;
  if flush.valid then fs := flush.session; else undefine fs; endif;

  walker_start := false;
  if walk > 0 then
    other := walk - 1;
    walker_start := table[other].state = HELD & !mask[other] & !walker.valid
                  & !(flushing & fs = other);
  endif;

  -- ---------------------------------------------------------------------------
  -- Release bus: the pop's slot in phase 1, a flush in phase 2, else stale commits
  -- ---------------------------------------------------------------------------
  bus_busy := (p = 1 & loop.active) | (flushing & table[fs].count > 0);

  for s : session_t do
    decrement[s] := p = 1 & loop.active & loop.session = s;
    accept_stale[s] := false;
    accept_held[s] := false;
    accept_head[s] := false;
    accept_queue[s] := false;
  endfor;

  -- ---------------------------------------------------------------------------
  -- Commits at the session table
  -- ---------------------------------------------------------------------------
  for s : session_t do
    if commit[s].valid then
      if commit[s].stale then
        if !bus_busy then
          accept_stale[s] := true;
          bus_busy := true;
        endif;
      elsif flushing & fs = s then
        -- waits for the flush's cycle to pass
      elsif table[s].state = NONE then
        if mask[s] | !table[s].tokens then
          accept_held[s] := true;
        endif;
      elsif table[s].state = IN_FLIGHT & p = 3 & table[s].count = 0 then
        -- the loop finds no head this cycle; the commit requests next cycle
      elsif table[s].count - (decrement[s] ? 1 : 0) = 0 then
        accept_head[s] := true;
      elsif p = 2 & loop.active & loop.read & port_of(loop.session) = port_of(s) then
        -- the loop reads this port's meta store; the write waits
      else
        accept_queue[s] := true;
      endif;
    endif;
  endfor;

  -- ---------------------------------------------------------------------------
  -- Insert arbiter
  -- ---------------------------------------------------------------------------
  -- A discard that phase 1 cannot take goes in phase 2, so phase 1 grants
  -- nothing then.
  discard_waits := cells[0].valid
                 & (table[cells[0].session].entry_stale | mask[cells[0].session])
                 & (inserted_last | removed_last);
  grant := NO_GRANT;
  undefine grant_session;
  undefine grant_time;
  if p != 3 & !(p = 1 & discard_waits) then
    if p != 0 & reinsert.valid & !mask[reinsert.session]
       & !(flushing & fs = reinsert.session) then
      grant := REINSERT;
      grant_session := reinsert.session;
      grant_time := reinsert.time;
    else
      if reinsert.valid & !mask[reinsert.session] & !(flushing & fs = reinsert.session) then
        grant := REINSERT;
        grant_session := reinsert.session;
        grant_time := reinsert.time;
      endif;
      if walker.valid & !mask[walker.session] & !(flushing & fs = walker.session) then
        if grant = NO_GRANT
           | earlier(walker.time, walker.session, grant_time, grant_session) then
          grant := WALKER;
          grant_session := walker.session;
          grant_time := walker.time;
        endif;
      endif;
      for s : session_t do
        if commit_requests(s) & !(flushing & fs = s) then
          if grant = NO_GRANT | earlier(commit[s].time, s, grant_time, grant_session) then
            grant := COMMIT;
            grant_session := s;
            grant_time := commit[s].time;
          endif;
        endif;
      endfor;
    endif;
  endif;
  have_grant := grant != NO_GRANT;

  -- ---------------------------------------------------------------------------
  -- Pop in phase 0, discard at cell 0 in phases 1 and 2
  -- ---------------------------------------------------------------------------
  pop_cell := false;
  pop_grant := false;
  discard := false;
  undefine popped;
  undefine popped_time;
  if cells[0].valid then
    cell_session := cells[0].session;
    head_ok := !table[cell_session].entry_stale & !mask[cell_session];
  else
    undefine cell_session;
    head_ok := false;
  endif;

  if p = 0 then
    assert !loop.active "pop slot reached before the last re-insertion resolved";
    assert !inserted_last & !removed_last "pop slot after an insertion or removal";
    assert !(discard_due & cells[0].valid & !head_ok & cell_session = due_session)
           "a stale or masked entry at cell 0 held two pop slots";
    discard_due := cells[0].valid & !head_ok;
    if discard_due then due_session := cell_session; else undefine due_session; endif;
    -- A stale or masked entry at cell 0 may hide an earlier entry in cell 1, so
    -- only a granted entry earlier than it may take the slot.
    if egress_room & cells[0].valid & !head_ok then
      if have_grant & earlier(grant_time, grant_session, cells[0].time, cell_session) then
        pop_grant := true;
        popped := grant_session;
        popped_time := grant_time;
      endif;
    elsif egress_room then
      if head_ok & (!have_grant
                    | earlier(cells[0].time, cell_session, grant_time, grant_session)) then
        pop_cell := true;
        popped := cell_session;
        popped_time := cells[0].time;
      elsif have_grant then
        pop_grant := true;
        popped := grant_session;
        popped_time := grant_time;
      endif;
    endif;
  elsif p != 3 then
    if cells[0].valid & !head_ok & !inserted_last & !removed_last then
      discard := true;
    endif;
  endif;

  -- progress, order and data of the pop
  if p = 0 & egress_room & !(pop_cell | pop_grant) then
    assert !(exists s : session_t do eligible(s) end) | (cells[0].valid & !head_ok)
           "pop slot lost with an eligible head waiting";
  endif;
  if discard | head_ok | !cells[0].valid then
    discard_due := false;
    undefine due_session;
  endif;
  if pop_cell | pop_grant then
    for s : session_t do
      if s != popped & eligible(s) then
        assert !(head_time(s) < popped_time) "a later key left ahead of an earlier eligible head";
      endif;
    endfor;
    assert popped_time = head_time(popped) "popped key is not the head's";
  endif;

  insert_valid := have_grant & !pop_grant;

  -- Coverage of the cases that meet in one cycle.  A run without host events
  -- or without a third session counts the covers that need them as hit.
  no_host := HOST_EVENTS = 0;
  no_third := SESSIONS < 3;
  for s : session_t do
    cover "commit as next head in loop cycle 1"
      accept_head[s] & p = 1 & loop.active & loop.session = s;
    cover "commit as next head in loop cycle 2"
      accept_head[s] & p = 2 & loop.active & loop.session = s;
    cover "commit held back in loop cycle 3"
      commit[s].valid & !commit[s].stale & p = 3 & loop.active & loop.session = s
      & table[s].count = 0;
    cover "commit of the popped session in its pop slot"
      (pop_cell | pop_grant) & popped = s & commit[s].valid;
    cover "meta write held back by the loop read"
      commit[s].valid & !accept_queue[s] & !accept_head[s] & !commit[s].stale
      & p = 2 & loop.active & loop.read & port_of(loop.session) = port_of(s);
    cover "host: stale commit released"
      no_host | (accept_stale[s]);
    cover "host: mask in loop cycle 0"
      no_host | (host = SESSIONS + 1 + s & !mask[s] & p = 0 & (pop_cell | pop_grant) & popped = s);
    cover "host: mask in loop cycle 1"
      no_host | (host = SESSIONS + 1 + s & !mask[s] & p = 1 & loop.active & loop.session = s);
    cover "host: mask in loop cycle 2"
      no_host | (host = SESSIONS + 1 + s & !mask[s] & p = 2 & loop.active & loop.session = s);
    cover "host: mask in loop cycle 3"
      no_host | (host = SESSIONS + 1 + s & !mask[s] & p = 3 & loop.active & loop.session = s);
  endfor;
  cover "host: flush in loop cycle 2 with a meta read in flight"
      no_host | (flushing & loop.active & loop.session = fs & loop.read);
  cover "host: flush of a session in the sorter"
      no_host | (flushing & table[fs].state = IN_SORTER);
  cover "host: flush of a held head"
      no_host | (flushing & table[fs].state = HELD);
  cover "host: discard in phase 1"
      no_host | (discard & p = 1);
  cover "host: discard in phase 2"
      no_host | (discard & p = 2);
  cover "host: pop slot left unused behind a masked or stale head"
      no_host | (p = 0 & egress_room & cells[0].valid & !head_ok & !pop_grant);
  cover "host: granted entry popped past a masked or stale head"
      no_host | (p = 0 & cells[0].valid & !head_ok & pop_grant);
  cover "re-insertion and walker request meet in a pop slot"
      p = 0 & reinsert.valid & walker.valid;
  cover "re-insertion loses the pop slot"
      p = 0 & reinsert.valid & have_grant & grant != REINSERT;
  cover "pop takes the granted entry" pop_grant;
  cover "pop takes cell 0 while the granted entry is inserted" pop_cell & insert_valid;
  cover "three: three requests at the arbiter"
      no_third | ((reinsert.valid ? 1 : 0) + (walker.valid ? 1 : 0)
                  + (commit_requests(0) ? 1 : 0) + (commit_requests(1) ? 1 : 0)
                  + (commit_requests(SESSIONS - 1) ? 1 : 0) >= 3);
  cover "three: cell 2 holds an entry"
      no_third | (cells[CELLS-1].valid);
  cover "three: hole moves down with the inserted entry"
      no_third | (ops[1].kind = FILLX);

  sorter_step(insert_valid, grant_time, grant_session, pop_cell | discard);

  -- ---------------------------------------------------------------------------
  -- Session table updates
  -- ---------------------------------------------------------------------------
  for s : session_t do
    if accept_stale[s] then
      free_slot(s, commit[s].slot);
      clear_commit(commit[s]);
    endif;
    if accept_held[s] then
      table[s].count := 1;
      table[s].head := commit[s].slot;
      table[s].key := commit[s].time;
      table[s].state := HELD;
      clear_commit(commit[s]);
    endif;
  endfor;

  -- granted request
  if have_grant then
    switch grant
    case COMMIT:
      assert table[grant_session].count = 0 "granted commit with a counted message";
      table[grant_session].count := 1;
      table[grant_session].head := commit[grant_session].slot;
      table[grant_session].key := commit[grant_session].time;
      clear_commit(commit[grant_session]);
    case REINSERT:
      assert table[grant_session].state = PENDING "re-insertion of a session not pending";
      clear_request(reinsert);
    case WALKER:
      assert table[grant_session].state = PENDING "walker request of a session not pending";
      clear_request(walker);
    endswitch;
    assert grant_time = message_time[grant_session][table[grant_session].head]
           "granted key is not the head's";
    if pop_grant then
      table[grant_session].state := IN_FLIGHT;
    else
      table[grant_session].state := IN_SORTER;
    endif;
  endif;

  -- masked requests go back to HELD
  if reinsert.valid & mask[reinsert.session] then
    table[reinsert.session].state := HELD;
    clear_request(reinsert);
  endif;
  if walker.valid & mask[walker.session] then
    table[walker.session].state := HELD;
    clear_request(walker);
  endif;

  -- pop
  if pop_cell then
    assert table[popped].state = IN_SORTER "pop of a session not in the sorter";
    table[popped].state := IN_FLIGHT;
  endif;
  if pop_cell | pop_grant then
    loop.active := true;
    loop.session := popped;
    loop.slot := table[popped].head;
    loop.read := false;
    undefine loop.key;
  endif;

  -- commits counted behind the head, or as the new head
  for s : session_t do
    if accept_head[s] | accept_queue[s] then
      k := commit[s].slot;
      if accept_head[s] then
        table[s].head := k;
        table[s].key := commit[s].time;
      else
        meta_written[s][k] := true;
      endif;
      table[s].count := table[s].count + 1;
      clear_commit(commit[s]);
    endif;
  endfor;

  -- discard, after this cycle's commit is counted
  if discard then
    assert table[cell_session].state = IN_SORTER "discard of a session not in the sorter";
    if table[cell_session].entry_stale then
      if table[cell_session].count > 0 then
        table[cell_session].state := HELD;
      else
        table[cell_session].state := NONE;
      endif;
    else
      assert table[cell_session].count > 0 "masked entry with nothing counted";
      table[cell_session].state := HELD;
    endif;
    table[cell_session].entry_stale := false;
  endif;

  -- ---------------------------------------------------------------------------
  -- Loop
  -- ---------------------------------------------------------------------------
  if loop.active then
    loop_session := loop.session;
    switch p
    case 1:
      -- the count already holds a commit counted in this cycle
      old_count := table[loop_session].count
                 - (accept_queue[loop_session] | accept_head[loop_session] ? 1 : 0);
      free_slot(loop_session, loop.slot);
      table[loop_session].count := table[loop_session].count - 1;
      table[loop_session].tokens := covered;
      if old_count > 1 then
        table[loop_session].head := next_slot(loop.slot);
        loop.read := true;
      elsif !accept_head[loop_session] then
        clear_head(loop_session);
      endif;
    case 2:
      if loop.read then
        assert meta_written[loop_session][table[loop_session].head] "meta read of a slot not yet written";
        loop.key := message_time[loop_session][table[loop_session].head];
      endif;
    case 3:
      if table[loop_session].count = 0 then
        table[loop_session].state := NONE;
        clear_head(loop_session);
      else
        if loop.read then
          table[loop_session].key := loop.key;
        endif;
        assert table[loop_session].key = message_time[loop_session][table[loop_session].head]
               "next head's key is not the head's";
        cover "next head held for tokens" !table[loop_session].tokens;
        if mask[loop_session] | !table[loop_session].tokens then
          table[loop_session].state := HELD;
        else
          assert !reinsert.valid "re-insertion register busy";
          reinsert.valid := true;
          reinsert.session := loop_session;
          reinsert.time := table[loop_session].key;
          table[loop_session].state := PENDING;
        endif;
      endif;
      loop.active := false;
      undefine loop.session;
      undefine loop.slot;
      loop.read := false;
      undefine loop.key;
    endswitch;
  endif;

  -- ---------------------------------------------------------------------------
  -- Flush, applied in phase 2 after everything else of the cycle
  -- ---------------------------------------------------------------------------
  if flushing then
    if table[fs].count > 0 then
      k := table[fs].head;
      for i : count_t do
        if i < table[fs].count then
          free_slot(fs, k);
          k := next_slot(k);
        endif;
      endfor;
    endif;
    table[fs].count := 0;
    clear_head(fs);
    if commit[fs].valid then commit[fs].stale := true; endif;
    if reinsert.valid & reinsert.session = fs then clear_request(reinsert); endif;
    if walker.valid & walker.session = fs then clear_request(walker); endif;
    if entries_of(fs) > 0 then
      table[fs].state := IN_SORTER;
      table[fs].entry_stale := true;
    elsif loop.active & loop.session = fs then
      table[fs].state := IN_FLIGHT;
    else
      table[fs].state := NONE;
    endif;
    flush.valid := false;
    undefine flush.session;
  endif;

  -- ---------------------------------------------------------------------------
  -- Walker
  -- ---------------------------------------------------------------------------
  if walk > 0 then
    other := walk - 1;
    table[other].tokens := true;
    if walker_start then
      cover "walker requests a held head" true;
      walker.valid := true;
      walker.session := other;
      walker.time := table[other].key;
      table[other].state := PENDING;
    endif;
  endif;

  -- ---------------------------------------------------------------------------
  -- Host and ports, seen from the next cycle
  -- ---------------------------------------------------------------------------
  if host > 0 & host <= SESSIONS then
    flush.valid := true;
    flush.session := host - 1;
    host_left := host_left - 1;
  elsif host > SESSIONS then
    other := host - SESSIONS - 1;
    if !mask[other] then host_left := host_left - 1; endif;
    mask[other] := !mask[other];
  endif;

  for s : session_t do
    if choice[s] > 0 then
      k := table[s].tail;
      commit[s].valid := true;
      commit[s].slot := k;
      commit[s].time := choice[s] - 1;
      commit[s].stale := false;
      message_time[s][k] := choice[s] - 1;
      table[s].tail := next_slot(k);
      table[s].credits := table[s].credits - 1;
      commits_left[s] := commits_left[s] - 1;
    endif;
  endfor;

  inserted_last := insert_valid;
  removed_last := pop_cell | discard;
  phase := (p + 1) % 4;
end;

-- -----------------------------------------------------------------------------
-- Start
-- -----------------------------------------------------------------------------

startstate
begin
  phase := 0;
  for s : session_t do
    table[s].state := NONE;
    table[s].count := 0;
    clear_head(s);
    table[s].tokens := true;
    table[s].entry_stale := false;
    table[s].credits := SLOTS;
    table[s].tail := 0;
    mask[s] := false;
    clear_commit(commit[s]);
    for k : slot_t do
      meta_written[s][k] := false;
      undefine message_time[s][k];
    endfor;
  endfor;
  for i : cell_t do clear_entry(cells[i]); endfor;
  for i : 1..CELLS do clear_op(ops[i]); endfor;
  inserted_last := false;
  removed_last := false;
  clear_request(reinsert);
  clear_request(walker);
  loop.active := false;
  undefine loop.session;
  undefine loop.slot;
  loop.read := false;
  undefine loop.key;
  flush.valid := false;
  undefine flush.session;
  for s : session_t do commits_left[s] := COMMITS; endfor;
  host_left := HOST_EVENTS;
  discard_due := false;
  undefine due_session;
end;

-- -----------------------------------------------------------------------------
-- Rules
-- -----------------------------------------------------------------------------

function host_ok(h : host_t) : boolean;
var s : session_t;
begin
  if h = 0 then return true; endif;
  if h <= SESSIONS then
    s := h - 1;
    return host_left > 0 & !flush.valid
         & (table[s].state != NONE | commit[s].valid);
  endif;
  s := h - SESSIONS - 1;
  return mask[s] | host_left > 0;
end;

function walk_ok(w : walk_t) : boolean;
begin
  return w = 0 | !table[w-1].tokens | table[w-1].state = HELD;
end;

function port_choice(cc : choices_t; s : session_t) : choice_t;
var v : choices_t;
begin
  v := cc;
  for i : session_t do
    if i < s then v := v / (TIMES + 1); endif;
  endfor;
  return v % (TIMES + 1);
end;

function can_commit(s : session_t) : boolean;
begin
  return commits_left[s] > 0 & table[s].credits > 0
       & forall t : session_t do port_of(t) = port_of(s) -> !commit[t].valid end;
end;

function port_choices_ok(cc : choices_t) : boolean;
var c : array [session_t] of choice_t;
begin
  for s : session_t do
    c[s] := port_choice(cc, s);
    if c[s] > 0 & !can_commit(s) then return false; endif;
  endfor;
  for s : session_t do
    for t : session_t do
      if s < t & c[s] > 0 & c[t] > 0 & port_of(s) = port_of(t) then return false; endif;
    endfor;
  endfor;
  return true;
end;

-- x is the egress room in phase 0 and whether the tokens cover the next head
-- after the charge in phase 1.
-- A host event and a walker visit do not fall in one cycle.
ruleset cc : choices_t; ev : event_t; x : boolean do
  rule "clock"
    (x | phase = 0 | (phase = 1 & loop.active))
    & (ev <= 2 * SESSIONS -> host_ok(ev))
    & (ev > 2 * SESSIONS -> walk_ok(ev - 2 * SESSIONS))
    & port_choices_ok(cc)
  ==>
  var choice : array [session_t] of choice_t;
  begin
    for s : session_t do
      choice[s] := port_choice(cc, s);
    endfor;
    if ev <= 2 * SESSIONS then
      cycle(choice, ev, 0, x, x);
    else
      cycle(choice, 0, ev - 2 * SESSIONS, x, x);
    endif;
  end;
endruleset;

-- -----------------------------------------------------------------------------
-- Properties
-- -----------------------------------------------------------------------------

invariant "each slot has one owner"
  forall s : session_t do
    table[s].credits + (commit[s].valid ? 1 : 0) + table[s].count = SLOTS
  end;

invariant "each head has one place"
  forall s : session_t do
    (table[s].state = NONE      -> table[s].count = 0 & entries_of(s) = 0)
  & (table[s].count > 0         -> table[s].state != NONE)
  & (table[s].state = HELD      -> table[s].count > 0 & entries_of(s) = 0)
  & (table[s].state = PENDING   -> table[s].count > 0 & entries_of(s) = 0
                                   & ((reinsert.valid & reinsert.session = s)
                                      != (walker.valid & walker.session = s)))
  & (table[s].state != PENDING  -> !(reinsert.valid & reinsert.session = s)
                                   & !(walker.valid & walker.session = s))
  & (table[s].state = IN_SORTER -> entries_of(s) = 1)
  & (table[s].state != IN_SORTER -> entries_of(s) = 0)
  & ((table[s].state = IN_FLIGHT) = (loop.active & loop.session = s))
  & (table[s].entry_stale -> table[s].state = IN_SORTER)
  end;

invariant "keys in the sorter and at the arbiter are the heads'"
  forall i : cell_t do
    cells[i].valid & !table[cells[i].session].entry_stale
      -> table[cells[i].session].count > 0
         & cells[i].time = message_time[cells[i].session][table[cells[i].session].head]
  end
  & (reinsert.valid -> reinsert.time = message_time[reinsert.session][table[reinsert.session].head])
  & (walker.valid -> walker.time = message_time[walker.session][table[walker.session].head]);
