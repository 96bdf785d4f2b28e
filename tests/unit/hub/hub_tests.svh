// -----------------------------------------------------------------------------
// hub_tests.svh: directed and random runs of the hub testbench
// -----------------------------------------------------------------------------

// ---------------------------------------------------------------------------
// Helpers
// ---------------------------------------------------------------------------

function automatic int session_of(int port, int local_session);
  return port * SESSIONS_PER_PORT + local_session;
endfunction

task automatic wait_idle();
  int waited;
  waited = 0;
  while (busy() && waited < 5000) begin
    tick();
    waited++;
  end
  tick(8);
endtask

task automatic wait_pop(int session, int count_limit = 2000);
  int earlier_pop;
  int waited;
  earlier_pop = last_pop[session];
  waited = 0;
  while (last_pop[session] == earlier_pop && waited < count_limit) begin
    tick();
    waited++;
  end
  if (waited >= count_limit) begin
    fail($sformatf("session %0d was not popped", session));
  end
endtask

// Reset of the hub in mid-traffic: every message that the hub or the ports
// hold is lost, and the models start again as after the first reset.
task automatic core_reset(int cycles = 4);
  reset = 1'b1;
  for (int p = 0; p < PORTS; p++) begin
    commit_valid[p] = 1'b0;
    offered[p]      = 1'b0;
  end
  tick(cycles);
  foreach (messages[i]) begin
    if (messages[i].state != POPPED && messages[i].state != FLUSHED) begin
      messages[i].state = DROPPED;
    end
  end
  for (int p = 0; p < PORTS; p++) begin
    port_queue[p].delete();
    commit_queue[p].delete();
    port_free[p]    = 0;
    port_stalled[p] = 1'b0;
  end
  for (int t = 0; t < SESSIONS; t++) begin
    session_fifo[t].delete();
    release_due[t].delete();
    credits[t]    = K;
    tail[t]       = 0;
    last_pop[t]   = -1;
    epoch_seen[t] = 0;
  end
  read_message = -1;
  read_beat    = 0;
  fifo_beats   = 0;
  beats_due.delete();
  sent_last    = 1'b0;
  beat_sent    = 1'b0;
  reset        = 1'b0;
endtask

// Index of a message in the pop order, or -1
function automatic int pop_rank(int id);
  foreach (pops[i]) begin
    if (pops[i] == id) begin
      return i;
    end
  end
  return -1;
endfunction

// ---------------------------------------------------------------------------
// Single session: the re-insertion loop closes in 4 cycles (R1 also)
// ---------------------------------------------------------------------------

task automatic test_loop();
  int s;
  int worst;
  int seen;
  int previous;

  // A 64-bit port brings a 64-byte message in 8 cycles, so the backlog
  // builds up behind a stalled egress and then drains.
  s = session_of(3, 2);
  egress_ready_percent = 0;
  for (int n = 0; n < 20; n++) begin
    void'(send(s, 16));
  end
  tick(300);
  egress_ready_percent = 100;
  wait_idle();
  worst    = 0;
  seen     = 0;
  previous = -1;
  foreach (pops[i]) begin
    if (messages[pops[i]].session == s) begin
      if (seen >= 4 && seen < 4 + K && pop_cycles[i] - previous > worst) begin
        worst = pop_cycles[i] - previous;
      end
      previous = pop_cycles[i];
      seen++;
    end
  end
  $display("FIGURE single_session_cycles_per_message %0d", worst);
  if (worst != 4) begin
    fail($sformatf("single session of 64-byte messages leaves every %0d cycles", worst));
  end

  // 16-byte messages with every spacing, so that commits meet every loop cycle
  s = session_of(5, SESSIONS_PER_PORT - 1);
  for (int gap = 0; gap < 12; gap++) begin
    for (int n = 0; n < 6; n++) begin
      void'(send(s, 4));
      tick(gap);
    end
  end
  wait_idle();
  for (int n = 0; n < 30; n++) begin
    void'(send(s, 4 + n % 3));
  end
endtask

// ---------------------------------------------------------------------------
// All sessions backlogged with 64-byte messages
// ---------------------------------------------------------------------------

task automatic test_sustained();
  int first;
  int last_index;
  int window;
  for (int n = 0; n < 12; n++) begin
    for (int s = 0; s < SESSIONS; s++) begin
      void'(send(s, 16));
    end
  end
  tick(600);
  first = pops.size();
  tick(1200);
  last_index = pops.size() - 1;
  window = pop_cycles[last_index] - pop_cycles[first];
  $display("FIGURE cycles_per_message %0d.%02d", window / (last_index - first),
           (window * 100 / (last_index - first)) % 100);
  for (int i = first + 1; i <= last_index; i++) begin
    if (pop_cycles[i] - pop_cycles[i-1] != 4) begin
      fail($sformatf("pops %0d cycles apart while every session is backlogged", pop_cycles[i] - pop_cycles[i-1]));
      break;
    end
  end
endtask

// ---------------------------------------------------------------------------
// Uncontended latency at every pop-slot phase (R11)
// ---------------------------------------------------------------------------

task automatic test_latency();
  int worst;
  worst = 0;
  for (int phase = 0; phase < 16; phase++) begin
    int id;
    int latency;
    int last_beat;
    wait_idle();
    tick(phase % 4 + 5);
    id = send(session_of(phase % PORTS, phase % SESSIONS_PER_PORT), phase < 8 ? 16 : 4 + phase % 5);
    wait_idle();
    last_beat = messages[id].start_cycle + (messages[id].words + 1) / 2 - 1;
    latency   = messages[id].pop_cycle + 6 - last_beat;
    if (messages[id].pop_cycle - messages[id].seen_cycle < 4 || messages[id].pop_cycle - messages[id].seen_cycle > 7) begin
      fail($sformatf("pop %0d cycles after the commit reached the hub", messages[id].pop_cycle - messages[id].seen_cycle));
    end
    worst = latency > worst ? latency : worst;
  end
  $display("FIGURE uncontended_latency_cycles %0d", worst);
  if (worst > 16) begin
    fail($sformatf("uncontended latency of %0d cycles", worst));
  end
endtask

// ---------------------------------------------------------------------------
// All sessions go non-empty together (R2)
// ---------------------------------------------------------------------------

task automatic test_burst();
  for (int round = 0; round < 20; round++) begin
    for (int n = 0; n < SESSIONS; n++) begin
      int session;
      session = below(SESSIONS);
      void'(send(session, 4 + below(13)));
      if (chance(60)) begin
        tick();
      end
    end
    wait_idle();
  end
endtask

// ---------------------------------------------------------------------------
// Random traffic with egress stalls, masks, flushes and a reset
// ---------------------------------------------------------------------------

task automatic test_random();
  for (int n = 0; n < 20000; n++) begin
    for (int p = 0; p < PORTS; p++) begin
      if (port_queue[p].size() < 3 && chance(25)) begin
        int local_session;
        local_session = below(SESSIONS_PER_PORT);
        void'(send(session_of(p, local_session), 4 + below(13)));
      end
    end
    if (n % 1000 == 0) begin
      egress_ready_percent = (n / 1000) % 4 == 3 ? 0 : 40 + below(61);
    end
    if (chance(1)) begin
      set_mask(below(SESSIONS), 1'b1);
    end
    for (int s = 0; s < SESSIONS; s++) begin
      if (mask[s] && cycle - mask_changed[s] > 150 && chance(5)) begin
        set_mask(s, 1'b0);
      end
    end
    // A reset in mid-traffic, with the ports sending again in the cycle after
    if (n == 10000) begin
      core_reset();
    end
    if (n % 97 == 0) begin
      int target;
      target = below(SESSIONS);
      if (chance(50) && pops.size() != 0) begin
        target = messages[pops[pops.size() - 1]].session;
      end
      flush(target);
    end else begin
      tick();
    end
  end
  egress_ready_percent = 100;
  for (int s = 0; s < SESSIONS; s++) begin
    if (mask[s]) begin
      set_mask(s, 1'b0);
    end
  end
  require_cover(POP_HEAD);
  require_cover(POP_GRANT);
  require_cover(POP_REINSERT);
  require_cover(INSERT_WITH_POP);
  require_cover(DISCARD_FIRST);
  require_cover(DISCARD_SECOND);
  require_cover(STALE_COMMIT);
  require_cover(FLUSH_IN_SORTER);
  require_cover(FLUSH_IN_FLIGHT);
endtask

// ---------------------------------------------------------------------------
// Flush with the egress stalled and every head in the sorter (R5), and a
// flush in every cycle of the loop
// ---------------------------------------------------------------------------

task automatic test_flush();
  int s;
  egress_ready_percent = 0;
  for (int n = 0; n < 3; n++) begin
    for (int t = 0; t < SESSIONS; t++) begin
      void'(send(t, 16));
    end
  end
  tick(400);
  for (int t = 0; t < SESSIONS; t += 7) begin
    flush(t);
    tick(40);
    void'(send(t, 8));
    void'(send(t, 12));
  end
  tick(200);
  egress_ready_percent = 100;
  wait_idle();

  s = session_of(6, 1);
  for (int offset = 0; offset < 10; offset++) begin
    for (int n = 0; n < 6; n++) begin
      void'(send(s, 4 + 4 * (n % 4)));
    end
    wait_pop(s);
    wait_pop(s);
    tick(offset);
    flush(s);
    void'(send(s, 16));
    void'(send(s, 4));
    wait_idle();
  end
endtask

// ---------------------------------------------------------------------------
// Mask of a session whose head is in the sorter, and in every loop cycle
// ---------------------------------------------------------------------------

task automatic test_mask();
  int a;
  a = session_of(0, 3);

  // Filler takes every egress credit, then the masked session's head waits
  // in the sorter among the others
  egress_ready_percent = 0;
  for (int n = 0; n < 3; n++) begin
    void'(send(session_of(7, 0), 16));
  end
  tick(60);
  for (int n = 0; n < 4; n++) begin
    void'(send(a, 16));
  end
  tick(30);
  for (int t = 0; t < SESSIONS; t++) begin
    if (t != a) begin
      void'(send(t, 16));
    end
  end
  tick(200);
  set_mask(a, 1'b1);
  egress_ready_percent = 100;
  tick(1500);
  for (int t = 0; t < SESSIONS; t++) begin
    if (t != a && session_fifo[t].size() != 0) begin
      fail($sformatf("session %0d waits behind masked session %0d", t, a));
    end
  end
  if (session_fifo[a].size() != 4) begin
    fail($sformatf("masked session %0d has %0d of its 4 messages", a, session_fifo[a].size()));
  end
  if (dut_state(a) != 1) begin
    fail($sformatf("masked session %0d is in head state %0d, not HELD", a, dut_state(a)));
  end
  set_mask(a, 1'b0);
  wait_idle();

  for (int offset = 0; offset < 10; offset++) begin
    for (int n = 0; n < 5; n++) begin
      void'(send(a, 8));
    end
    wait_pop(a);
    tick(offset);
    set_mask(a, 1'b1);
    tick(300);
    set_mask(a, 1'b0);
    wait_idle();
  end
endtask

// ---------------------------------------------------------------------------
// Ages across a long egress stall and a long mask (case 1 of the second review)
// ---------------------------------------------------------------------------

task automatic test_ages();
  int a;
  int b;
  int c;
  int id_a1;
  int id_b1;
  int id_b2;
  int id_a2;
  int id_c1;
  int id_d1;
  int checked_before;
  a = session_of(1, 0);
  b = session_of(4, SESSIONS_PER_PORT - 3);
  c = session_of(2, SESSIONS_PER_PORT - 2);

  // Filler fills the egress FIFO, then the four messages arrive 10 ticks apart
  egress_ready_percent = 0;
  for (int n = 0; n < 4; n++) begin
    void'(send(session_of(7, SESSIONS_PER_PORT - 1), 16));
  end
  tick(60);
  id_a1 = send(a, 16);
  tick(10);
  id_b1 = send(b, 16);
  tick(10);
  id_b2 = send(b, 16);
  tick(10);
  id_a2 = send(a, 16);
  tick(40);

  // Two age windows and 1000 ticks pass while the egress is stalled
  time_step = WINDOW >> 7;
  tick(256);
  time_step = 64'd1;
  tick(1000);
  egress_ready_percent = 100;
  wait_idle();
  if (!(pop_rank(id_a1) < pop_rank(id_b1) && pop_rank(id_b1) < pop_rank(id_b2) && pop_rank(id_b2) < pop_rank(id_a2))) begin
    fail($sformatf("after the stall the order is A1 %0d, B1 %0d, B2 %0d, A2 %0d",
                   pop_rank(id_a1), pop_rank(id_b1), pop_rank(id_b2), pop_rank(id_a2)));
  end

  // A head masked for more than nine age windows is removed at cell 0, waits
  // HELD with its age saturated, and still sorts ahead of a new message
  egress_ready_percent = 0;
  for (int n = 0; n < 3; n++) begin
    void'(send(session_of(7, SESSIONS_PER_PORT - 1), 16));
  end
  tick(60);
  id_c1 = send(c, 16);
  tick(40);
  set_mask(c, 1'b1);
  egress_ready_percent = 100;
  tick(200);
  if (dut_state(c) != 1) begin
    fail($sformatf("masked session %0d is in head state %0d, not HELD", c, dut_state(c)));
  end
  time_step = WINDOW >> 5;
  tick(300);
  time_step = 64'd1;
  egress_ready_percent = 0;
  for (int n = 0; n < 3; n++) begin
    void'(send(session_of(7, SESSIONS_PER_PORT - 1), 16));
  end
  tick(60);
  id_d1 = send(session_of(5, SESSIONS_PER_PORT - 3), 16);
  tick(40);
  set_mask(c, 1'b0);
  tick(100);
  egress_ready_percent = 100;
  wait_idle();
  if (pop_rank(id_c1) > pop_rank(id_d1)) begin
    fail("a head masked past saturation leaves after a newer message");
  end
  require_cover(AGE_SATURATED_INSERT);

  // One strobe a round, at every offset from a burst of commits of all
  // ports, which wait at the arbiter, and from a single session's loop with
  // commits inside it. The insertion check sees every key's age.
  checked_before = insert_ages_raised;
  for (int offset = 0; offset < 40; offset++) begin
    wait_idle();
    tick(offset % 4);
    for (int t = 0; t < SESSIONS; t++) begin
      void'(send(t, 4 + (t + offset) % 5));
    end
    for (int n = 0; n < 4; n++) begin
      void'(send(c, 4 + n));
    end
    tick(offset);
    time_step = WINDOW;
    tick();
    time_step = 64'd1;
  end
  wait_idle();
  if (insert_ages_raised - checked_before < 200) begin
    fail($sformatf("strobe rounds checked only %0d raised ages", insert_ages_raised - checked_before));
  end
endtask

// ---------------------------------------------------------------------------
// Rate caps: a refilled head costs no pop slot (case 5 of the second review)
// ---------------------------------------------------------------------------

task automatic test_caps();
  int b;
  int worst;
  int b_count;
  int backlog_end;
  int fast;
  int slow;
  int first_pop;
  int held;

  // Four ports keep a backlog of 64-byte messages, more than the egress
  // takes, while the capped session is refilled by the walker beside them.
  b = session_of(5, 0);
  cap_enable[b] = 1'b1;
  rate[b]       = 8'd3;
  burst[b]      = TOKEN_BITS'(8);
  for (int n = 0; n < 40; n++) begin
    for (int p = 0; p < 4; p++) begin
      void'(send(session_of(p, 4), 16));
    end
    if (n % 2 == 0) begin
      void'(send(b, 16));
    end
  end
  wait_idle();
  worst       = 0;
  b_count     = 0;
  backlog_end = 0;
  foreach (pops[i]) begin
    if (messages[pops[i]].session != b) begin
      backlog_end = i;
    end
  end
  foreach (pops[i]) begin
    if (i > 8 && i < backlog_end - 8 && pop_cycles[i] - pop_cycles[i-1] > worst) begin
      worst = pop_cycles[i] - pop_cycles[i-1];
    end
    b_count += messages[pops[i]].session == b ? 1 : 0;
  end
  $display("caps: worst pop interval %0d with a capped session refilled beside a backlog, %0d capped messages", worst, b_count);
  if (worst != 4) begin
    fail($sformatf("a refilled head cost the egress: pops %0d cycles apart", worst));
  end
  if (b_count != 20) begin
    fail($sformatf("capped session sent %0d of 20 messages", b_count));
  end
  cap_enable[b] = 1'b0;

  // Two capped sessions alone, with 64-byte messages (4 beats each): 8 beats
  // a walker visit give one message every 24 cycles, 4 beats one every 48.
  // Twenty messages after the burst is spent must take that long, within
  // one walker period.
  wait_idle();
  fast = session_of(2, 1);
  slow = session_of(6, 4);
  cap_enable[fast] = 1'b1;
  rate[fast]       = 8'd8;
  burst[fast]      = TOKEN_BITS'(16);
  cap_enable[slow] = 1'b1;
  rate[slow]       = 8'd4;
  burst[slow]      = TOKEN_BITS'(8);
  tick(2 * SESSIONS);
  first_pop = pops.size();
  for (int n = 0; n < 30; n++) begin
    void'(send(fast, 16));
    void'(send(slow, 16));
  end
  wait_idle();
  for (int i = 0; i < 2; i++) begin
    int t;
    int seen;
    int start;
    int span;
    t     = i == 0 ? fast : slow;
    seen  = 0;
    start = 0;
    span  = 0;
    for (int j = first_pop; j < pops.size(); j++) begin
      if (messages[pops[j]].session == t) begin
        if (seen == 6) begin
          start = pop_cycles[j];
        end
        if (seen == 26) begin
          span = pop_cycles[j] - start;
        end
        seen++;
      end
    end
    $display("caps: session %0d at rate %0d sent 20 messages in %0d cycles", t, rate[t], span);
    if (span < 20 * 4 * SESSIONS / int'(rate[t]) - SESSIONS || span > 20 * 4 * SESSIONS / int'(rate[t]) + SESSIONS) begin
      fail($sformatf("session %0d at rate %0d sent 20 messages in %0d cycles", t, rate[t], span));
    end
  end

  // The reset empties the tokens: with no rate after it, the head waits
  wait_idle();
  rate[fast]  = 8'd16;
  burst[fast] = TOKEN_BITS'(200);
  tick(16 * SESSIONS);
  core_reset();
  rate[fast] = 8'd0;
  held = send(fast, 16);
  tick(400);
  if (messages[held].state == POPPED) begin
    fail("a capped session kept its tokens across the reset");
  end
  rate[fast] = 8'd8;
  wait_idle();
  cap_enable[fast] = 1'b0;
  cap_enable[slow] = 1'b0;
endtask

// ---------------------------------------------------------------------------
// Hold decisions while the walker's refill of the session is in flight
// ---------------------------------------------------------------------------

// The walker reads a session's tokens in one cycle, sums in the next and
// writes in the one after. Its visits recur every SESSIONS cycles, a
// multiple of the 4-cycle pop slot, so the cycle of a session's read keeps
// its place against the slots.
int refill_pops   [$];
int refill_tokens [$];
int refill_held_at;

function automatic int session_read_at_phase(int port, int phase);
  int read_now;
  int phase_now;
  read_now  = int'(u_table.walk_read);
  phase_now = int'(slot_phase);
  for (int l = 0; l < SESSIONS_PER_PORT; l++) begin
    int s;
    s = session_of(port, l);
    if ((phase_now + s - read_now + SESSIONS) % 4 == phase) begin
      return s;
    end
  end
  return -1;
endfunction

// One cycle, keeping the pops of the session with the tokens it held in
// each, and the first cycle in which its head is HELD
task automatic refill_tick(int s);
  tick();
  if (u_table.loop_step && int'(pop_session) == s) begin
    refill_pops.push_back(cycle);
    refill_tokens.push_back(int'(u_table.sessions[s].tokens));
  end
  if (dut_state(s) == 1 && refill_held_at < 0) begin
    refill_held_at = cycle;
  end
endtask

task automatic refill_wait_read(int s);
  int waited;
  waited = 0;
  refill_tick(s);
  while (int'(u_table.walk_read) != s && waited < SESSIONS) begin
    refill_tick(s);
    waited++;
  end
endtask

function automatic int refill_pop_index(int at);
  foreach (refill_pops[i]) begin
    if (refill_pops[i] == at) begin
      return i;
    end
  end
  return -1;
endfunction

// A capped session with a backlog of 16-byte messages is popped every 4
// cycles. At one visit the burst is cut to one token more than the pops of a
// walker period take, so that the pop beside the next visit finds 1 token,
// its own cost, and its next head is short without that visit. The visit
// then adds 1 token. Its read falls in the pop's cycle (phase 0), in the
// charge cycle after it (phase 1) or in the cycle before the pop (phase 3),
// and the next head must be re-inserted and popped 4 cycles later. With the
// burst also cut to 1 the visit covers nothing, and the head must be held.
task automatic test_refill_loop();
  localparam int PERIOD_POPS = SESSIONS / 4;
  int phases [3] = '{0, 1, 3};
  for (int variant = 0; variant < 2; variant++) begin
    bit covered;
    covered = variant == 0;
    foreach (phases[n]) begin
      int s;
      int first_read;
      int second_read;
      int pop_at;
      int index;
      wait_idle();
      s = session_read_at_phase(2 + n, phases[n]);
      cap_enable[s] = 1'b1;
      burst[s]      = TOKEN_BITS'(12'hFFF);
      rate[s]       = 8'd64;
      tick(SESSIONS + 4);
      rate[s] = 8'd0;
      for (int m = 0; m < 4 * PERIOD_POPS; m++) begin
        void'(send(s, 4));
      end
      refill_pops.delete();
      refill_tokens.delete();
      for (int c = 0; c < 40 && refill_pops.size() < 3; c++) begin
        refill_tick(s);
      end

      // The visit cuts the tokens to the burst, less the pop beside it
      refill_wait_read(s);
      first_read = cycle;
      burst[s]   = TOKEN_BITS'(PERIOD_POPS + 1);
      refill_tick(s);
      burst[s] = TOKEN_BITS'(12'hFFF);

      // The visit a walker period later refills 1 token, or none
      refill_wait_read(s);
      second_read    = cycle;
      refill_held_at = -1;
      rate[s]        = 8'd1;
      if (!covered) begin
        burst[s] = TOKEN_BITS'(1);
      end
      refill_tick(s);
      rate[s]  = 8'd0;
      burst[s] = TOKEN_BITS'(12'hFFF);
      for (int c = 0; c < 12; c++) begin
        refill_tick(s);
      end

      pop_at = phases[n] == 3 ? second_read + 1 : second_read - phases[n];
      index  = refill_pop_index(pop_at);
      if (index < 0 || refill_tokens[index] != 1 || second_read - first_read != SESSIONS) begin
        fail($sformatf("refill loop: session %0d has no pop with 1 token in cycle %0d, beside its walker reads in %0d and %0d",
                       s, pop_at, first_read, second_read));
      end else if (covered && (refill_pop_index(pop_at + 4) < 0 || (refill_held_at >= 0 && refill_held_at <= pop_at + 4))) begin
        fail($sformatf("refill loop, walker read %0d cycles after the pop: session %0d popped in cycle %0d, next head %s",
                       second_read - pop_at, s, pop_at,
                       refill_held_at >= 0 && refill_held_at <= pop_at + 4 ? $sformatf("held in cycle %0d", refill_held_at)
                                                                          : "not popped 4 cycles later"));
      end else if (!covered && (refill_pop_index(pop_at + 4) >= 0 || refill_held_at != pop_at + 3)) begin
        fail($sformatf("refill loop, walker read %0d cycles after the pop: session %0d not held with the refill capped at 1 token",
                       second_read - pop_at, s));
      end
      cap_enable[s] = 1'b0;
    end
  end
endtask

// A 16-byte message of a capped session without tokens and without a head
// reaches the session table while the walker's visit that adds 1 token is
// summed (read 1 cycle before) or written (read 2 cycles before). The commit
// must be requested at once and never held. A visit read 3 cycles before has
// been written already. With the burst cut to 0 the visit covers nothing,
// and the commit must be held.
task automatic test_refill_commit();
  for (int variant = 0; variant < 2; variant++) begin
    bit covered;
    covered = variant == 0;
    for (int lead = 1; lead <= 3 - variant; lead++) begin
      int s;
      int id;
      int read_at;
      bit read_seen;
      s = session_of(4 + lead, 2 * variant + 1);
      wait_idle();
      cap_enable[s] = 1'b1;
      burst[s]      = TOKEN_BITS'(12'hFFF);
      refill_wait_read(s);

      // A 16-byte message reaches the table 5 cycles after it is sent
      tick(SESSIONS + lead - 5);
      id = send(s, 4);
      refill_held_at = -1;
      for (int c = 0; c < 5 - lead; c++) begin
        refill_tick(s);
      end
      read_at   = cycle;
      read_seen = int'(u_table.walk_read) == s;
      rate[s]   = 8'd1;
      if (!covered) begin
        burst[s] = '0;
      end
      refill_tick(s);
      rate[s]  = 8'd0;
      burst[s] = TOKEN_BITS'(12'hFFF);
      for (int c = 0; c < 20; c++) begin
        refill_tick(s);
      end

      if (!read_seen || messages[id].seen_cycle != read_at + lead) begin
        fail($sformatf("refill commit: session %0d committed in cycle %0d, not %0d cycles after its walker read",
                       s, messages[id].seen_cycle, lead));
      end else if (covered && refill_held_at >= 0) begin
        fail($sformatf("refill commit: session %0d, committed %0d cycles after its walker read, held in cycle %0d",
                       s, lead, refill_held_at));
      end else if (covered && (messages[id].pop_cycle - messages[id].seen_cycle < 4
                               || messages[id].pop_cycle - messages[id].seen_cycle > 7)) begin
        fail($sformatf("refill commit: session %0d, committed %0d cycles after its walker read in cycle %0d, popped in cycle %0d",
                       s, lead, messages[id].seen_cycle, messages[id].pop_cycle));
      end else if (!covered && refill_held_at != messages[id].seen_cycle + 1) begin
        fail($sformatf("refill commit: session %0d not held with the refill capped at 0 tokens", s));
      end
      cap_enable[s] = 1'b0;
    end
  end
endtask

// ---------------------------------------------------------------------------
// Equal arrival times on ports 0 and 7 (case 4 of the second review)
// ---------------------------------------------------------------------------

task automatic test_ties();
  int port0_first;
  int trials;
  port0_first = 0;
  trials      = 400;
  for (int n = 0; n < trials; n++) begin
    int x;
    int y;
    x = send(session_of(0, 1), 8);
    y = send(session_of(7, 1), 8);
    wait_idle();
    if (messages[x].arrival != messages[y].arrival) begin
      fail("tie run without equal times");
    end
    port0_first += pop_rank(x) < pop_rank(y) ? 1 : 0;
    tick(below(4));
  end
  $display("ties: port 0 first in %0d of %0d", port0_first, trials);
  if (port0_first < trials * 40 / 100 || port0_first > trials * 60 / 100) begin
    fail("equal times favour one port");
  end
endtask

// ---------------------------------------------------------------------------
// A commit of a popped session in every cycle of its loop (R1)
// ---------------------------------------------------------------------------

task automatic test_loop_commits();
  int s;
  s = session_of(4, 3);
  for (int offset = 2; offset < 20; offset++) begin
    int first;
    int second;
    wait_idle();
    tick(offset % 4);
    first = send(s, 4);
    tick(offset);
    second = send(s, 4 + offset % 3);
    wait_idle();
    if (messages[first].state != POPPED || messages[second].state != POPPED) begin
      fail($sformatf("offset %0d: a message of the loop was lost", offset));
    end
  end
  require_cover(COMMIT_LOOP_HEAD);
  require_cover(COMMIT_LOOP_WAITS);
  require_cover(RESOLVE_REGISTER);
endtask

// ---------------------------------------------------------------------------
// Requests of many sessions meet at the arbiter while sessions are masked
// ---------------------------------------------------------------------------

task automatic test_contention();
  for (int round = 0; round < 30; round++) begin
    for (int t = 0; t < SESSIONS; t++) begin
      void'(send(t, 4 + below(3)));
    end
    for (int n = 0; n < 40; n++) begin
      for (int p = 0; p < PORTS; p++) begin
        if (u_arbiter.valid[p] && chance(10)) begin
          set_mask(int'(u_arbiter.request[p].session), 1'b1);
        end
      end
      tick();
    end
    tick(100);
    for (int t = 0; t < SESSIONS; t++) begin
      if (mask[t]) begin
        set_mask(t, 1'b0);
      end
    end
    wait_idle();
  end
  require_cover(DROP_GRANT);
endtask

// ---------------------------------------------------------------------------
// Flush of a session whose held head waits at the arbiter for the walker
// ---------------------------------------------------------------------------

task automatic test_held_walker();
  for (int n = 0; n < 24; n++) begin
    int s;
    int waited;
    s = session_of(n % PORTS, (n * 3) % SESSIONS_PER_PORT);
    egress_ready_percent = 0;
    for (int m = 0; m < 3; m++) begin
      void'(send(session_of((n + 1) % PORTS, SESSIONS_PER_PORT - 1), 16));
    end
    tick(60);
    void'(send(s, 16));
    void'(send(s, 8));
    tick(30);
    set_mask(s, 1'b1);
    egress_ready_percent = 100;
    tick(100);
    egress_ready_percent = 0;
    for (int m = 0; m < 3; m++) begin
      void'(send(session_of((n + 2) % PORTS, SESSIONS_PER_PORT - 2), 16));
    end
    tick(60);
    if (n % 4 == 3) begin
      flush(s);
      void'(send(s, 8));
      tick(20);
    end
    set_mask(s, 1'b0);
    waited = 0;
    while (!(walker_load && walker_entry.session == SESSION_BITS'(s)) && waited < 200) begin
      tick();
      waited++;
    end
    tick(n % 3);
    flush(s);
    void'(send(s, 12));
    tick(20);
    egress_ready_percent = 100;
    wait_idle();
  end
  require_cover(WALKER_REQUEST);
  require_cover(FLUSH_PENDING);
  require_cover(FLUSH_HELD);
endtask

// ---------------------------------------------------------------------------
// Commits of eight ports reach the hub in one cycle in reverse arrival order
// ---------------------------------------------------------------------------

// Port p starts 16 - 2p words one cycle after port p - 1, so ports 0 to 6
// have their last words in the same cycle and the earliest message commits
// beside the latest.
task automatic test_order();
  for (int round = 0; round < 24; round++) begin
    wait_idle();
    tick(round % 4);
    for (int p = 0; p < PORTS - 1; p++) begin
      void'(send(session_of(p, round % SESSIONS_PER_PORT), 16 - 2 * p));
      tick();
    end
    if (round % 3 == 0) begin
      for (int p = 0; p < PORTS; p++) begin
        void'(send(session_of((p + 3) % PORTS, (round + 1) % SESSIONS_PER_PORT), 4 + p));
      end
    end
  end
endtask

// ---------------------------------------------------------------------------
// Counterexamples of the session model
// ---------------------------------------------------------------------------

// S1: four flushes while the session's entry waits in a stalled sorter make
// a 2-bit epoch look current again; the flushed entry must still be removed.
task automatic test_model_s1();
  int a;
  int flushed;
  int later;
  a = session_of(2, 3);
  egress_ready_percent = 0;
  for (int n = 0; n < 3; n++) begin
    void'(send(session_of(6, SESSIONS_PER_PORT - 2), 16));
  end
  tick(60);
  flushed = send(a, 8);
  tick(40);
  for (int n = 0; n < 4; n++) begin
    flush(a);
    tick(12);
  end
  later = send(a, 4);
  tick(40);
  egress_ready_percent = 100;
  wait_idle();
  if (messages[flushed].state != FLUSHED || messages[later].state != POPPED) begin
    fail($sformatf("after four flushes: flushed message in state %0d, later message in state %0d",
                   messages[flushed].state, messages[later].state));
  end
  require_cover(DISCARD_FIRST);
endtask

// S2: a message held at its port across four flushes commits with an epoch
// that matches again; its stale mark must have it discarded, not delivered,
// and the session's next message must leave.
task automatic test_model_s2();
  int a;
  int stuck;
  int later;
  a = session_of(3, 1);
  port_stalled[3] = 1'b1;
  stuck = send(a, 12);
  tick(30);
  for (int n = 0; n < 4; n++) begin
    flush(a);
    tick(12);
  end
  port_stalled[3] = 1'b0;
  tick(20);
  later = send(a, 8);
  wait_idle();
  if (messages[stuck].state == POPPED) begin
    fail("a message in progress across four flushes was delivered");
  end
  if (messages[later].state != POPPED) begin
    fail($sformatf("message after the flushes in state %0d", messages[later].state));
  end
  require_cover(STALE_COMMIT);
endtask

// S3: a pop takes the grant of one session while another session's
// re-insertion waits; the re-insertion must leave its register before the
// next loop needs it.
task automatic test_model_s3();
  int a;
  int b;
  a = session_of(1, 2);
  b = session_of(5, SESSIONS_PER_PORT - 2);
  for (int offset = 0; offset < 24; offset++) begin
    wait_idle();
    tick(offset % 4);
    void'(send(a, 4));
    tick(2);
    void'(send(a, 4));
    tick(offset / 4);
    void'(send(b, 16));
    void'(send(a, 4));
    void'(send(b, 4));
  end
  require_cover(GRANT_OVER_REINSERT);
endtask

// P1 of the pipeline model: a masked entry at cell 0 in a pop slot, an
// earlier eligible entry behind it, and a later commit granted in that slot.
// The grant must not leave ahead of the entry behind the masked one. The
// later commit, the mask and the return of egress credits are swept against
// the slot phase so that they meet in one pop slot.
task automatic wait_phase(int phase);
  while (int'(slot_phase) != phase) begin
    tick();
  end
endtask

task automatic test_masked_head_slot();
  int a;
  int b;
  int c;
  a = session_of(0, 1);
  b = session_of(3, 3);
  c = session_of(6, 4);
  for (int resume = 0; resume < 3; resume++) begin
    for (int commit = 0; commit < 3; commit++) begin
      for (int masking = 0; masking < 3; masking++) begin
        egress_ready_percent = 0;
        for (int n = 0; n < 3; n++) begin
          void'(send(session_of(1, 1), 16));
        end
        tick(60);
        void'(send(b, 4));
        tick(2);
        void'(send(c, 4));
        tick(30);
        wait_phase(3);
        fork
          begin
            tick(2 + resume);
            egress_ready_percent = 100;
          end
          begin
            tick(commit);
            void'(send(a, 4));
          end
          begin
            tick(5 + masking);
            set_mask(b, 1'b1);
          end
        join
        tick(40);
        set_mask(b, 1'b0);
        wait_idle();
      end
    end
  end
  require_cover(BLOCKED_SLOT_GRANT);
endtask

// Same-cycle discard and commit of one session (pipeline model): a flushed
// entry reaches cell 0 and is removed in the cycle a new commit of its
// session is counted, and the session must keep that commit. An earlier
// entry of another session holds the flushed one in cell 1 until the
// egress resumes, and the new commit is swept across that time.
task automatic test_discard_commit();
  int a;
  int b;
  a = session_of(4, 2);
  b = session_of(2, 5 % SESSIONS_PER_PORT);
  for (int offset = 0; offset < 24; offset++) begin
    egress_ready_percent = 0;
    for (int n = 0; n < 3; n++) begin
      void'(send(session_of(1, 1), 16));
    end
    tick(60);
    void'(send(b, 4));
    tick(4);
    void'(send(a, 4));
    tick(30);
    flush(a);
    tick(10);
    egress_ready_percent = 100;
    tick(offset);
    void'(send(a, 4));
    wait_idle();
  end
  require_cover(DISCARD_WITH_COMMIT);
endtask

// ---------------------------------------------------------------------------
// Selection
// ---------------------------------------------------------------------------

task automatic run_test(string name);
  case (name)
    "loop":      test_loop();
    "sustained": test_sustained();
    "latency":   test_latency();
    "burst":     test_burst();
    "random":    test_random();
    "flush":     test_flush();
    "mask":      test_mask();
    "ages":      test_ages();
    "caps":      test_caps();
    "refill_loop":   test_refill_loop();
    "refill_commit": test_refill_commit();
    "ties":      test_ties();
    "order":        test_order();
    "loop_commits": test_loop_commits();
    "contention":   test_contention();
    "held_walker":  test_held_walker();
    "model_s1":     test_model_s1();
    "model_s2":     test_model_s2();
    "model_s3":     test_model_s3();
    "model_p1":     test_masked_head_slot();
    "model_discard_commit": test_discard_commit();
    default:     fail($sformatf("no test %s", name));
  endcase
endtask
