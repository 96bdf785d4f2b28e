// -----------------------------------------------------------------------------
// seq_scheduler.sv: pop slots, sorter actions and bank read commands
// -----------------------------------------------------------------------------

module seq_scheduler
  import seq_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    scan_en,
  input  logic                    age_strobe,
  output logic [1:0]              slot_phase,

  input  logic                    head_valid,
  input  entry_t                  head_entry,
  output logic                    insert_valid,
  output entry_t                  insert_entry,
  output logic                    pop,

  input  logic                    grant_valid,
  input  entry_t                  grant_entry,
  output logic                    grant_take,
  input  logic                    reinsert_valid,
  input  entry_t                  reinsert_request,
  output logic                    reinsert_take,

  input  logic                    head_bad,
  input  logic [SLOT_BITS-1:0]    head_slot,
  input  logic [LENGTH_BITS-1:0]  head_length,
  input  logic                    grant_bad,
  input  logic                    grant_blocked,
  input  logic [SLOT_BITS-1:0]    grant_slot,
  input  logic [LENGTH_BITS-1:0]  grant_length,
  input  logic                    reinsert_bad,
  input  logic                    reinsert_blocked,
  input  logic [SLOT_BITS-1:0]    reinsert_slot,
  input  logic [LENGTH_BITS-1:0]  reinsert_length,

  output logic                    grant_accept,
  output logic                    grant_drop,
  output logic                    reinsert_accept,
  output logic                    reinsert_drop,
  output logic                    discard,
  output logic                    pop_valid,
  output logic [SESSION_BITS-1:0] pop_session,
  output logic [PORT_BITS-1:0]    pop_port,
  output logic [SLOT_BITS-1:0]    pop_slot,
  output logic [LENGTH_BITS-1:0]  pop_length,

  output logic                    bank_rd_valid [PORTS],
  output logic [7:0]              bank_rd_addr,
  output logic                    tag_valid,
  output logic                    tag_last,
  output logic [15:0]             tag_keep,
  output logic [30:0]             tag_tuser,
  input  logic                    beat_sent,
  output logic                    age_saturated,
  output logic                    stale_discard
);

  localparam int CREDIT_BITS = $clog2(EGRESS_BEATS + 1);
  localparam int MAX_BEATS   = 4;

  typedef struct packed {
    logic [SESSION_BITS-1:0] session;
    logic [SLOT_BITS-1:0]    slot;
    logic [LENGTH_BITS-1:0]  length;
    logic [TIME_BITS-1:0]    time_stamp;
  } candidate_t;

  function automatic entry_t aged(entry_t entry, logic strobe);
    entry_t older;
    older     = entry;
    older.age = age_advance(entry.age, strobe);
    return older;
  endfunction

  function automatic logic [2:0] beats_of(logic [LENGTH_BITS-1:0] length);
    return 3'(length[3:2]) + 3'd1;
  endfunction

  // ---------------------------------------------------------------------------
  // Slot phase
  // ---------------------------------------------------------------------------

  // The sorter pops in phase 0. Each phase's sorter action is decided in the
  // phase before and presented from registers, so phase 3 decides the pop
  // and nothing acts in phase 3 itself.
  always_ff @(posedge clk) begin
    if (reset) begin
      slot_phase <= 2'd0;
    end else begin
      slot_phase <= slot_phase + 2'd1;
    end
  end

  logic decide_pop;
  logic decide_first;
  logic decide_second;

  assign decide_pop    = slot_phase == 2'd3;
  assign decide_first  = slot_phase == 2'd0;
  assign decide_second = slot_phase == 2'd1;

  // ---------------------------------------------------------------------------
  // Egress credits
  // ---------------------------------------------------------------------------

  logic [CREDIT_BITS-1:0] credits;
  logic                   can_pop;

  assign can_pop = credits >= CREDIT_BITS'(MAX_BEATS);

  always_ff @(posedge clk) begin
    if (reset) begin
      credits <= CREDIT_BITS'(EGRESS_BEATS);
    end else begin
      credits <= credits - (pop_valid ? CREDIT_BITS'(beats_of(pop_length)) : '0) + CREDIT_BITS'(beat_sent);
    end
  end

  credits_in_range : assert property (@(posedge clk) disable iff (reset !== 1'b0) credits <= CREDIT_BITS'(EGRESS_BEATS))
    else $error("scheduler: egress credits above the FIFO size");

  // ---------------------------------------------------------------------------
  // Candidates of the pop
  // ---------------------------------------------------------------------------

  logic head_ok;
  logic grant_ok;
  logic reinsert_ok;
  logic head_blocks;
  logic head_before_grant;
  logic head_before_reinsert;
  logic grant_before_reinsert;
  logic head_first;
  logic grant_first;
  logic reinsert_first;

  assign head_ok     = head_valid && !head_bad;
  assign grant_ok    = grant_valid && !grant_bad;
  assign reinsert_ok = reinsert_valid && !reinsert_bad;

  // A stale or masked entry at cell 0 may hide an earlier entry behind it,
  // so no pop is made until it has been discarded.
  assign head_blocks = head_valid && head_bad;

  assign head_before_grant     = key_earlier(head_entry, grant_entry);
  assign head_before_reinsert  = key_earlier(head_entry, reinsert_request);
  assign grant_before_reinsert = key_earlier(grant_entry, reinsert_request);

  assign head_first     = head_ok && (!grant_ok || head_before_grant) && (!reinsert_ok || head_before_reinsert);
  assign grant_first    = grant_ok && (!head_ok || !head_before_grant) && (!reinsert_ok || grant_before_reinsert);
  assign reinsert_first = reinsert_ok && (!head_ok || !head_before_reinsert) && (!grant_ok || !grant_before_reinsert);

  // ---------------------------------------------------------------------------
  // Decisions
  // ---------------------------------------------------------------------------

  logic   popping;
  logic   hold_first;
  logic   insert_grant;
  logic   insert_reinsert;
  logic   discarding;
  entry_t insert_next;

  assign popping = decide_pop && can_pop && !head_blocks && (head_ok || grant_ok || reinsert_ok);

  // When cell 0 turns stale or masked behind an action of phase 0, phase 1
  // inserts nothing, so that the discard goes in phase 2 and the entry never
  // holds a pop slot.
  assign hold_first = decide_first && head_blocks && (pop || insert_valid);

  // The re-insertion goes first in phases 0 and 1, so that its register is
  // free before the next loop needs it.
  assign insert_reinsert = reinsert_ok && ((decide_first && !hold_first) || (decide_second && !reinsert_blocked));

  always_comb begin
    insert_grant = 1'b0;
    if (decide_pop) begin
      insert_grant = grant_ok && !head_blocks && !(popping && grant_first);
    end else if (decide_first) begin
      insert_grant = grant_ok && !reinsert_ok && !hold_first;
    end else if (decide_second) begin
      insert_grant = grant_ok && !grant_blocked && !reinsert_valid;
    end
  end

  // A discard needs cell 0 settled, so the cycle before must have had no
  // sorter action.
  assign discarding = (decide_first || decide_second) && head_blocks && !pop && !insert_valid;

  assign insert_next = insert_reinsert ? reinsert_request : grant_entry;

  assign grant_accept    = insert_grant || (popping && grant_first);
  assign grant_drop      = grant_valid && grant_bad && (decide_pop || decide_first || (decide_second && !grant_blocked));
  assign grant_take      = grant_accept || grant_drop;
  assign reinsert_accept = insert_reinsert || (popping && reinsert_first);
  assign reinsert_drop   = reinsert_valid && (decide_pop || decide_first || decide_second)
                        && (reinsert_bad || (decide_second && reinsert_blocked));
  assign reinsert_take   = reinsert_accept || reinsert_drop;
  assign discard         = discarding;

  always_ff @(posedge clk) begin
    if (reset) begin
      pop          <= 1'b0;
      insert_valid <= 1'b0;
    end else begin
      pop          <= (popping && head_first) || discarding;
      insert_valid <= insert_grant || insert_reinsert;
    end
  end

  always_ff @(posedge clk) begin
    insert_entry <= aged(insert_next, age_strobe);
  end

  one_first : assert property (@(posedge clk) disable iff (reset !== 1'b0) $onehot0({head_first, grant_first, reinsert_first}))
    else $error("scheduler: more than one pop candidate first");

  reinsert_resolved : assert property (@(posedge clk) disable iff (reset !== 1'b0) !(slot_phase == 2'd2 && reinsert_valid))
    else $error("scheduler: re-insertion request still waiting in phase 2");

  // ---------------------------------------------------------------------------
  // Popped message
  // ---------------------------------------------------------------------------

  // The three candidates are registered whole and chosen in phase 0, which
  // keeps the compare out of the multiplexers.
  candidate_t [2:0] candidate;
  logic [2:0] chosen;
  candidate_t popped;

  always_ff @(posedge clk) begin
    if (reset) begin
      chosen <= '0;
    end else begin
      chosen <= popping ? {reinsert_first, grant_first, head_first} : 3'b000;
    end
  end

  // The popped port is registered apart, because the session table gates
  // every commit of that port with it in phase 0.
  always_ff @(posedge clk) begin
    if (head_first) begin
      pop_port <= PORT_BITS'(head_entry.session / SESSIONS_PER_PORT);
    end else if (grant_first) begin
      pop_port <= PORT_BITS'(grant_entry.session / SESSIONS_PER_PORT);
    end else begin
      pop_port <= PORT_BITS'(reinsert_request.session / SESSIONS_PER_PORT);
    end
  end

  always_ff @(posedge clk) begin
    candidate[0] <= '{head_entry.session, head_slot, head_length, head_entry.time_stamp};
    candidate[1] <= '{grant_entry.session, grant_slot, grant_length, grant_entry.time_stamp};
    candidate[2] <= '{reinsert_request.session, reinsert_slot, reinsert_length, reinsert_request.time_stamp};
  end

  always_comb begin
    popped = '0;
    for (int i = 0; i < 3; i++) begin
      popped = popped | (chosen[i] ? candidate[i] : '0);
    end
  end

  assign pop_valid   = chosen != 3'b000;
  assign pop_session = popped.session;
  assign pop_slot    = popped.slot;
  assign pop_length  = popped.length;

  // ---------------------------------------------------------------------------
  // Read commands and tags
  // ---------------------------------------------------------------------------

  logic [PORT_BITS-1:0]  read_port;
  logic [LOCAL_BITS-1:0] read_local;
  logic [SLOT_BITS-1:0]  read_slot;
  logic [1:0]            read_beat;
  logic [2:0]            read_left;
  logic [1:0]            last_words;
  logic [TIME_BITS-1:0]  read_time;
  logic                  reading;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_left <= '0;
    end else if (pop_valid) begin
      read_left <= beats_of(pop_length) - 3'd1;
    end else if (read_left != '0) begin
      read_left <= read_left - 3'd1;
    end
  end

  assign reading = pop_valid || read_left != '0;

  logic                  read_clk;

  seq_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (pop_valid),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_port  <= PORT_BITS'(pop_session / SESSIONS_PER_PORT);
    read_local <= LOCAL_BITS'(pop_session % SESSIONS_PER_PORT);
    read_slot  <= pop_slot;
    read_time  <= popped.time_stamp;
    last_words <= 2'(pop_length + 1'b1);
  end

  always_ff @(posedge clk) begin
    if (pop_valid) begin
      read_beat <= 2'd0;
    end else begin
      read_beat <= read_beat + 2'd1;
    end
  end

  // Station toward the banks, with the tag beside it
  logic                  station_last;
  logic [1:0]            station_beat;
  logic [PORT_BITS-1:0]  station_port;
  logic [LOCAL_BITS-1:0] station_local;

  always_comb begin
    if (pop_valid) begin
      station_beat  = 2'd0;
      station_last  = beats_of(pop_length) == 3'd1;
      station_port  = PORT_BITS'(pop_session / SESSIONS_PER_PORT);
      station_local = LOCAL_BITS'(pop_session % SESSIONS_PER_PORT);
    end else begin
      station_beat  = read_beat + 2'd1;
      station_last  = read_left == 3'd1;
      station_port  = read_port;
      station_local = read_local;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      tag_valid <= 1'b0;
      for (int p = 0; p < PORTS; p++) begin
        bank_rd_valid[p] <= 1'b0;
      end
    end else begin
      tag_valid <= reading;
      for (int p = 0; p < PORTS; p++) begin
        bank_rd_valid[p] <= reading && station_port == PORT_BITS'(p);
      end
    end
  end

  logic [1:0] keep_words;

  assign keep_words = pop_valid ? 2'(pop_length + 1'b1) : last_words;

  always_ff @(posedge clk) begin
    bank_rd_addr <= {pop_valid ? pop_slot : read_slot, station_beat};
    tag_last     <= station_last;
    tag_tuser    <= {station_port, station_local, pop_valid ? popped.time_stamp : read_time};
    if (station_last && keep_words != 2'd0) begin
      tag_keep <= 16'((17'd1 << {keep_words, 2'b00}) - 17'd1);
    end else begin
      tag_keep <= 16'hFFFF;
    end
  end

  // ---------------------------------------------------------------------------
  // Counter pulses
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      age_saturated <= 1'b0;
      stale_discard <= 1'b0;
    end else begin
      age_saturated <= (grant_accept && grant_entry.age == '1) || (reinsert_accept && reinsert_request.age == '1);
      stale_discard <= discarding;
    end
  end

endmodule
