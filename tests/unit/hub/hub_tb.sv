// -----------------------------------------------------------------------------
// hub_tb.sv: hub and sorter against behavioural ports, banks and egress
// -----------------------------------------------------------------------------

module hub_tb;
  import seq_pkg::*;

  localparam int     K          = SLOTS_PER_SESSION;

  // Queues per session are sized to a power of two, because the simulator
  // mishandled an array of queues of 48 in a run with 6 sessions a port.
  localparam longint WINDOW     = 64'd1 << AGE_STROBE_BIT;
  localparam int     SATURATED  = (1 << AGE_BITS) - 1;
  localparam int     ERROR_STOP = 20;

  // ---------------------------------------------------------------------------
  // Signals of the hub region
  // ---------------------------------------------------------------------------

  logic                    clk = 1'b0;
  logic                    reset = 1'b1;
  logic                    hub_strobe = 1'b0;

  logic [7:0]              rate       [SESSIONS];
  logic [TOKEN_BITS-1:0]   burst      [SESSIONS];
  logic                    cap_enable [SESSIONS];
  logic                    mask       [SESSIONS];
  logic                    flush_valid = 1'b0;
  logic [SESSION_BITS-1:0] flush_session = '0;
  logic [EPOCH_BITS-1:0]   session_epoch [SESSIONS];

  logic                    commit_valid   [PORTS];
  logic                    commit_ready   [PORTS];
  logic [LOCAL_BITS-1:0]   commit_session [PORTS];
  logic [SLOT_BITS-1:0]    commit_slot    [PORTS];
  logic [TIME_BITS-1:0]    commit_time    [PORTS];
  logic [AGE_BITS-1:0]     commit_age     [PORTS];
  logic [LENGTH_BITS-1:0]  commit_length  [PORTS];
  logic [EPOCH_BITS-1:0]   commit_epoch   [PORTS];
  logic                    commit_stale   [PORTS];

  logic                    release_valid;
  logic [PORT_BITS-1:0]    release_port;
  logic [LOCAL_BITS-1:0]   release_session;
  logic [COUNT_BITS-1:0]   release_count;

  logic                    meta_access_valid  [PORTS];
  logic                    meta_access_write  [PORTS];
  logic [SLOT_BITS-1:0]    meta_access_slot   [PORTS];
  logic [TIME_BITS-1:0]    meta_write_time    [PORTS];
  logic [LENGTH_BITS-1:0]  meta_write_length  [PORTS];
  logic [AGE_BITS-1:0]     meta_write_age     [PORTS];
  logic                    meta_read_valid    [PORTS];
  logic [TIME_BITS-1:0]    meta_read_time     [PORTS];
  logic [LENGTH_BITS-1:0]  meta_read_length   [PORTS];
  logic [AGE_BITS-1:0]     meta_read_age      [PORTS];

  logic                    sorter_insert_valid;
  entry_t                  sorter_insert_entry;
  logic                    sorter_pop;
  logic                    sorter_head_valid;
  entry_t                  sorter_head_entry;

  logic                    bank_rd_valid [PORTS];
  logic [7:0]              bank_rd_addr;
  logic                    tag_valid;
  logic                    tag_last;
  logic [15:0]             tag_keep;
  logic [30:0]             tag_tuser;

  logic                    beat_sent = 1'b0;
  logic                    age_saturated;
  logic                    stale_discard;

  always #5 clk = !clk;

  // ---------------------------------------------------------------------------
  // Meta stores and sorter
  // ---------------------------------------------------------------------------

  for (genvar port = 0; port < PORTS; port++) begin : g_port
    seq_meta_store u_meta (
      .clk          (clk),
      .reset        (reset),
      .scan_en      (1'b0),
      .age_strobe   (hub_strobe),
      .access_valid (meta_access_valid[port]),
      .access_write (meta_access_write[port]),
      .access_slot  (meta_access_slot[port]),
      .write_time   (meta_write_time[port]),
      .write_length (meta_write_length[port]),
      .write_age    (meta_write_age[port]),
      .read_valid   (meta_read_valid[port]),
      .read_time    (meta_read_time[port]),
      .read_length  (meta_read_length[port]),
      .read_age     (meta_read_age[port])
    );
  end

  seq_sorter u_sorter (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (1'b0),
    .age_strobe   (hub_strobe),
    .insert_valid (sorter_insert_valid),
    .insert_entry (sorter_insert_entry),
    .pop          (sorter_pop),
    .head_valid   (sorter_head_valid),
    .head_entry   (sorter_head_entry)
  );

  // ---------------------------------------------------------------------------
  // Hub, wired as in the top
  // ---------------------------------------------------------------------------

  `include "hub_wiring.svh"

  // ---------------------------------------------------------------------------
  // Random numbers
  // ---------------------------------------------------------------------------

  logic [63:0] random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic logic [63:0] random64();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state;
  endfunction

  function automatic int below(int limit);
    return int'(random64() % 64'(limit));
  endfunction

  function automatic bit chance(int percent);
    return below(100) < percent;
  endfunction

  // ---------------------------------------------------------------------------
  // Messages
  // ---------------------------------------------------------------------------

  typedef enum int { QUEUED_AT_PORT, WRITING, COMMITTED, POPPED, FLUSHED, DROPPED } message_state_t;

  typedef struct {
    int             port;
    int             session;
    int             local_session;
    int             words;
    longint         arrival;
    int             epoch;
    int             stale_from;
    int             slot;
    int             start_cycle;
    int             commit_cycle;
    int             seen_cycle;
    int             pop_cycle;
    message_state_t state;
  } message_t;

  message_t messages [$];
  int       port_queue   [PORTS][$];
  int       commit_queue [PORTS][$];
  int       port_free    [PORTS];
  bit       port_stalled [PORTS];
  int       session_fifo [1 << SESSION_BITS][$];
  int       credits      [SESSIONS];
  int       tail         [SESSIONS];
  int       released     [SESSIONS];
  int       last_pop     [SESSIONS];
  int       mask_changed [SESSIONS];
  int       last_held    [SESSIONS];
  int       epoch_seen   [SESSIONS];

  int       cycle = 0;
  longint   now = 64'd1000;
  longint   previous_now = 64'd1000;
  longint   time_step = 64'd1;
  int       errors = 0;

  // Egress model
  int       egress_ready_percent = 100;
  int       fifo_beats = 0;
  int       beats_due [$];
  int       fifo_most = 0;

  // Pops as seen at the read commands
  int       read_message = -1;
  int       read_beat = 0;
  int       pops [$];
  int       pop_cycles [$];
  int       release_due [1 << SESSION_BITS][$];

  task automatic fail(string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
    if (errors >= ERROR_STOP) begin
      $fatal(1, "HUB FAIL: %0d errors", errors);
    end
  endtask

  function automatic logic [AGE_BITS-1:0] age_of(longint arrival, longint at);
    longint crossed;
    crossed = at / WINDOW - arrival / WINDOW;
    return crossed >= longint'(SATURATED) ? AGE_BITS'(SATURATED) : AGE_BITS'(crossed);
  endfunction

  function automatic int port_of(int session);
    return session / SESSIONS_PER_PORT;
  endfunction

  function automatic int local_of(int session);
    return session % SESSIONS_PER_PORT;
  endfunction

  // A message is placed on its port's input; the port sends it when the
  // session has a free slot.
  function automatic int send(int session, int words);
    message_t m;
    m.port          = port_of(session);
    m.session       = session;
    m.local_session = local_of(session);
    m.words         = words;
    m.arrival       = -1;
    m.epoch         = -1;
    m.stale_from    = -1;
    m.slot          = -1;
    m.start_cycle   = -1;
    m.commit_cycle  = -1;
    m.seen_cycle    = -1;
    m.pop_cycle     = -1;
    m.state         = QUEUED_AT_PORT;
    messages.push_back(m);
    port_queue[m.port].push_back(messages.size() - 1);
    return messages.size() - 1;
  endfunction

  // ---------------------------------------------------------------------------
  // Eligibility and order
  // ---------------------------------------------------------------------------

  // The first cycle from which a pop must consider the message, from the
  // cycles at which the hub saw its commit and popped its predecessor: 4
  // cycles after the predecessor's pop when the commit came by the cycle
  // after it, else 4 cycles after the hub could first take the commit.
  int eligible_margin = 4;

  function automatic int eligible_from(int id);
    message_t m;
    int       previous;
    m = messages[id];
    if (m.seen_cycle < 0) begin
      return 1 << 30;
    end
    previous = last_pop[m.session];
    if (previous >= 0 && m.seen_cycle <= previous + 1) begin
      return previous + 4;
    end
    if (previous >= 0 && m.seen_cycle <= previous + 3) begin
      return previous + 3 + eligible_margin;
    end
    return m.seen_cycle + eligible_margin;
  endfunction

  // A held head, by a mask or behind a flushed entry that still waits in the
  // sorter, is eligible only once the walker has requested it again, which
  // can take more than one walker period when the walker's register is busy
  // at the session's visit. The hub's own head state tells when that is.
  function automatic bit quiet(int session, int at);
    return !mask[session] && !cap_enable[session] && at - mask_changed[session] > 4 * SESSIONS
        && at - last_held[session] > 8;
  endfunction

  task automatic check_pop(int id, int pop_cycle);
    message_t m;
    m = messages[id];
    if (session_fifo[m.session].size() == 0 || session_fifo[m.session][0] != id) begin
      fail($sformatf("pop of message %0d is not its session's head", id));
    end
    if (m.state == FLUSHED) begin
      fail($sformatf("flushed message %0d of session %0d popped", id, m.session));
    end
    if (mask[m.session] && pop_cycle - mask_changed[m.session] > 6) begin
      fail($sformatf("message %0d of masked session %0d popped", id, m.session));
    end
    for (int s = 0; s < SESSIONS; s++) begin
      int h;
      if (s == m.session || session_fifo[s].size() == 0) begin
        continue;
      end
      h = session_fifo[s][0];
      if ((messages[h].state == COMMITTED || messages[h].state == WRITING) && messages[h].arrival < m.arrival
          && quiet(s, pop_cycle) && eligible_from(h) <= pop_cycle) begin
        fail($sformatf("message %0d (session %0d, time %0d) leaves ahead of eligible message %0d (session %0d, time %0d)",
                       id, m.session, m.arrival, h, s, messages[h].arrival));
      end
    end
  endtask

  // The key of an insertion belongs to a committed message of its session
  // with the same time stamp. Its age counts the strobes since that arrival,
  // up to the strobe of the cycle that has just ended. Keys of flushed
  // messages are not checked, since they are discarded.
  int insert_ages_checked = 0;
  int insert_ages_raised  = 0;

  task automatic check_insert_age(entry_t entry);
    int s;
    s = int'(entry.session);
    foreach (session_fifo[s][i]) begin
      message_t m;
      m = messages[session_fifo[s][i]];
      if (TIME_BITS'(m.arrival) == entry.time_stamp) begin
        insert_ages_checked++;
        insert_ages_raised += entry.age != '0 ? 1 : 0;
        if (entry.age != age_of(m.arrival, now)) begin
          fail($sformatf("message %0d of session %0d enters the sorter with age %0d, not %0d", session_fifo[s][i], s,
                         entry.age, age_of(m.arrival, now)));
        end
        return;
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Port, bank and egress models, one step per cycle after the rising edge
  // ---------------------------------------------------------------------------

  // A step first settles the handshakes of the cycle that just ended, then
  // checks the registered outputs of the new cycle and sets its inputs.
  event cycle_done;
  logic offered   [PORTS];
  bit   sent_last = 1'b0;

  task automatic port_step(int p);
    // Start the next message when its session has a slot
    if (port_queue[p].size() != 0 && cycle >= port_free[p]) begin
      int id;
      int s;
      int beats;
      id = port_queue[p][0];
      s  = messages[id].session;
      if (mask[s]) begin
        messages[id].state = DROPPED;
        void'(port_queue[p].pop_front());
      end else if (credits[s] > 0) begin
        void'(port_queue[p].pop_front());
        beats                     = (messages[id].words + 1) / 2;
        messages[id].arrival      = now;
        messages[id].epoch        = int'(session_epoch[s]);
        messages[id].slot         = local_of(s) * K + tail[s];
        messages[id].start_cycle  = cycle;
        messages[id].commit_cycle = cycle + beats - 1 + 3;
        messages[id].state        = WRITING;
        tail[s]      = (tail[s] + 1) % K;
        credits[s]   = credits[s] - 1;
        port_free[p] = cycle + beats;
        commit_queue[p].push_back(id);
        session_fifo[s].push_back(id);
      end
    end

    // Offer the oldest written commit
    commit_valid[p] = 1'b0;
    if (commit_queue[p].size() != 0 && messages[commit_queue[p][0]].commit_cycle <= cycle && !port_stalled[p]) begin
      message_t m;
      m = messages[commit_queue[p][0]];
      commit_valid[p]   = 1'b1;
      commit_session[p] = LOCAL_BITS'(m.local_session);
      commit_slot[p]    = SLOT_BITS'(m.slot);
      commit_time[p]    = TIME_BITS'(m.arrival);
      commit_age[p]     = age_of(m.arrival, previous_now);
      commit_length[p]  = LENGTH_BITS'(m.words - 1);
      commit_epoch[p]   = EPOCH_BITS'(m.epoch);
      commit_stale[p]   = m.stale_from >= 0 && m.stale_from <= cycle;
      if (m.seen_cycle < 0) begin
        messages[commit_queue[p][0]].seen_cycle = cycle;
      end
    end
  endtask

  bit trace = 1'b0;

  task automatic model_step();
    if (trace) begin
      $display("c%0d ph%0d pop_v%0b s%0d R%0b(%0d) G%0b(%0d) H%0b(%0d) ins%0b pop%0b st%0d cnt%0d cred%0d", cycle, slot_phase,
               pop_valid, pop_session, reinsert_valid, reinsert_request.session, grant_valid, grant_entry.session,
               sorter_head_valid, sorter_head_entry.session, sorter_insert_valid, sorter_pop,
               u_table.sessions[26].head_state, u_table.sessions[26].count, u_scheduler.credits);
    end
    // Commits handed at the edge that just passed
    for (int p = 0; p < PORTS; p++) begin
      if (offered[p] && commit_ready[p]) begin
        int id;
        id = commit_queue[p].pop_front();
        if (messages[id].state == WRITING) begin
          messages[id].state = COMMITTED;
        end
      end
    end
    cycle++;

    // Epoch changes mark the messages of the old epoch flushed. A port marks
    // the messages that it holds stale from the cycle after the change.
    for (int s = 0; s < SESSIONS; s++) begin
      if (int'(session_epoch[s]) != epoch_seen[s]) begin
        foreach (commit_queue[port_of(s)][i]) begin
          int id;
          id = commit_queue[port_of(s)][i];
          if (messages[id].session == s && messages[id].stale_from < 0) begin
            messages[id].stale_from = cycle + 1;
          end
        end
        for (int i = 0; i < session_fifo[s].size(); i++) begin
          int id;
          id = session_fifo[s][i];
          if (messages[id].epoch == epoch_seen[s] && messages[id].state != POPPED) begin
            messages[id].state = FLUSHED;
            release_due[s].push_back(cycle);
          end
        end
        begin
          int kept [$];
          for (int i = 0; i < session_fifo[s].size(); i++) begin
            if (messages[session_fifo[s][i]].state != FLUSHED) begin
              kept.push_back(session_fifo[s][i]);
            end
          end
          session_fifo[s] = kept;
        end
        epoch_seen[s] = int'(session_epoch[s]);
      end
    end

    // Read commands and tags
    begin
      int reading;
      reading = 0;
      for (int p = 0; p < PORTS; p++) begin
        reading += bank_rd_valid[p] ? 1 : 0;
      end
      if (reading != (tag_valid ? 1 : 0)) begin
        fail($sformatf("%0d bank reads with tag_valid %0b", reading, tag_valid));
      end
    end
    if (tag_valid) begin
      int p;
      int s;
      int beats;
      p = int'(tag_tuser[30:28]);
      s = p * SESSIONS_PER_PORT + int'(tag_tuser[27:24]);
      if (read_message < 0) begin
        if (session_fifo[s].size() == 0) begin
          int flushed;
          flushed = -1;
          foreach (messages[i]) begin
            if (messages[i].session == s && messages[i].state == FLUSHED
                && {SLOT_BITS'(messages[i].slot), 2'b00} == bank_rd_addr) begin
              flushed = i;
            end
          end
          if (flushed >= 0) begin
            fail($sformatf("flushed message %0d of session %0d delivered", flushed, s));
            messages[flushed].state = POPPED;
            read_message = flushed;
            read_beat    = 0;
          end else begin
            fail($sformatf("read of session %0d, which has no message", s));
          end
        end else begin
          read_message = session_fifo[s][0];
          read_beat    = 0;
          check_pop(read_message, cycle - 1);
          messages[read_message].state     = POPPED;
          messages[read_message].pop_cycle = cycle - 1;
          void'(session_fifo[s].pop_front());
          last_pop[s] = cycle - 1;
          pops.push_back(read_message);
          pop_cycles.push_back(cycle - 1);
          release_due[s].push_back(cycle);
        end
      end
      if (read_message >= 0) begin
        message_t    m;
        logic [15:0] keep;
        m     = messages[read_message];
        beats = (m.words + 3) / 4;
        keep  = (read_beat == beats - 1 && m.words % 4 != 0) ? 16'((1 << (4 * (m.words % 4))) - 1) : 16'hFFFF;
        if (!bank_rd_valid[m.port] || bank_rd_addr != {SLOT_BITS'(m.slot), 2'(read_beat)}) begin
          fail($sformatf("read of message %0d beat %0d at port %0d address %h", read_message, read_beat, m.port, bank_rd_addr));
        end
        if (tag_tuser != {3'(m.port), 4'(m.local_session), TIME_BITS'(m.arrival)}) begin
          fail($sformatf("tag of message %0d is %h", read_message, tag_tuser));
        end
        if (tag_last != (read_beat == beats - 1) || tag_keep != keep) begin
          fail($sformatf("tag of message %0d beat %0d: last %0b keep %h", read_message, read_beat, tag_last, tag_keep));
        end
        beats_due.push_back(cycle + 4);
        read_beat++;
        if (read_beat == beats) begin
          read_message = -1;
        end
      end
    end

    // Sorter insertions carry the age of their message's arrival
    if (sorter_insert_valid) begin
      check_insert_age(sorter_insert_entry);
    end

    // Releases
    if (release_valid) begin
      int s;
      s = int'(release_port) * SESSIONS_PER_PORT + int'(release_session);
      credits[s]  += int'(release_count);
      released[s] += int'(release_count);
      if (credits[s] > K) begin
        fail($sformatf("session %0d has %0d credits", s, credits[s]));
      end
      for (int n = 0; n < int'(release_count); n++) begin
        if (release_due[s].size() == 0) begin
          fail($sformatf("release of session %0d with nothing to release", s));
        end else begin
          if (release_due[s][0] > cycle) begin
            fail($sformatf("release of session %0d before its first read", s));
          end
          void'(release_due[s].pop_front());
        end
      end
    end

    // Egress FIFO: a beat is written 4 cycles after its tag, can leave from the
    // next cycle, and its beat_sent pulse follows one cycle after it leaves.
    beat_sent = sent_last;
    sent_last = 1'b0;
    if (fifo_beats != 0 && chance(egress_ready_percent)) begin
      fifo_beats--;
      sent_last = 1'b1;
    end
    while (beats_due.size() != 0 && beats_due[0] <= cycle) begin
      void'(beats_due.pop_front());
      fifo_beats++;
    end
    if (fifo_beats > EGRESS_BEATS) begin
      fail($sformatf("egress FIFO holds %0d beats", fifo_beats));
    end
    fifo_most = fifo_beats > fifo_most ? fifo_beats : fifo_most;

    for (int s = 0; s < SESSIONS; s++) begin
      if (dut_state(s) == 1 || u_table.sessions[s].entry_stale) begin
        last_held[s] = cycle;
      end
    end

    // Chip time and inputs of this cycle
    previous_now = now;
    now          = now + time_step;
    hub_strobe   = (now / WINDOW) != (previous_now / WINDOW);
    for (int p = 0; p < PORTS; p++) begin
      port_step(p);
      offered[p] = commit_valid[p];
    end
  endtask

  initial begin
    for (int p = 0; p < PORTS; p++) begin
      offered[p] = 1'b0;
    end
    forever begin
      @(posedge clk);
      #1;
      if (!reset) begin
        model_step();
      end
      -> cycle_done;
    end
  end

  task automatic tick(int n = 1);
    repeat (n) @(cycle_done);
  endtask

  // ---------------------------------------------------------------------------
  // Host actions
  // ---------------------------------------------------------------------------

  task automatic set_mask(int session, bit value);
    mask[session]         = value;
    mask_changed[session] = cycle;
  endtask

  task automatic flush(int session);
    flush_session = SESSION_BITS'(session);
    flush_valid   = 1'b1;
    tick();
    flush_valid = 1'b0;
  endtask

  function automatic bit busy();
    for (int p = 0; p < PORTS; p++) begin
      if (port_queue[p].size() != 0 || commit_queue[p].size() != 0) begin
        return 1'b1;
      end
    end
    for (int s = 0; s < SESSIONS; s++) begin
      if (session_fifo[s].size() != 0) begin
        return 1'b1;
      end
    end
    return read_message >= 0 || fifo_beats != 0 || beats_due.size() != 0;
  endfunction

  // Waits until every message has left or been dropped, then checks that
  // every slot came back.
  task automatic drain(int limit = 20000);
    int waited;
    waited = 0;
    while (busy() && waited < limit) begin
      tick();
      waited++;
    end
    tick(40);
    if (busy()) begin
      for (int s = 0; s < SESSIONS; s++) begin
        if (session_fifo[s].size() != 0) begin
          $display("  session %0d: %0d messages left, head %0d, state %0d", s, session_fifo[s].size(),
                   session_fifo[s][0], dut_state(s));
        end
      end
      fail("messages still waiting after the drain");
    end
    for (int s = 0; s < SESSIONS; s++) begin
      if (credits[s] != K) begin
        fail($sformatf("session %0d ends with %0d of %0d credits", s, credits[s], K));
      end
      if (release_due[s].size() != 0) begin
        fail($sformatf("session %0d ends with %0d releases missing", s, release_due[s].size()));
      end
    end
  endtask

  function automatic int dut_state(int session);
    return int'(u_table.sessions[session].head_state);
  endfunction

  // ---------------------------------------------------------------------------
  // Coverage of the hub's cases
  // ---------------------------------------------------------------------------

  typedef enum int {
    POP_HEAD, POP_GRANT, POP_REINSERT, INSERT_WITH_POP, DISCARD_FIRST, DISCARD_SECOND,
    DROP_GRANT, DROP_REINSERT, WALKER_REQUEST, STALE_COMMIT, COMMIT_LOOP_HEAD, COMMIT_LOOP_QUEUED,
    COMMIT_LOOP_WAITS, RESOLVE_NONE, RESOLVE_HELD, RESOLVE_META, RESOLVE_REGISTER, FLUSH_NONE,
    FLUSH_HELD, FLUSH_PENDING, FLUSH_IN_SORTER, FLUSH_IN_FLIGHT, AGE_SATURATED_INSERT, GRANT_OVER_REINSERT,
    DISCARD_WITH_COMMIT, BLOCKED_SLOT_GRANT, HOLD_FIRST, COVER_POINTS
  } cover_t;

  int    covered [COVER_POINTS];
  string cover_names [COVER_POINTS] = '{
    "pop_head", "pop_grant", "pop_reinsert", "insert_with_pop", "discard_phase1", "discard_phase2",
    "drop_grant", "drop_reinsert", "walker_request", "stale_commit", "commit_loop_head", "commit_loop_queued",
    "commit_loop_waits", "resolve_none", "resolve_held", "resolve_meta", "resolve_register", "flush_none",
    "flush_held", "flush_pending", "flush_in_sorter", "flush_in_flight", "age_saturated_insert",
    "grant_over_reinsert", "discard_with_commit", "blocked_slot_grant", "hold_first"};

  always @(posedge clk) begin
    if (!reset) begin
      if (u_scheduler.pop_valid) begin
        covered[POP_HEAD]     += u_scheduler.chosen[0];
        covered[POP_GRANT]    += u_scheduler.chosen[1];
        covered[POP_REINSERT] += u_scheduler.chosen[2];
      end
      covered[INSERT_WITH_POP] += sorter_insert_valid && sorter_pop;
      covered[DISCARD_FIRST]   += u_scheduler.discarding && slot_phase == 2'd0;
      covered[DISCARD_SECOND]  += u_scheduler.discarding && slot_phase == 2'd1;
      covered[DROP_GRANT]      += grant_drop;
      covered[DROP_REINSERT]   += reinsert_drop;
      covered[WALKER_REQUEST]  += walker_load;
      for (int p = 0; p < PORTS; p++) begin
        int g;
        g = int'(u_table.commit_global[p]);
        covered[STALE_COMMIT] += u_table.stale_take[p];
        if (u_table.commit_counted[p] && u_table.sessions[g].head_state == 3'd4) begin
          covered[COMMIT_LOOP_HEAD]   += u_table.sessions[g].count == '0;
          covered[COMMIT_LOOP_QUEUED] += u_table.sessions[g].count != '0;
        end
        covered[COMMIT_LOOP_WAITS] += commit_valid[p] && !commit_ready[p] && u_table.loop_resolve
                                      && u_table.loop_session == SESSION_BITS'(g) && u_table.sessions[g].count == '0;
      end
      if (u_table.loop_resolve) begin
        covered[RESOLVE_NONE]     += u_table.resolve_none;
        covered[RESOLVE_HELD]     += !u_table.resolve_none && u_table.resolve_holds;
        covered[RESOLVE_META]     += !u_table.resolve_none && u_table.resolve_meta;
        covered[RESOLVE_REGISTER] += !u_table.resolve_none && !u_table.resolve_meta;
      end
      if (u_table.flushing) begin
        case (int'(u_table.sessions[u_table.flush_target].head_state))
          0: covered[FLUSH_NONE]++;
          1: covered[FLUSH_HELD]++;
          2: covered[FLUSH_PENDING]++;
          3: covered[FLUSH_IN_SORTER]++;
          default: covered[FLUSH_IN_FLIGHT]++;
        endcase
      end
      covered[AGE_SATURATED_INSERT] += age_saturated;
      covered[GRANT_OVER_REINSERT]  += u_scheduler.popping && u_scheduler.grant_first && reinsert_valid;
      covered[HOLD_FIRST]         += u_scheduler.hold_first;
      covered[BLOCKED_SLOT_GRANT] += u_scheduler.decide_pop && u_scheduler.head_blocks && grant_valid && !grant_bad
                                     && u_sorter.cells[1].u_cell.own_valid;
      if (discard) begin
        covered[DISCARD_WITH_COMMIT] += u_table.session_counted[sorter_head_entry.session]
                                        || u_table.session_holds[sorter_head_entry.session];
      end
    end
  end

  task automatic report_cover();
    string line;
    line = "cover:";
    for (int i = 0; i < COVER_POINTS; i++) begin
      line = {line, $sformatf(" %s=%0d", cover_names[i], covered[i])};
    end
    $display("%s", line);
  endtask

  task automatic require_cover(cover_t point);
    if (covered[point] == 0) begin
      fail($sformatf("case %s never occurred", cover_names[point]));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Tests
  // ---------------------------------------------------------------------------

  `include "hub_tests.svh"

  // ---------------------------------------------------------------------------
  // Start
  // ---------------------------------------------------------------------------

  string test;
  int    seed;

  initial begin
    for (int i = 0; i < COVER_POINTS; i++) begin
      covered[i] = 0;
    end
    for (int s = 0; s < SESSIONS; s++) begin
      rate[s]            = 8'd0;
      burst[s]           = TOKEN_BITS'(12'hFFF);
      cap_enable[s]      = 1'b0;
      mask[s]            = 1'b0;
      credits[s]         = K;
      tail[s]            = 0;
      released[s]        = 0;
      last_pop[s]        = -1;
      mask_changed[s]    = -1000;
      last_held[s]       = -1000;
      epoch_seen[s]      = 0;
    end
    for (int p = 0; p < PORTS; p++) begin
      commit_valid[p]   = 1'b0;
      commit_session[p] = '0;
      commit_slot[p]    = '0;
      commit_time[p]    = '0;
      commit_age[p]     = '0;
      commit_length[p]  = '0;
      commit_epoch[p]   = '0;
      commit_stale[p]   = 1'b0;
      port_free[p]      = 0;
      port_stalled[p]   = 1'b0;
    end
    trace = $test$plusargs("trace");
    if ($value$plusargs("seed=%d", seed)) begin
      random_state = random_state ^ (64'(seed) * 64'h9E37_79B9_7F4A_7C15);
    end
    if (!$value$plusargs("test=%s", test)) begin
      test = "loop";
    end

    repeat (4) @(posedge clk);
    #1 reset = 1'b0;
    tick(8);

    run_test(test);
    drain();
    report_cover();

    $display("hub %s: %0d messages popped, egress FIFO at most %0d beats, %0d insertion ages checked (%0d above 0)",
             test, pops.size(), fifo_most, insert_ages_checked, insert_ages_raised);
    if (errors != 0) begin
      $fatal(1, "HUB FAIL: %s, %0d errors", test, errors);
    end
    $display("HUB PASS: %s", test);
    $finish;
  end

  initial begin
    #50000000;
    $fatal(1, "HUB FAIL: watchdog");
  end

endmodule
