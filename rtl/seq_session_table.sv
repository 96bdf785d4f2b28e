// -----------------------------------------------------------------------------
// seq_session_table.sv: per-session head state, count, tokens and epoch
// -----------------------------------------------------------------------------

module seq_session_table
  import seq_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    scan_en,
  input  logic                    age_strobe,
  input  logic [1:0]              slot_phase,

  input  logic                    commit_valid   [PORTS],
  output logic                    commit_ready   [PORTS],
  input  logic [LOCAL_BITS-1:0]   commit_session [PORTS],
  input  logic [SLOT_BITS-1:0]    commit_slot    [PORTS],
  input  logic [TIME_BITS-1:0]    commit_time    [PORTS],
  input  logic [AGE_BITS-1:0]     commit_age     [PORTS],
  input  logic [LENGTH_BITS-1:0]  commit_length  [PORTS],
  input  logic [EPOCH_BITS-1:0]   commit_epoch   [PORTS],
  input  logic                    commit_stale   [PORTS],

  output logic                    release_valid,
  output logic [PORT_BITS-1:0]    release_port,
  output logic [LOCAL_BITS-1:0]   release_session,
  output logic [COUNT_BITS-1:0]   release_count,
  output logic [EPOCH_BITS-1:0]   session_epoch  [SESSIONS],

  output logic                    meta_access_valid [PORTS],
  output logic                    meta_access_write [PORTS],
  output logic [SLOT_BITS-1:0]    meta_access_slot  [PORTS],
  output logic [TIME_BITS-1:0]    meta_write_time   [PORTS],
  output logic [LENGTH_BITS-1:0]  meta_write_length [PORTS],
  output logic [AGE_BITS-1:0]     meta_write_age    [PORTS],
  input  logic                    meta_read_valid   [PORTS],
  input  logic [TIME_BITS-1:0]    meta_read_time    [PORTS],
  input  logic [LENGTH_BITS-1:0]  meta_read_length  [PORTS],
  input  logic [AGE_BITS-1:0]     meta_read_age     [PORTS],

  input  logic [7:0]              rate           [SESSIONS],
  input  logic [TOKEN_BITS-1:0]   burst          [SESSIONS],
  input  logic                    cap_enable     [SESSIONS],
  input  logic                    mask           [SESSIONS],
  input  logic                    flush_valid,
  input  logic [SESSION_BITS-1:0] flush_session,

  output logic                    commit_load    [PORTS],
  output entry_t                  commit_entry   [PORTS],
  output logic                    commit_cancel  [PORTS],
  input  logic                    commit_held    [PORTS],
  output logic                    walker_load,
  output entry_t                  walker_entry,
  output logic                    walker_cancel,
  input  logic                    walker_held,
  output logic                    reinsert_load,
  output entry_t                  reinsert_entry,
  input  logic                    grant_valid,
  input  entry_t                  grant_entry,
  input  logic                    grant_walker,
  input  logic [PORT_BITS-1:0]    grant_port,
  input  logic                    reinsert_valid,
  input  entry_t                  reinsert_request,

  input  logic                    head_valid,
  input  entry_t                  head_entry,

  output logic                    head_bad,
  output logic [SLOT_BITS-1:0]    head_slot,
  output logic [LENGTH_BITS-1:0]  head_length,
  output logic                    grant_bad,
  output logic                    grant_blocked,
  output logic [SLOT_BITS-1:0]    grant_slot,
  output logic [LENGTH_BITS-1:0]  grant_length,
  output logic                    reinsert_bad,
  output logic                    reinsert_blocked,
  output logic [SLOT_BITS-1:0]    reinsert_slot,
  output logic [LENGTH_BITS-1:0]  reinsert_length,

  input  logic                    grant_accept,
  input  logic                    grant_drop,
  input  logic                    reinsert_accept,
  input  logic                    reinsert_drop,
  input  logic                    discard,
  input  logic                    pop_valid,
  input  logic [SESSION_BITS-1:0] pop_session,
  input  logic [PORT_BITS-1:0]    pop_port,
  input  logic [SLOT_BITS-1:0]    pop_slot,
  input  logic [LENGTH_BITS-1:0]  pop_length
);

  localparam int K          = SLOTS_PER_SESSION;
  localparam int INDEX_BITS = $clog2(K);

  typedef enum logic [2:0] {
    NONE      = 3'd0,
    HELD      = 3'd1,
    PENDING   = 3'd2,
    IN_SORTER = 3'd3,
    IN_FLIGHT = 3'd4
  } head_state_t;

  typedef struct packed {
    logic [AGE_BITS-1:0]    age;
    logic [TIME_BITS-1:0]   time_stamp;
    logic [LENGTH_BITS-1:0] length;
  } head_key_t;

  function automatic logic [PORT_BITS-1:0] port_of(logic [SESSION_BITS-1:0] session);
    return PORT_BITS'(session / SESSIONS_PER_PORT);
  endfunction

  function automatic logic [LOCAL_BITS-1:0] local_of(logic [SESSION_BITS-1:0] session);
    return LOCAL_BITS'(session % SESSIONS_PER_PORT);
  endfunction

  function automatic logic [SLOT_BITS-1:0] slot_of(logic [SESSION_BITS-1:0] session, logic [INDEX_BITS-1:0] index);
    return SLOT_BITS'(int'(local_of(session)) * K + int'(index));
  endfunction

  function automatic logic [INDEX_BITS-1:0] index_of(logic [SESSION_BITS-1:0] session, logic [SLOT_BITS-1:0] slot);
    return INDEX_BITS'(int'(slot) - int'(local_of(session)) * K);
  endfunction

  function automatic logic [INDEX_BITS-1:0] index_after(logic [INDEX_BITS-1:0] index);
    return (int'(index) == K - 1) ? '0 : index + 1'b1;
  endfunction

  function automatic logic [2:0] cost_of(logic [LENGTH_BITS-1:0] length);
    return 3'(length[3:2]) + 3'd1;
  endfunction

  function automatic logic covers(logic [TOKEN_BITS-1:0] tokens, logic [2:0] cost);
    return tokens >= TOKEN_BITS'(cost);
  endfunction

  // Whether a walker visit in flight covers a cost, from its capped sum or
  // from its sum and burst, after the charges that it takes off
  function automatic logic capped_covers(logic [TOKEN_BITS-1:0] capped, logic [2:0] charge, logic [2:0] cost);
    return {1'b0, capped} >= (TOKEN_BITS+1)'(charge) + (TOKEN_BITS+1)'(cost);
  endfunction

  function automatic logic sum_covers(logic [TOKEN_BITS:0] sum, logic [TOKEN_BITS-1:0] limit, logic [2:0] charge,
                                      logic [2:0] cost);
    logic [TOKEN_BITS:0] need;
    need = (TOKEN_BITS+1)'(charge) + (TOKEN_BITS+1)'(cost);
    return sum >= need && {1'b0, limit} >= need;
  endfunction

  // ---------------------------------------------------------------------------
  // Per-session registers
  // ---------------------------------------------------------------------------

  typedef struct packed {
    head_state_t             head_state;
    logic [COUNT_BITS-1:0]   count;
    logic [INDEX_BITS-1:0]   head_index;
    head_key_t               head_key;
    logic [EPOCH_BITS-1:0]   epoch;
    logic [TOKEN_BITS-1:0]   tokens;
    logic                    entry_stale;
  } session_t;

  // Each session's registers stand in g_session, behind its own clock gates.
  // This array only gathers them for the logic that picks a session.
  session_t sessions [SESSIONS];

  // ---------------------------------------------------------------------------
  // Phases
  // ---------------------------------------------------------------------------

  // Phase 0 carries the pop's first loop step, phase 1 the loop's meta read
  // and any flush, phase 2 the loop's resolution.
  logic loop_step;
  logic flush_phase;
  logic stale_phase;

  assign loop_step   = slot_phase == 2'd0 && pop_valid;
  assign flush_phase = slot_phase == 2'd1;
  assign stale_phase = slot_phase == 2'd2 || slot_phase == 2'd3;

  // ---------------------------------------------------------------------------
  // Flush register
  // ---------------------------------------------------------------------------

  logic                    flush_pending;
  logic [SESSION_BITS-1:0] flush_target;
  logic                    flushing;
  logic [PORT_BITS-1:0]    flush_port;
  logic [LOCAL_BITS-1:0]   flush_local;

  assign flushing    = flush_pending && flush_phase;
  assign flush_port  = port_of(flush_target);
  assign flush_local = local_of(flush_target);

  always_ff @(posedge clk) begin
    if (reset) begin
      flush_pending <= 1'b0;
    end else begin
      flush_pending <= flush_valid || (flush_pending && !flush_phase);
    end
  end

  always_ff @(posedge clk) begin
    if (flush_valid) begin
      flush_target <= flush_session;
    end
  end

  flush_not_lost : assert property (@(posedge clk) disable iff (reset !== 1'b0) flush_valid |-> !(flush_pending && !flush_phase))
    else $error("session table: flush while another flush waits");

  // ---------------------------------------------------------------------------
  // Loop registers
  // ---------------------------------------------------------------------------

  logic                    loop_read_phase;
  logic                    loop_resolve;
  logic [SESSION_BITS-1:0] loop_session;
  logic                    loop_read;
  logic                    loop_flushed;

  always_ff @(posedge clk) begin
    if (reset) begin
      loop_read_phase <= 1'b0;
      loop_resolve    <= 1'b0;
    end else begin
      loop_read_phase <= loop_step;
      loop_resolve    <= loop_read_phase;
    end
  end

  logic [2:0]              loop_cost;
  logic                    loop_clk;

  seq_clock_gate u_loop_gate (
    .clk         (clk),
    .enable      (loop_step),
    .test_enable (scan_en),
    .gated_clk   (loop_clk)
  );

  always_ff @(posedge loop_clk) begin
    loop_session <= pop_session;
    loop_read    <= sessions[pop_session].count > COUNT_BITS'(1);
    loop_cost    <= cost_of(pop_length);
  end

  always_ff @(posedge clk) begin
    if (loop_step) begin
      loop_flushed <= 1'b0;
    end else if (flushing && flush_target == loop_session) begin
      loop_flushed <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Commits
  // ---------------------------------------------------------------------------

  // A commit that is neither held at the arbiter nor being handed over
  logic commit_fresh [PORTS];

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      commit_fresh[p] = commit_valid[p] && !commit_held[p] && !commit_ready[p];
    end
  end

  // Token walker stages
  logic [SESSION_BITS-1:0] walk_read;
  logic [SESSION_BITS-1:0] walk_sum_session;
  logic [SESSION_BITS-1:0] walk_write;
  logic [SESSION_BITS-1:0] walk_check;
  logic                    walk_started;
  logic                    walk_sum_valid;
  logic                    walk_write_valid;
  logic                    walk_check_valid;
  logic [TOKEN_BITS-1:0]   walk_tokens;
  logic [7:0]              walk_rate;
  logic [TOKEN_BITS-1:0]   walk_burst;
  logic [TOKEN_BITS-1:0]   walk_capped;
  logic [2:0]              walk_charge_sum;
  logic [2:0]              walk_charge_write;
  logic [TOKEN_BITS:0]     walk_sum;
  logic [TOKEN_BITS-1:0]   walk_value;
  logic [2:0]              walk_charge_total;
  logic [TOKEN_BITS-1:0]   walk_checked;

  // Each session judges its own port's commit with its own state, so that
  // no multiplexer by the commit's session id lies on the path.
  logic                    commit_write_covers [PORTS];
  logic                    commit_sum_covers   [PORTS];

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      commit_write_covers[p] = capped_covers(walk_capped, walk_charge_write, cost_of(commit_length[p]));
      commit_sum_covers[p]   = sum_covers(walk_sum, walk_burst, walk_charge_sum, cost_of(commit_length[p]));
    end
  end

  logic                    session_holds   [SESSIONS];
  logic                    session_counted [SESSIONS];
  logic                    session_heads   [SESSIONS];
  logic                    session_loads   [SESSIONS];
  logic                    session_stale   [SESSIONS];
  logic [SESSION_BITS-1:0] commit_global   [PORTS];
  logic                    commit_counted  [PORTS];
  logic                    commit_holds    [PORTS];
  logic                    commit_writes   [PORTS];
  logic                    stale_commit    [PORTS];
  logic                    stale_take      [PORTS];
  logic                    grant_takes     [PORTS];
  logic                    stale_claimed;

  always_comb begin
    for (int g = 0; g < SESSIONS; g++) begin
      int   p;
      logic chosen_here;
      logic blocked;
      logic meta_busy;
      logic open;
      logic short;
      p           = g / SESSIONS_PER_PORT;
      chosen_here = commit_valid[p] && commit_session[p] == local_of(SESSION_BITS'(g));

      // A flushed session takes nothing in its flush cycle, and a commit that
      // would be the head of a resolving loop waits for the loop to end.
      blocked = commit_held[p]
             || commit_ready[p]
             || (flushing && flush_target == SESSION_BITS'(g))
             || (loop_resolve && loop_session == SESSION_BITS'(g) && sessions[g].count == '0);

      // A commit that writes the meta store waits while a pop's meta read of
      // the next phase takes the port's macro.
      meta_busy = loop_step && pop_port == PORT_BITS'(p);

      // A walker visit of the session in flight counts before it is written
      open = chosen_here && !blocked;
      if (walk_write_valid && walk_write == SESSION_BITS'(g)) begin
        short = cap_enable[g] && !commit_write_covers[p];
      end else if (walk_sum_valid && walk_sum_session == SESSION_BITS'(g)) begin
        short = cap_enable[g] && !commit_sum_covers[p];
      end else begin
        short = cap_enable[g] && !covers(sessions[g].tokens, cost_of(commit_length[p]));
      end

      // The port marks a held commit stale one cycle after the epoch moves, and
      // the epoch compare covers that cycle. After four flushes the 2-bit
      // epochs match again, and only the mark tells.
      session_stale[g]   = open && (commit_stale[p] || commit_epoch[p] != sessions[g].epoch);
      session_holds[g]   = open && !session_stale[g] && sessions[g].head_state == NONE && (mask[g] || short);
      session_loads[g]   = open && !session_stale[g] && sessions[g].head_state == NONE && !mask[g] && !short;
      session_counted[g] = open && !session_stale[g] && sessions[g].head_state != NONE && !(meta_busy && sessions[g].count != '0);
      session_heads[g]   = session_holds[g] || (session_counted[g] && sessions[g].count == '0);
    end
  end

  always_comb begin
    stale_claimed = 1'b0;
    for (int p = 0; p < PORTS; p++) begin
      commit_global[p]  = SESSION_BITS'(p * SESSIONS_PER_PORT) + SESSION_BITS'(commit_session[p]);
      commit_counted[p] = 1'b0;
      commit_holds[p]   = 1'b0;
      commit_writes[p]  = 1'b0;
      commit_load[p]    = 1'b0;
      stale_commit[p]   = 1'b0;
      for (int l = 0; l < SESSIONS_PER_PORT; l++) begin
        int g;
        g = p * SESSIONS_PER_PORT + l;
        commit_counted[p] = commit_counted[p] || session_counted[g];
        commit_holds[p]   = commit_holds[p] || session_holds[g];
        commit_writes[p]  = commit_writes[p] || (session_counted[g] && !session_heads[g]);
        commit_load[p]    = commit_load[p] || session_loads[g];
        stale_commit[p]   = stale_commit[p] || session_stale[g];
      end

      // One stale commit a cycle, in the phases where the release bus is free
      stale_take[p] = stale_commit[p] && stale_phase && !stale_claimed;
      stale_claimed = stale_claimed || stale_take[p];

      grant_takes[p] = grant_accept && !grant_walker && grant_port == PORT_BITS'(p);
    end
  end

  for (genvar p = 0; p < PORTS; p++) begin : g_port
    logic [LOCAL_BITS-1:0] request_local;

    assign commit_entry[p] = '{age:        commit_age[p],
                               time_stamp: commit_time[p],
                               rank:       '0,
                               session:    commit_global[p]};

    assign commit_cancel[p] = flushing && commit_held[p] && flush_port == PORT_BITS'(p)
                           && request_local == flush_local;

    // The port hands the commit over at the edge after it was taken
    always_ff @(posedge clk) begin
      if (reset) begin
        commit_ready[p] <= 1'b0;
      end else begin
        commit_ready[p] <= commit_holds[p] || commit_counted[p] || stale_take[p] || grant_takes[p];
      end
    end

    always_ff @(posedge clk) begin
      if (commit_load[p]) begin
        request_local <= commit_session[p];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Meta store access
  // ---------------------------------------------------------------------------

  for (genvar p = 0; p < PORTS; p++) begin : g_meta
    logic loop_reads;

    assign loop_reads = loop_step && port_of(pop_session) == PORT_BITS'(p);

    always_ff @(posedge clk) begin
      if (reset) begin
        meta_access_valid[p] <= 1'b0;
      end else begin
        meta_access_valid[p] <= loop_reads || commit_writes[p];
      end
    end

    always_ff @(posedge clk) begin
      meta_access_write[p] <= !loop_reads;
      meta_access_slot[p]  <= loop_reads ? slot_of(pop_session, index_after(index_of(pop_session, pop_slot)))
                                         : commit_slot[p];
      meta_write_time[p]   <= commit_time[p];
      meta_write_length[p] <= commit_length[p];
      meta_write_age[p]    <= age_advance(commit_age[p], age_strobe);
    end
  end

  // ---------------------------------------------------------------------------
  // Release bus
  // ---------------------------------------------------------------------------

  // The pop releases in phase 1, a flush in phase 2, stale commits in phases
  // 3 and 0, so the sources never meet.
  always_ff @(posedge clk) begin
    if (reset) begin
      release_valid <= 1'b0;
    end else begin
      release_valid <= 1'b0;
      if (loop_step) begin
        release_valid <= 1'b1;
      end else if (flushing) begin
        release_valid <= sessions[flush_target].count != '0;
      end
      for (int p = 0; p < PORTS; p++) begin
        if (stale_take[p]) begin
          release_valid <= 1'b1;
        end
      end
    end
  end

  // A stale commit is known late in the cycle, so the gate opens on any
  // fresh commit in the stale phases and the fields hold when none is taken.
  logic release_enable;
  logic release_clk;

  always_comb begin
    release_enable = loop_step || flushing;
    for (int p = 0; p < PORTS; p++) begin
      release_enable = release_enable || (stale_phase && commit_fresh[p]);
    end
  end

  seq_clock_gate u_release_gate (
    .clk         (clk),
    .enable      (release_enable),
    .test_enable (scan_en),
    .gated_clk   (release_clk)
  );

  always_ff @(posedge release_clk) begin
    if (loop_step) begin
      release_port    <= port_of(pop_session);
      release_session <= local_of(pop_session);
      release_count   <= COUNT_BITS'(1);
    end else if (flushing) begin
      release_port    <= flush_port;
      release_session <= flush_local;
      release_count   <= sessions[flush_target].count;
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        if (stale_take[p]) begin
          release_port    <= PORT_BITS'(p);
          release_session <= commit_session[p];
          release_count   <= COUNT_BITS'(1);
        end
      end
    end
  end

  release_gate_covers : assert property (@(posedge clk) disable iff (reset !== 1'b0)
    !release_enable |-> !stale_claimed)
    else $error("session table: stale commit taken behind the closed release gate");

  // ---------------------------------------------------------------------------
  // Loop resolution
  // ---------------------------------------------------------------------------

  // The next head's key comes from the meta read when one was issued and no
  // flush came between, else from the head register, which a commit that
  // arrived during the loop has written.
  logic                    resolve_meta;
  head_key_t               resolve_key;
  head_key_t               loop_key;
  logic                    resolve_none;
  logic                    resolve_holds;
  logic [PORT_BITS-1:0]    loop_port;
  logic [TOKEN_BITS-1:0]   loop_tokens;

  assign loop_port    = port_of(loop_session);
  assign resolve_meta = loop_read && !loop_flushed;
  assign resolve_none = sessions[loop_session].count == '0;

  // Only a commit in phase 1 can become the head during the loop, so a copy
  // of its key serves the resolution. The age strobe opens the gate for the
  // age alone, and the time and length then hold.
  logic loop_key_clk;

  seq_clock_gate u_loop_key_gate (
    .clk         (clk),
    .enable      (loop_read_phase || age_strobe),
    .test_enable (scan_en),
    .gated_clk   (loop_key_clk)
  );

  always_ff @(posedge loop_key_clk) begin
    if (loop_read_phase) begin
      loop_key     <= '{commit_age[loop_port], commit_time[loop_port], commit_length[loop_port]};
      loop_key.age <= age_advance(commit_age[loop_port], age_strobe);
    end else begin
      loop_key.age <= age_advance(loop_key.age, age_strobe);
    end
  end

  always_comb begin
    if (resolve_meta) begin
      resolve_key = '{meta_read_age[loop_port], meta_read_time[loop_port], meta_read_length[loop_port]};
    end else begin
      resolve_key = loop_key;
    end
  end

  // The resolve comes two cycles after the pop. A walker visit of the
  // session read in the pop's cycle is then being written, and one read in
  // the charge cycle is being summed, and both count before they land.
  logic loop_covered;

  always_comb begin
    if (walk_write_valid && walk_write == loop_session) begin
      loop_covered = capped_covers(walk_capped, walk_charge_write, cost_of(resolve_key.length));
    end else if (walk_sum_valid && walk_sum_session == loop_session) begin
      loop_covered = sum_covers(walk_sum, walk_burst, walk_charge_sum, cost_of(resolve_key.length));
    end else begin
      loop_covered = covers(loop_tokens, cost_of(resolve_key.length));
    end
  end

  assign resolve_holds = mask[loop_session] || (cap_enable[loop_session] && !loop_covered);

  assign reinsert_load  = loop_resolve && !resolve_none && !resolve_holds;
  assign reinsert_entry = '{age:        resolve_key.age,
                            time_stamp: resolve_key.time_stamp,
                            rank:       '0,
                            session:    loop_session};

  meta_read_answered : assert property (@(posedge clk) disable iff (reset !== 1'b0)
    (loop_resolve && loop_read) |-> meta_read_valid[loop_port])
    else $error("session table: loop resolves without its meta read");

  // ---------------------------------------------------------------------------
  // Token walker
  // ---------------------------------------------------------------------------

  // The walker reads a session's tokens, adds the rate and caps at the burst,
  // then writes two cycles later. Charges that land in those cycles are
  // taken off the written value, so every charge counts once.
  logic [2:0]              charge_cost;
  logic                    charging;

  // The pop's charge lands in phase 1, from the tokens taken in phase 0.
  assign charging    = loop_read_phase && cap_enable[loop_session];
  assign charge_cost = charging ? loop_cost : 3'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      walk_read        <= '0;
      walk_started     <= 1'b0;
      walk_sum_valid   <= 1'b0;
      walk_write_valid <= 1'b0;
      walk_check_valid <= 1'b0;
    end else begin
      walk_read        <= (walk_read == SESSION_BITS'(SESSIONS - 1)) ? '0 : walk_read + 1'b1;
      walk_started     <= 1'b1;
      walk_sum_valid   <= walk_started;
      walk_write_valid <= walk_sum_valid;
      walk_check_valid <= walk_write_valid;
    end
  end

  assign walk_sum          = {1'b0, walk_tokens} + (TOKEN_BITS+1)'(walk_rate);
  assign walk_charge_total = walk_charge_write | ((charging && loop_session == walk_write) ? charge_cost : 3'd0);
  assign walk_value        = walk_capped > TOKEN_BITS'(walk_charge_total) ? walk_capped - TOKEN_BITS'(walk_charge_total) : '0;

  always_ff @(posedge clk) begin
    walk_sum_session  <= walk_read;
    walk_tokens       <= sessions[walk_read].tokens;
    walk_rate         <= rate[walk_read];
    walk_burst        <= burst[walk_read];
    walk_charge_sum   <= (charging && loop_session == walk_read) ? charge_cost : 3'd0;

    walk_write        <= walk_sum_session;
    walk_capped       <= walk_sum > {1'b0, walk_burst} ? walk_burst : walk_sum[TOKEN_BITS-1:0];
    walk_charge_write <= walk_charge_sum | ((charging && loop_session == walk_sum_session) ? charge_cost : 3'd0);

    walk_check        <= walk_write;
    walk_checked      <= walk_value;
  end

  // Charge of the popped session, one shared subtractor
  logic [TOKEN_BITS-1:0] charge_base;
  logic [TOKEN_BITS-1:0] charge_value;
  logic                  walker_takes_charge;

  assign charge_value        = charge_base > TOKEN_BITS'(charge_cost) ? charge_base - TOKEN_BITS'(charge_cost) : '0;
  assign walker_takes_charge = walk_write_valid && walk_write == loop_session;

  always_ff @(posedge clk) begin
    if (walk_write_valid && walk_write == pop_session) begin
      charge_base <= walk_value;
    end else begin
      charge_base <= sessions[pop_session].tokens;
    end
    if (walker_takes_charge) begin
      loop_tokens <= walk_value;
    end else begin
      loop_tokens <= charge_value;
    end
  end

  // A held head is requested again once its session is unmasked and covered.
  // A held session is never charged, so the value just written stands.
  logic walk_requests;

  assign walk_requests = walk_check_valid
                      && sessions[walk_check].head_state == HELD
                      && !mask[walk_check]
                      && (!cap_enable[walk_check] || covers(walk_checked, cost_of(sessions[walk_check].head_key.length)))
                      && !walker_held
                      && !(flushing && flush_target == walk_check);

  assign walker_load  = walk_requests;
  assign walker_entry = '{age:        sessions[walk_check].head_key.age,
                          time_stamp: sessions[walk_check].head_key.time_stamp,
                          rank:       '0,
                          session:    walk_check};

  logic [SESSION_BITS-1:0] walker_session;

  always_ff @(posedge clk) begin
    if (walker_load) begin
      walker_session <= walk_check;
    end
  end

  assign walker_cancel = flushing && walker_held && walker_session == flush_target;

  // ---------------------------------------------------------------------------
  // Checks and positions for the scheduler
  // ---------------------------------------------------------------------------

  logic [SESSION_BITS-1:0] head_owner;
  logic [SESSION_BITS-1:0] grant_owner;
  logic [SESSION_BITS-1:0] reinsert_owner;

  assign head_owner     = head_entry.session;
  assign grant_owner    = grant_entry.session;
  assign reinsert_owner = reinsert_request.session;

  assign head_bad      = head_valid && (mask[head_owner] || sessions[head_owner].entry_stale)
                      && !(flushing && flush_target == head_owner);
  assign head_slot     = slot_of(head_owner, sessions[head_owner].head_index);
  assign head_length   = sessions[head_owner].head_key.length;

  assign grant_bad     = grant_valid && mask[grant_owner];
  assign grant_blocked = flushing && flush_target == grant_owner;
  assign grant_slot    = grant_walker ? slot_of(grant_owner, sessions[grant_owner].head_index) : commit_slot[grant_port];
  assign grant_length  = grant_walker ? sessions[grant_owner].head_key.length : commit_length[grant_port];

  assign reinsert_bad     = reinsert_valid && mask[reinsert_owner];
  assign reinsert_blocked = flushing && flush_target == reinsert_owner;
  assign reinsert_slot    = slot_of(reinsert_owner, sessions[reinsert_owner].head_index);
  assign reinsert_length  = sessions[reinsert_owner].head_key.length;

  // ---------------------------------------------------------------------------
  // Per-session next state
  // ---------------------------------------------------------------------------

  head_state_t             state_next  [SESSIONS];
  logic [COUNT_BITS-1:0]   count_next  [SESSIONS];
  logic [INDEX_BITS-1:0]   index_next  [SESSIONS];
  head_key_t               key_next    [SESSIONS];
  logic [EPOCH_BITS-1:0]   epoch_next  [SESSIONS];
  logic                    stale_next  [SESSIONS];

  always_comb begin
    for (int g = 0; g < SESSIONS; g++) begin
      int          p;
      logic        from_commit;
      logic        commit_here;
      logic        commit_heads;
      logic        granted;
      logic        popped;
      logic        resolved;
      logic        discarded;
      logic        flushed;
      head_key_t   commit_key;

      p          = g / SESSIONS_PER_PORT;
      commit_key = '{age_advance(commit_age[p], age_strobe), commit_time[p], commit_length[p]};

      state_next[g]  = sessions[g].head_state;
      count_next[g]  = sessions[g].count;
      index_next[g]  = sessions[g].head_index;
      key_next[g]    = sessions[g].head_key;
      key_next[g].age = age_advance(sessions[g].head_key.age, age_strobe);
      epoch_next[g]  = sessions[g].epoch;
      stale_next[g]  = sessions[g].entry_stale;

      from_commit  = commit_session[p] == local_of(SESSION_BITS'(g));
      commit_here  = session_counted[g] || session_holds[g];
      commit_heads = session_heads[g];
      granted      = from_commit && grant_takes[p];
      popped       = loop_step && pop_session == SESSION_BITS'(g);
      resolved     = loop_resolve && loop_session == SESSION_BITS'(g);
      discarded    = discard && head_owner == SESSION_BITS'(g);
      flushed      = flushing && flush_target == SESSION_BITS'(g);

      // Count and head position
      if (commit_here) begin
        count_next[g] = count_next[g] + 1'b1;
      end
      if (granted) begin
        count_next[g] = COUNT_BITS'(1);
      end
      if (popped) begin
        count_next[g] = count_next[g] - 1'b1;
        index_next[g] = index_after(sessions[g].head_index);
      end
      if (commit_heads || granted) begin
        index_next[g] = index_of(SESSION_BITS'(g), commit_slot[p]);
        key_next[g]   = commit_key;
      end
      if (resolved && resolve_meta && !resolve_none) begin
        key_next[g]     = resolve_key;
        key_next[g].age = age_advance(resolve_key.age, age_strobe);
      end
      if (flushed) begin
        count_next[g] = '0;
        epoch_next[g] = sessions[g].epoch + 1'b1;
      end

      // Head state
      if (session_holds[g]) begin
        state_next[g] = HELD;
      end
      if (granted) begin
        state_next[g] = IN_SORTER;
      end
      if (grant_accept && grant_walker && grant_owner == SESSION_BITS'(g)) begin
        state_next[g] = IN_SORTER;
      end
      if (grant_drop && grant_walker && grant_owner == SESSION_BITS'(g)) begin
        state_next[g] = HELD;
      end
      if (reinsert_accept && reinsert_owner == SESSION_BITS'(g)) begin
        state_next[g] = IN_SORTER;
      end
      if (reinsert_drop && reinsert_owner == SESSION_BITS'(g)) begin
        state_next[g] = HELD;
      end
      if (walk_requests && walk_check == SESSION_BITS'(g)) begin
        state_next[g] = PENDING;
      end
      if (popped) begin
        state_next[g] = IN_FLIGHT;
      end
      if (resolved) begin
        if (resolve_none) begin
          state_next[g] = NONE;
        end else if (resolve_holds) begin
          state_next[g] = HELD;
        end else begin
          state_next[g] = PENDING;
        end
      end
      if (discarded) begin
        stale_next[g] = 1'b0;
        if (sessions[g].entry_stale && count_next[g] == '0) begin
          state_next[g] = NONE;
        end else begin
          state_next[g] = HELD;
        end
      end
      if (flushed) begin
        case (sessions[g].head_state)
          HELD, PENDING: state_next[g] = NONE;
          IN_SORTER:     stale_next[g] = 1'b1;
          default:       ;
        endcase
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Session registers and their clock gates
  // ---------------------------------------------------------------------------

  for (genvar g = 0; g < SESSIONS; g++) begin : g_session
    localparam int                      PORT    = g / SESSIONS_PER_PORT;
    localparam logic [SESSION_BITS-1:0] SESSION = SESSION_BITS'(g);
    localparam logic [LOCAL_BITS-1:0]   LOCAL   = LOCAL_BITS'(g % SESSIONS_PER_PORT);

    head_state_t             head_state;
    logic [COUNT_BITS-1:0]   count;
    logic [INDEX_BITS-1:0]   head_index;
    head_key_t               head_key;
    logic [EPOCH_BITS-1:0]   epoch;
    logic [TOKEN_BITS-1:0]   tokens;
    logic                    entry_stale;

    logic                    entry_enable;
    logic                    entry_clk;
    logic                    walker_writes;
    logic                    pop_charges;
    logic                    tokens_clk;

    assign sessions[g]      = '{head_state, count, head_index, head_key, epoch, tokens, entry_stale};
    assign session_epoch[g] = epoch;

    // The entry's enable is early: the scheduler's accepts, drops and discard
    // and the table's own commit checks settle too late for a gate, so it
    // opens on the requests behind them and the next state still decides
    // behind the gate. The age strobe opens every entry for the key's age.
    assign entry_enable = reset
                       || age_strobe
                       || (commit_fresh[PORT] && commit_session[PORT] == LOCAL)
                       || (grant_valid && grant_walker && grant_owner == SESSION)
                       || (grant_valid && !grant_walker && grant_port == PORT_BITS'(PORT) && commit_session[PORT] == LOCAL)
                       || (reinsert_valid && reinsert_owner == SESSION)
                       || (walk_check_valid && walk_check == SESSION && head_state == HELD)
                       || (loop_step && pop_session == SESSION)
                       || (loop_resolve && loop_session == SESSION)
                       || (head_valid && head_owner == SESSION && (mask[g] || entry_stale))
                       || (flushing && flush_target == SESSION);

    seq_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_enable),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (reset) begin
        head_state  <= NONE;
        count       <= '0;
        epoch       <= '0;
        entry_stale <= 1'b0;
      end else begin
        head_state  <= state_next[g];
        count       <= count_next[g];
        epoch       <= epoch_next[g];
        entry_stale <= stale_next[g];
      end
    end

    always_ff @(posedge entry_clk) begin
      head_index <= index_next[g];
      head_key   <= key_next[g];
    end

    entry_gate_covers : assert property (@(posedge clk) disable iff (reset !== 1'b0)
      !entry_enable |-> {state_next[g], count_next[g], index_next[g], key_next[g], epoch_next[g], stale_next[g]}
                        === {head_state, count, head_index, head_key, epoch, entry_stale})
      else $error("session table: session %0d changes behind its closed entry gate", g);

    // Tokens: a walker write already holds the charges of its cycles
    assign walker_writes = walk_write_valid && walk_write == SESSION;
    assign pop_charges   = loop_read_phase && cap_enable[g] && loop_session == SESSION;

    seq_clock_gate u_tokens_gate (
      .clk         (clk),
      .enable      (reset || walker_writes || pop_charges),
      .test_enable (scan_en),
      .gated_clk   (tokens_clk)
    );

    always_ff @(posedge tokens_clk) begin
      if (reset) begin
        tokens <= '0;
      end else if (walker_writes) begin
        tokens <= walk_value;
      end else begin
        tokens <= charge_value;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Protocol checks
  // ---------------------------------------------------------------------------

  for (genvar g = 0; g < SESSIONS; g++) begin : g_check
    none_has_no_count : assert property (@(posedge clk) disable iff (reset !== 1'b0)
      (sessions[g].head_state == NONE) |-> (sessions[g].count == '0))
      else $error("session table: session %0d in NONE with a count", g);

    count_in_range : assert property (@(posedge clk) disable iff (reset !== 1'b0) sessions[g].count <= COUNT_BITS'(K))
      else $error("session table: session %0d counts more than its slots", g);
  end

endmodule
