// -----------------------------------------------------------------------------
// seq_ingress_port.sv: ingress port, slot allocation and bank writes
// -----------------------------------------------------------------------------

module seq_ingress_port
  import seq_pkg::*;
#(
  parameter int PORT_INDEX = 0
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,
  input  logic [63:0]            s_tdata,
  input  logic [7:0]             s_tkeep,
  input  logic [3:0]             s_tuser,
  input  logic                   s_tlast,
  input  logic                   s_tvalid,
  output logic                   s_tready,
  input  logic [TIME_BITS-1:0]   stamp_time,
  input  logic                   stamp_ready,
  input  logic                   age_strobe,
  input  logic [EPOCH_BITS-1:0]  session_epoch [SESSIONS_PER_PORT],
  input  logic                   session_mask [SESSIONS_PER_PORT],
  input  logic [3:0]             session_threshold [SESSIONS_PER_PORT],
  input  logic                   release_valid,
  input  logic [PORT_BITS-1:0]   release_port,
  input  logic [LOCAL_BITS-1:0]  release_session,
  input  logic [COUNT_BITS-1:0]  release_count,
  output logic                   wr_valid_a,
  output logic [7:0]             wr_addr_a,
  output logic [63:0]            wr_data_a,
  input  logic                   wr_ready_a,
  output logic                   wr_valid_b,
  output logic [7:0]             wr_addr_b,
  output logic [63:0]            wr_data_b,
  input  logic                   wr_ready_b,
  output logic                   commit_valid,
  input  logic                   commit_ready,
  output logic [LOCAL_BITS-1:0]  commit_session,
  output logic [SLOT_BITS-1:0]   commit_slot,
  output logic [TIME_BITS-1:0]   commit_time,
  output logic [AGE_BITS-1:0]    commit_age,
  output logic [LENGTH_BITS-1:0] commit_length,
  output logic [EPOCH_BITS-1:0]  commit_epoch,
  output logic                   commit_stale,
  output logic                   session_alert [SESSIONS_PER_PORT],
  output logic [3:0]             session_used [SESSIONS_PER_PORT],
  output logic                   drop_malformed,
  output logic                   drop_no_slot,
  output logic                   drop_masked,
  output logic                   drop_reset,
  output logic                   accepted
);

  // ---------------------------------------------------------------------------
  // Sizes
  // ---------------------------------------------------------------------------

  localparam int BUFFER_WORDS  = 6;
  localparam int POINTER_BITS  = 3;
  localparam int WRITTEN_LIMIT = 2;
  localparam int RECORDS       = 3 + WRITTEN_LIMIT;
  localparam int RECORD_BITS   = 3;

  typedef struct packed {
    logic [63:0] data;
    logic [7:0]  address;
  } word_t;

  typedef struct packed {
    logic [LOCAL_BITS-1:0]  session;
    logic [SLOT_BITS-1:0]   slot;
    logic [TIME_BITS-1:0]   time_stamp;
    logic [AGE_BITS-1:0]    age;
    logic [LENGTH_BITS-1:0] length;
    logic [EPOCH_BITS-1:0]  epoch;
    logic                   stale;
  } record_t;

  typedef logic [SESSIONS_PER_PORT-1:0] sessions_t;

  function automatic logic session_flag(sessions_t flags, logic [LOCAL_BITS-1:0] session);
    logic flag;
    flag = 1'b0;
    for (int s = 0; s < SESSIONS_PER_PORT; s++) begin
      flag = flag || (flags[s] && session == LOCAL_BITS'(s));
    end
    return flag;
  endfunction

  // ---------------------------------------------------------------------------
  // Port register
  // ---------------------------------------------------------------------------

  logic [63:0] beat_data;
  logic [7:0]  beat_keep;
  logic [3:0]  beat_user;
  logic        beat_last;
  logic        beat_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_valid <= 1'b0;
    end
    else begin
      beat_valid <= s_tvalid && s_tready;
    end
  end

  always_ff @(posedge clk) begin
    beat_data <= s_tdata;
    beat_keep <= s_tkeep;
    beat_user <= s_tuser;
    beat_last <= s_tlast;
  end

  // ---------------------------------------------------------------------------
  // Release station
  // ---------------------------------------------------------------------------

  logic                  release_hit;
  logic [LOCAL_BITS-1:0] release_local;
  logic [COUNT_BITS-1:0] release_slots;

  always_ff @(posedge clk) begin
    if (reset) begin
      release_hit <= 1'b0;
    end
    else begin
      release_hit <= release_valid && (release_port == PORT_BITS'(PORT_INDEX));
    end
  end

  always_ff @(posedge clk) begin
    release_local <= release_session;
    release_slots <= release_count;
  end

  // ---------------------------------------------------------------------------
  // Session state
  // ---------------------------------------------------------------------------

  // Count and tail elements are clocked by their session's gate.
  logic [COUNT_BITS-1:0] used [SESSIONS_PER_PORT];
  logic [SLOT_BITS-1:0]  tail [SESSIONS_PER_PORT];
  logic                  alert_now [SESSIONS_PER_PORT];
  logic                  any_alert;

  logic                  selected_mask;
  logic                  selected_full;
  logic [SLOT_BITS-1:0]  selected_tail;
  logic [EPOCH_BITS-1:0] selected_epoch;

  // Lookup by the beat's session
  always_comb begin
    selected_mask  = 1'b0;
    selected_full  = 1'b0;
    selected_tail  = '0;
    selected_epoch = '0;
    for (int s = 0; s < SESSIONS_PER_PORT; s++) begin
      if (beat_user == LOCAL_BITS'(s)) begin
        selected_mask  = session_mask[s];
        selected_full  = used[s] == COUNT_BITS'(SLOTS_PER_SESSION);
        selected_tail  = tail[s];
        selected_epoch = session_epoch[s];
      end
    end
  end

  // Epoch moves
  // A message held from its first beat until its commit is taken is marked
  // stale when its session's epoch moves, and the mark is sticky, because the
  // 2-bit epoch that the message carries matches again after four flushes.
  logic [EPOCH_BITS-1:0] epoch_before [SESSIONS_PER_PORT];
  sessions_t             epoch_moved;

  always_ff @(posedge clk) begin
    epoch_before <= session_epoch;
  end

  always_comb begin
    for (int s = 0; s < SESSIONS_PER_PORT; s++) begin
      epoch_moved[s] = session_epoch[s] != epoch_before[s];
    end
  end

  // ---------------------------------------------------------------------------
  // Message checks
  // ---------------------------------------------------------------------------

  logic                   after_reset;
  logic                   in_message;
  logic                   discarding;
  logic [LOCAL_BITS-1:0]  message_session;
  logic [SLOT_BITS-1:0]   message_slot;
  logic [TIME_BITS-1:0]   message_time;
  logic [AGE_BITS-1:0]    message_age;
  logic [EPOCH_BITS-1:0]  message_epoch;
  logic                   message_stale;
  logic [3:0]             next_beat;

  logic keep_full;
  logic keep_half;
  logic first_bad;
  logic next_bad;
  logic open_beat;
  logic start;
  logic carry;
  logic take;
  logic keep_word;
  logic rollback;
  logic finish;
  logic pending_masked;
  logic pending_no_slot;
  logic screen;
  logic screened;

  assign keep_full = beat_keep == 8'hFF;
  assign keep_half = beat_keep == 8'h0F;

  // A first beat that is also the last is shorter than 16 bytes.
  assign first_bad = (beat_user >= LOCAL_BITS'(SESSIONS_PER_PORT)) || beat_last || !keep_full;

  // A ninth beat is too long, and a second beat of 0x0F makes 12 bytes.
  assign next_bad = (beat_user != message_session)
                 || next_beat[3]
                 || (beat_last ? !(keep_full || (keep_half && next_beat != 4'd1)) : !keep_full);

  assign open_beat = beat_valid && !after_reset;
  assign start     = open_beat && !in_message;
  assign carry     = open_beat && in_message && !discarding;
  assign take      = start && !first_bad && !selected_mask && !selected_full;
  assign keep_word = take || (carry && !next_bad);
  assign rollback  = carry && next_bad;
  assign finish    = carry && !next_bad && beat_last;

  // A well-formed first beat to a masked session or to one without a free
  // slot discards the message, but its later beats are still checked, since
  // a malformed message counts as malformed before either outcome: the
  // outcome pending from the first beat counts at the last beat only if no
  // beat was bad.
  assign screen    = open_beat && in_message && discarding && (pending_masked || pending_no_slot);
  assign screened  = screen && !next_bad;

  always_ff @(posedge clk) begin
    if (reset) begin
      after_reset     <= 1'b1;
      in_message      <= 1'b0;
      discarding      <= 1'b0;
      pending_masked  <= 1'b0;
      pending_no_slot <= 1'b0;
    end
    else begin
      if (beat_valid && beat_last) begin
        after_reset <= 1'b0;
      end
      if (open_beat) begin
        in_message <= !beat_last;
      end
      if (start) begin
        discarding <= !take;
      end
      else if (carry) begin
        discarding <= next_bad;
      end
      if (start) begin
        pending_masked  <= !first_bad && selected_mask;
        pending_no_slot <= !first_bad && !selected_mask && selected_full;
      end
      else if (screen && (next_bad || beat_last)) begin
        pending_masked  <= 1'b0;
        pending_no_slot <= 1'b0;
      end
    end
  end

  // Message in progress
  logic message_clk;

  seq_clock_gate u_message_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (message_clk)
  );

  always_ff @(posedge message_clk) begin
    message_session <= beat_user;
    message_slot    <= selected_tail;
    message_time    <= stamp_time;
    message_epoch   <= selected_epoch;
  end

  // Age, stale mark and beat count
  // These also step on the strobe, a moved epoch or a kept word, and are too
  // few for a gate of their own, so they keep their multiplexers.
  always_ff @(posedge clk) begin
    if (start) begin
      message_age   <= '0;
      message_stale <= 1'b0;
      next_beat     <= 4'd1;
    end
    else begin
      message_age   <= age_advance(message_age, age_strobe);
      message_stale <= message_stale || session_flag(epoch_moved, message_session);
      if (keep_word || screened) begin
        next_beat <= next_beat + 1'b1;
      end
    end
  end

  // Drop pulses
  always_ff @(posedge clk) begin
    if (reset) begin
      drop_malformed <= 1'b0;
      drop_masked    <= 1'b0;
      drop_no_slot   <= 1'b0;
      drop_reset     <= 1'b0;
    end
    else begin
      drop_malformed <= (start && first_bad) || rollback || (screen && next_bad);
      drop_masked    <= screened && beat_last && pending_masked;
      drop_no_slot   <= screened && beat_last && pending_no_slot;
      drop_reset     <= beat_valid && after_reset && beat_last;
    end
  end

  // ---------------------------------------------------------------------------
  // Slot allocation
  // ---------------------------------------------------------------------------

  // A message found malformed after its first beat gives its slot back, so
  // that it leaves no trace. Its words already buffered still land in the
  // free slot and are overwritten by the next message of the session.
  for (genvar s = 0; s < SESSIONS_PER_PORT; s++) begin : g_session
    localparam logic [SLOT_BITS-1:0] FIRST_SLOT = SLOT_BITS'(s * SLOTS_PER_SESSION);
    localparam logic [SLOT_BITS-1:0] LAST_SLOT  = SLOT_BITS'(s * SLOTS_PER_SESSION + SLOTS_PER_SESSION - 1);

    logic                  first_here;
    logic                  take_here;
    logic                  back_here;
    logic                  release_here;
    logic                  open_here;
    logic                  at_threshold;
    logic                  session_clk;
    logic [COUNT_BITS-1:0] freed;
    logic [COUNT_BITS-1:0] remaining;
    logic [COUNT_BITS-1:0] slot_count;
    logic [SLOT_BITS-1:0]  slot_tail;

    // Each session's registers stand in its own block, so that the gated
    // clocks of one array's elements do not make the array a memory.
    assign used[s] = slot_count;
    assign tail[s] = slot_tail;

    assign first_here   = start && (beat_user == LOCAL_BITS'(s));
    assign take_here    = take && (beat_user == LOCAL_BITS'(s));
    assign back_here    = rollback && (message_session == LOCAL_BITS'(s));
    assign release_here = release_hit && (release_local == LOCAL_BITS'(s));
    assign freed        = release_here ? release_slots : '0;
    assign remaining    = used[s] - freed;

    // Count and tail
    // The gate opens on every first beat of the session, taken or not, which
    // keeps the mask and full lookup out of the enable. The take select and
    // the tail's hold stay behind the gate for that reason.
    seq_clock_gate u_session_gate (
      .clk         (clk),
      .enable      (reset || first_here || back_here || release_here),
      .test_enable (scan_en),
      .gated_clk   (session_clk)
    );

    always_ff @(posedge session_clk) begin
      if (reset) begin
        slot_count <= '0;
        slot_tail  <= FIRST_SLOT;
      end
      else begin
        if (take_here) begin
          slot_count <= remaining + 1'b1;
          slot_tail  <= (slot_tail == LAST_SLOT) ? FIRST_SLOT : slot_tail + 1'b1;
        end
        else if (back_here) begin
          slot_count <= remaining - 1'b1;
          slot_tail  <= (slot_tail == FIRST_SLOT) ? LAST_SLOT : slot_tail - 1'b1;
        end
        else begin
          slot_count <= remaining;
        end
      end
    end

    // Almost-full compare
    // The message open at the port is left out of the count. Counted, it would
    // stop tready in its own middle for good at a threshold of 1.
    assign open_here       = in_message && !discarding && (message_session == LOCAL_BITS'(s));
    assign at_threshold    = open_here ? (4'(used[s]) > session_threshold[s])
                                       : (4'(used[s]) >= session_threshold[s]);
    assign alert_now[s]    = !session_mask[s]
                          && (session_threshold[s] != 4'd0)
                          && at_threshold;
    assign session_used[s] = 4'(used[s]);

    always_ff @(posedge clk) begin
      if (reset) begin
        session_alert[s] <= 1'b0;
      end
      else begin
        session_alert[s] <= alert_now[s];
      end
    end

    open_holds_slot : assert property (@(posedge clk) disable iff (reset !== 1'b0)
      open_here |-> (used[s] != '0))
      else $error("port %0d session %0d has a message open without a slot", PORT_INDEX, s);

    freed_within_used : assert property (@(posedge clk) disable iff (reset !== 1'b0)
      (release_hit && release_local == LOCAL_BITS'(s)) |-> (release_slots <= used[s]))
      else $error("port %0d session %0d releases more slots than it holds", PORT_INDEX, s);
  end

  always_comb begin
    any_alert = 1'b0;
    for (int s = 0; s < SESSIONS_PER_PORT; s++) begin
      any_alert = any_alert || alert_now[s];
    end
  end

  // ---------------------------------------------------------------------------
  // Write buffer
  // ---------------------------------------------------------------------------

  typedef logic [BUFFER_WORDS-1:0] select_t;

  // Entry i+1 follows entry i, and entry 0 follows the last.
  function automatic select_t rotate(select_t select);
    return {select[BUFFER_WORDS-2:0], select[BUFFER_WORDS-1]};
  endfunction

  word_t                   buffer [BUFFER_WORDS];
  select_t                 word_odd;
  select_t                 word_last;
  select_t                 odd_next;
  select_t                 head_select;
  select_t                 second_select;
  select_t                 head_next;
  select_t                 even_select;
  select_t                 odd_select;
  logic                    head_odd_next;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] buffer_count;
  word_t                   word_in;
  logic                    word_in_odd;
  logic [2:0]              beat_index;

  logic                    head_odd;
  logic                    head_last;
  logic                    second_last;
  logic [RECORD_BITS-1:0]  written_count;
  logic                    commit_room;
  logic                    head_allowed;
  logic                    second_allowed;
  logic                    head_written;
  logic                    second_written;
  logic                    last_written;
  logic [1:0]              drained;

  // Word b of a message goes to macro A if even, B if odd, at {slot, b[2:1]}.
  assign beat_index      = start ? 3'd0 : next_beat[2:0];
  assign word_in.data    = beat_data;
  assign word_in.address = {start ? selected_tail : message_slot, beat_index[2:1]};
  assign word_in_odd     = beat_index[0];

  // Rows
  // Each row is a register of its own block behind its row gate.
  for (genvar i = 0; i < BUFFER_WORDS; i++) begin : g_row
    logic  row_clk;
    word_t row;

    seq_clock_gate u_row_gate (
      .clk         (clk),
      .enable      (keep_word && write_pointer == POINTER_BITS'(i)),
      .test_enable (scan_en),
      .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk) begin
      row <= word_in;
    end

    assign buffer[i] = row;
  end

  // The free entry at the write pointer takes the odd bit of the beat in the
  // port register whether or not the beat is kept, which keeps the late
  // drop decision out of the select path.
  always_comb begin
    for (int i = 0; i < BUFFER_WORDS; i++) begin
      odd_next[i] = (write_pointer == POINTER_BITS'(i) && buffer_count != POINTER_BITS'(BUFFER_WORDS))
                  ? word_in_odd
                  : word_odd[i];
    end
  end

  // The macro selects are one-hot registers, worked out a cycle ahead, so
  // that the data multiplexers start straight from flip-flops.
  assign second_select = rotate(head_select);
  assign head_odd      = |(head_select & word_odd);
  assign head_last     = |(head_select & word_last);
  assign second_last   = |(second_select & word_last);

  always_comb begin
    wr_addr_a = '0;
    wr_data_a = '0;
    wr_addr_b = '0;
    wr_data_b = '0;
    for (int i = 0; i < BUFFER_WORDS; i++) begin
      wr_addr_a = wr_addr_a | (even_select[i] ? buffer[i].address : '0);
      wr_data_a = wr_data_a | (even_select[i] ? buffer[i].data : '0);
      wr_addr_b = wr_addr_b | (odd_select[i] ? buffer[i].address : '0);
      wr_data_b = wr_data_b | (odd_select[i] ? buffer[i].data : '0);
    end
  end

  // Bank writes
  // A last word is written only while a commit record can still wait for the
  // hub, so that commits back up into this buffer and lower tready.
  assign commit_room    = written_count < RECORD_BITS'(WRITTEN_LIMIT);
  assign head_allowed   = (buffer_count != '0) && (!head_last || commit_room);
  assign second_allowed = (buffer_count >= POINTER_BITS'(2))
                       && (|(second_select & word_odd) != head_odd)
                       && (!second_last || commit_room);

  assign wr_valid_a = head_odd ? (head_allowed && wr_ready_b && second_allowed) : head_allowed;
  assign wr_valid_b = head_odd ? head_allowed : (head_allowed && wr_ready_a && second_allowed);

  assign head_written   = head_allowed && (head_odd ? wr_ready_b : wr_ready_a);
  assign second_written = head_written && second_allowed && (head_odd ? wr_ready_a : wr_ready_b);
  assign last_written   = (head_written && head_last) || (second_written && second_last);
  assign drained        = {1'b0, head_written} + {1'b0, second_written};

  assign head_next     = second_written ? rotate(second_select) : (head_written ? second_select : head_select);
  assign head_odd_next = |(head_next & odd_next);

  always_ff @(posedge clk) begin
    if (reset) begin
      word_odd      <= '0;
      word_last     <= '0;
      write_pointer <= '0;
      buffer_count  <= '0;
      head_select   <= select_t'(1);
      even_select   <= select_t'(1);
      odd_select    <= select_t'(2);
    end
    else begin
      word_odd <= odd_next;
      if (keep_word) begin
        word_last[write_pointer] <= beat_last;
        write_pointer            <= (write_pointer == POINTER_BITS'(BUFFER_WORDS - 1)) ? '0 : write_pointer + 1'b1;
      end
      buffer_count <= buffer_count + POINTER_BITS'(keep_word) - POINTER_BITS'(drained);
      head_select  <= head_next;
      even_select  <= head_odd_next ? rotate(head_next) : head_next;
      odd_select   <= head_odd_next ? head_next : rotate(head_next);
    end
  end

  // Two beats can arrive after tready is decided, one in the port register
  // and one in flight, so tready falls at two free words or fewer. The
  // stamper's copy must be valid in this cycle and the next (stamp_ready),
  // since a beat taken at the end of a cycle is stamped in the next.
  logic ready_state;

  always_ff @(posedge clk) begin
    if (reset) begin
      ready_state <= 1'b0;
    end
    else begin
      ready_state <= stamp_ready
                  && (buffer_count <= POINTER_BITS'(BUFFER_WORDS - 3))
                  && !any_alert;
    end
  end

  // Reset asserts without a clock edge, so tready drops with it and no beat
  // transfers at the first edge of a reset.
  assign s_tready = ready_state && !reset;

  buffer_never_overflows : assert property (@(posedge clk) disable iff (reset !== 1'b0)
    keep_word |-> (buffer_count < POINTER_BITS'(BUFFER_WORDS)))
    else $error("port %0d write buffer overflow", PORT_INDEX);

  // ---------------------------------------------------------------------------
  // Commit records
  // ---------------------------------------------------------------------------

  // Records wait in order. The first written_count of them have their last
  // word in the bank, and record 0 is the commit offered to the hub.
  record_t                records [RECORDS];
  record_t                records_next [RECORDS];
  record_t                record_in;
  logic [RECORD_BITS-1:0] record_count;
  logic [RECORD_BITS-1:0] written_next;
  logic                   handed;

  assign handed = commit_valid && commit_ready;

  assign record_in.session    = message_session;
  assign record_in.slot       = message_slot;
  assign record_in.time_stamp = message_time;
  assign record_in.age        = age_advance(message_age, age_strobe);
  assign record_in.length     = {next_beat[2:0], keep_full};
  assign record_in.epoch      = message_epoch;
  assign record_in.stale      = message_stale || session_flag(epoch_moved, message_session);

  // Both outcomes are formed first and the handshake picks one, because
  // commit_ready arrives late from the hub and fans out to every record.
  always_comb begin
    record_t kept;
    record_t shifted;
    for (int i = 0; i < RECORDS; i++) begin
      kept          = records[i];
      kept.age      = age_advance(kept.age, age_strobe);
      kept.stale    = kept.stale || session_flag(epoch_moved, kept.session);
      shifted       = records[(i + 1) % RECORDS];
      shifted.age   = age_advance(shifted.age, age_strobe);
      shifted.stale = shifted.stale || session_flag(epoch_moved, shifted.session);
      if (finish && record_count == RECORD_BITS'(i)) begin
        kept = record_in;
      end
      if (finish && record_count == RECORD_BITS'(i + 1)) begin
        shifted = record_in;
      end
      records_next[i] = handed ? shifted : kept;
    end
  end

  // Records gate
  // commit_ready arrives late from the hub, so the gate opens on
  // commit_valid and the handshake still picks the shift behind it. A
  // finish, the age strobe or a moved epoch can change a record as well.
  logic records_clk;

  seq_clock_gate u_records_gate (
    .clk         (clk),
    .enable      (commit_valid || finish || age_strobe || (|epoch_moved)),
    .test_enable (scan_en),
    .gated_clk   (records_clk)
  );

  always_ff @(posedge records_clk) begin
    records <= records_next;
  end

  assign written_next = written_count - RECORD_BITS'(handed) + RECORD_BITS'(last_written);

  always_ff @(posedge clk) begin
    if (reset) begin
      record_count  <= '0;
      written_count <= '0;
      commit_valid  <= 1'b0;
      accepted      <= 1'b0;
    end
    else begin
      record_count  <= record_count - RECORD_BITS'(handed) + RECORD_BITS'(finish);
      written_count <= written_next;
      commit_valid  <= written_next != '0;
      accepted      <= handed;
    end
  end

  assign commit_session = records[0].session;
  assign commit_slot    = records[0].slot;
  assign commit_time    = records[0].time_stamp;
  assign commit_age     = records[0].age;
  assign commit_length  = records[0].length;
  assign commit_epoch   = records[0].epoch;
  assign commit_stale   = records[0].stale;

  records_never_overflow : assert property (@(posedge clk) disable iff (reset !== 1'b0)
    finish |-> ((record_count < RECORD_BITS'(RECORDS)) || handed))
    else $error("port %0d commit records overflow", PORT_INDEX);

  written_has_record : assert property (@(posedge clk) disable iff (reset !== 1'b0)
    last_written |-> (written_count < record_count))
    else $error("port %0d last word written without a record", PORT_INDEX);

  commit_held : assert property (@(posedge clk) disable iff (reset !== 1'b0)
    (commit_valid && !commit_ready) |=> (commit_valid
      && $stable(commit_session) && $stable(commit_slot) && $stable(commit_time)
      && $stable(commit_length) && $stable(commit_epoch)))
    else $error("port %0d commit changed before it was taken", PORT_INDEX);

  stale_mark_kept : assert property (@(posedge clk) disable iff (reset !== 1'b0)
    (commit_valid && !commit_ready && commit_stale) |=> commit_stale)
    else $error("port %0d stale mark cleared before the commit was taken", PORT_INDEX);

endmodule
