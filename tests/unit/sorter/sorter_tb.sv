// -----------------------------------------------------------------------------
// sorter_tb.sv: sorter unit testbench against a queue model
// -----------------------------------------------------------------------------

module sorter_tb;
  import seq_pkg::*;

  localparam longint WINDOW     = 64'd1 << AGE_STROBE_BIT;
  localparam longint SPAN       = (64'd1 << (TIME_BITS - 1)) - 1;
  localparam int     SATURATED  = (1 << AGE_BITS) - 1;
  localparam longint HORIZON    = (longint'(SATURATED) + 1) * WINDOW - 1;
  localparam int     ERROR_STOP = 10;

  // ---------------------------------------------------------------------------
  // Device under test
  // ---------------------------------------------------------------------------

  logic   clk = 1'b0;
  logic   reset = 1'b1;
  logic   age_strobe = 1'b0;
  logic   insert_valid = 1'b0;
  entry_t insert_entry = '0;
  logic   pop = 1'b0;
  logic   head_valid;
  entry_t head_entry;

  always #5 clk = !clk;

  seq_sorter dut (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (1'b0),
    .age_strobe   (age_strobe),
    .insert_valid (insert_valid),
    .insert_entry (insert_entry),
    .pop          (pop),
    .head_valid   (head_valid),
    .head_entry   (head_entry)
  );

  // ---------------------------------------------------------------------------
  // Cell probes
  // ---------------------------------------------------------------------------

  logic   probe_own_valid  [SESSIONS];
  entry_t probe_own_entry  [SESSIONS];
  logic   probe_temp_valid [SESSIONS];
  entry_t probe_temp_entry [SESSIONS];
  logic   probe_hole       [SESSIONS];
  logic   probe_enable     [SESSIONS];

  assign probe_own_valid[0]  = head_valid;
  assign probe_own_entry[0]  = head_entry;
  assign probe_temp_valid[0] = 1'b0;
  assign probe_temp_entry[0] = '0;
  assign probe_hole[0]       = 1'b0;
  assign probe_enable[0]     = dut.head_enable;

  for (genvar i = 1; i < SESSIONS; i++) begin : probe
    assign probe_own_valid[i]  = dut.cells[i].u_cell.own_valid;
    assign probe_own_entry[i]  = dut.cells[i].u_cell.own_entry;
    assign probe_temp_valid[i] = dut.cells[i].u_cell.temp_valid;
    assign probe_temp_entry[i] = dut.cells[i].u_cell.temp_entry;
    assign probe_hole[i]       = dut.cells[i].u_cell.hole;
    assign probe_enable[i]     = dut.cells[i].u_cell.own_enable;
  end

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

  function automatic longint below(longint limit);
    return longint'(random64() % 64'(limit));
  endfunction

  function automatic bit chance(int percent);
    return below(100) < longint'(percent);
  endfunction

  // ---------------------------------------------------------------------------
  // Queue model
  // ---------------------------------------------------------------------------

  // Entries are kept by true arrival time, which orders them exactly as the
  // sorter must as long as any two lie less than 2^23 ticks apart.
  longint                  now;
  int                      count;
  longint                  model_arrival [SESSIONS];
  logic [RANK_BITS-1:0]    model_rank    [SESSIONS];
  logic [SESSION_BITS-1:0] model_session [SESSIONS];

  int     errors = 0;
  int     inserts = 0;
  int     pops = 0;
  int     dropped = 0;
  bit     inserted_before;
  bit     inserted_earlier;
  bit     popped_before;

  int     cover_insert_pop;
  int     cover_insert_pop_full;
  int     cover_full;
  int     cover_strobe;
  int     cover_equal_time;
  int     cover_equal_key;
  int     cover_wrap;
  int     cover_saturated;
  int     cover_insert_after_pop;
  int     cover_pop_after_gap;

  function automatic longint window_of(longint t);
    return t / WINDOW;
  endfunction

  function automatic logic [AGE_BITS-1:0] age_at(longint arrival, longint at);
    longint crossed;
    crossed = window_of(at) - window_of(arrival);
    if (crossed > longint'(SATURATED)) begin
      return AGE_BITS'(SATURATED);
    end
    return AGE_BITS'(crossed);
  endfunction

  function automatic entry_t model_entry(int index);
    entry_t entry;
    entry.age        = age_at(model_arrival[index], now);
    entry.time_stamp = TIME_BITS'(model_arrival[index]);
    entry.rank       = model_rank[index];
    entry.session    = model_session[index];
    return entry;
  endfunction

  function automatic bit model_before(int a, int b);
    if (model_arrival[a] != model_arrival[b]) begin
      return model_arrival[a] < model_arrival[b];
    end
    if (model_rank[a] != model_rank[b]) begin
      return model_rank[a] < model_rank[b];
    end
    return model_session[a] < model_session[b];
  endfunction

  function automatic int model_first();
    int first;
    first = 0;
    for (int i = 1; i < count; i++) begin
      if (model_before(i, first)) begin
        first = i;
      end
    end
    return first;
  endfunction

  function automatic bit session_used(logic [SESSION_BITS-1:0] session);
    for (int i = 0; i < count; i++) begin
      if (model_session[i] == session) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic void model_remove(int index);
    count--;
    model_arrival[index] = model_arrival[count];
    model_rank[index]    = model_rank[count];
    model_session[index] = model_session[count];
  endfunction

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  function automatic void fail(string message);
    errors++;
    $display("ERROR at %0t: %s", $time, message);
    if (errors >= ERROR_STOP) begin
      $fatal(1, "SORTER FAIL: %0d errors", errors);
    end
  endfunction

  function automatic void check_head();
    entry_t expected;
    if (head_valid !== (count > 0)) begin
      fail($sformatf("head_valid %b with %0d entries", head_valid, count));
      return;
    end
    if (count == 0) begin
      return;
    end
    expected = model_entry(model_first());
    if (head_entry !== expected) begin
      fail($sformatf("head session %0d time %0d age %0d rank %0d, expected session %0d time %0d age %0d rank %0d",
                     head_entry.session, head_entry.time_stamp, head_entry.age, head_entry.rank,
                     expected.session, expected.time_stamp, expected.age, expected.rank));
    end
  endfunction

  // Every model entry must sit in exactly one place of the sorter, unchanged
  // apart from its age, and the sorter must hold nothing else.
  function automatic void check_contents();
    int     found [SESSIONS];
    int     held;
    int     index;
    entry_t entry;
    for (int s = 0; s < SESSIONS; s++) begin
      found[s] = -1;
    end
    for (int i = 0; i < count; i++) begin
      found[model_session[i]] = i;
    end
    held = 0;
    for (int c = 0; c < SESSIONS; c++) begin
      for (int k = 0; k < 2; k++) begin
        if ((k == 0) ? (probe_own_valid[c] === 1'b1) : (probe_temp_valid[c] === 1'b1)) begin
          entry = (k == 0) ? probe_own_entry[c] : probe_temp_entry[c];
          held++;
          index = found[entry.session];
          if (index < 0) begin
            fail($sformatf("cell %0d holds session %0d, which is not queued or is held twice", c, entry.session));
          end else if (entry !== model_entry(index)) begin
            fail($sformatf("cell %0d holds session %0d with time %0d age %0d, expected time %0d age %0d",
                           c, entry.session, entry.time_stamp, entry.age,
                           model_entry(index).time_stamp, model_entry(index).age));
          end
          if (index >= 0) begin
            found[entry.session] = -1;
          end
        end
      end
    end
    if (held != count) begin
      fail($sformatf("sorter holds %0d entries, model %0d", held, count));
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Ungated next state
  // ---------------------------------------------------------------------------

  // At every rising edge each register is predicted from the state before the
  // edge by the sorter's equations with every register clocked, and compared
  // at the falling edge. A gate that stays shut while its group would change,
  // even an empty cell's entry, fails here. While a mutant is forced the
  // differences are counted as catches instead of errors.
  logic   expect_own_valid  [SESSIONS];
  entry_t expect_own_entry  [SESSIONS];
  logic   expect_temp_valid [SESSIONS];
  entry_t expect_temp_entry [SESSIONS];
  logic   expect_hole       [SESSIONS];
  bit     reset_seen = 1'b0;
  bit     predicted  = 1'b0;
  bit     mutant     = 1'b0;
  int     catches;
  longint gate_open;
  longint gate_shut;

  function automatic entry_t aged(entry_t entry, logic strobe);
    entry_t older;
    older     = entry;
    older.age = age_advance(entry.age, strobe);
    return older;
  endfunction

  function automatic void predict();
    logic   move_valid;
    entry_t move_entry;
    logic   move_hole;
    logic   next_valid;
    entry_t next_entry;
    logic   first;
    logic   before_next;
    logic   moves_up;
    logic   takes;
    logic   keep_valid;
    entry_t keep_entry;

    // Head cell
    first       = key_earlier(insert_entry, head_entry);
    before_next = key_earlier(insert_entry, probe_own_entry[1]);
    moves_up    = pop && probe_own_valid[1] && (!insert_valid || !before_next);
    takes       = !pop && insert_valid && (!head_valid || first);
    if (moves_up) begin
      keep_valid = 1'b1;
      keep_entry = aged(probe_own_entry[1], age_strobe);
    end else if (pop || takes) begin
      keep_valid = insert_valid;
      keep_entry = aged(insert_entry, age_strobe);
    end else begin
      keep_valid = head_valid;
      keep_entry = aged(head_entry, age_strobe);
    end
    expect_own_valid[0] = reset ? 1'b0 : keep_valid;
    expect_own_entry[0] = keep_entry;
    move_hole           = moves_up;
    if (takes) begin
      move_valid = head_valid;
      move_entry = aged(head_entry, age_strobe);
    end else begin
      move_valid = insert_valid && (moves_up || !pop);
      move_entry = aged(insert_entry, age_strobe);
    end

    // Cells behind the head, each from its left cell's move
    for (int i = 1; i < SESSIONS; i++) begin
      next_valid = (i < SESSIONS - 1) ? probe_own_valid[i + 1] : 1'b0;
      next_entry = (i < SESSIONS - 1) ? probe_own_entry[i + 1] : '0;
      first      = key_earlier(probe_temp_entry[i], probe_hole[i] ? next_entry : probe_own_entry[i]);
      moves_up   = probe_hole[i] && next_valid && (!probe_temp_valid[i] || !first);
      takes      = !probe_hole[i] && probe_temp_valid[i] && (!probe_own_valid[i] || first);
      if (moves_up) begin
        keep_valid = 1'b1;
        keep_entry = aged(next_entry, age_strobe);
      end else if (probe_hole[i] || takes) begin
        keep_valid = probe_temp_valid[i];
        keep_entry = aged(probe_temp_entry[i], age_strobe);
      end else begin
        keep_valid = probe_own_valid[i];
        keep_entry = aged(probe_own_entry[i], age_strobe);
      end
      expect_own_valid[i]  = reset ? 1'b0 : keep_valid && !move_hole;
      expect_own_entry[i]  = keep_entry;
      expect_temp_valid[i] = reset ? 1'b0 : move_valid;
      expect_temp_entry[i] = move_entry;
      expect_hole[i]       = reset ? 1'b0 : move_hole;
      move_hole            = moves_up;
      if (takes) begin
        move_valid = probe_own_valid[i];
        move_entry = aged(probe_own_entry[i], age_strobe);
      end else begin
        move_valid = probe_temp_valid[i] && (moves_up || !probe_hole[i]);
        move_entry = aged(probe_temp_entry[i], age_strobe);
      end
    end
  endfunction

  function automatic void differs(int index, string name);
    if (mutant) begin
      catches++;
    end else begin
      fail($sformatf("cell %0d %s differs from its ungated next state", index, name));
    end
  endfunction

  function automatic void check_next_state();
    for (int i = 0; i < SESSIONS; i++) begin
      if (probe_own_valid[i] !== expect_own_valid[i]) begin
        differs(i, "own_valid");
      end
      if (probe_own_entry[i] !== expect_own_entry[i]) begin
        differs(i, "own_entry");
      end
      if (i > 0 && probe_temp_valid[i] !== expect_temp_valid[i]) begin
        differs(i, "temp_valid");
      end
      if (i > 0 && probe_temp_entry[i] !== expect_temp_entry[i]) begin
        differs(i, "temp_entry");
      end
      if (i > 0 && probe_hole[i] !== expect_hole[i]) begin
        differs(i, "hole");
      end
    end
  endfunction

  // The state is unknown until the first reset edge has cleared the flags.
  always @(posedge clk) begin
    predicted <= 1'b0;
    if (reset_seen) begin
      predict();
      predicted <= 1'b1;
      for (int i = 0; i < SESSIONS; i++) begin
        if (probe_enable[i] === 1'b1) begin
          gate_open++;
        end else begin
          gate_shut++;
        end
      end
    end
    if (reset === 1'b1) begin
      reset_seen <= 1'b1;
    end
  end

  always @(negedge clk) begin
    if (predicted) begin
      check_next_state();
    end
  end

  // ---------------------------------------------------------------------------
  // One cycle
  // ---------------------------------------------------------------------------

  // Inputs change at the falling edge, the model follows the rising edge and
  // the checks run at the next falling edge. The model is written by this
  // process alone.
  bit running = 1'b0;

  task automatic cycle(bit                      do_insert,
                       longint                  arrival,
                       logic [RANK_BITS-1:0]    rank,
                       logic [SESSION_BITS-1:0] session,
                       bit                      do_pop,
                       longint                  step);
    entry_t entry;
    longint later;

    later            = now + step;
    entry.age        = age_at(arrival, now);
    entry.time_stamp = TIME_BITS'(arrival);
    entry.rank       = rank;
    entry.session    = session;
    insert_valid     = do_insert;
    insert_entry     = entry;
    pop              = do_pop;
    age_strobe       = window_of(later) != window_of(now);
    if (!do_insert) begin
      insert_entry = ENTRY_BITS'(random64());
    end

    if (do_insert && do_pop) begin
      cover_insert_pop++;
      if (count == SESSIONS) begin
        cover_insert_pop_full++;
      end
    end
    if (do_insert && popped_before) begin
      cover_insert_after_pop++;
    end
    if (do_pop && inserted_earlier) begin
      cover_pop_after_gap++;
    end
    if (age_strobe) begin
      cover_strobe++;
    end
    if ((later >> TIME_BITS) != (now >> TIME_BITS)) begin
      cover_wrap++;
    end

    @(posedge clk);

    if (do_pop && count > 0) begin
      model_remove(model_first());
      pops++;
    end
    if (do_insert) begin
      for (int i = 0; i < count; i++) begin
        if (model_arrival[i] == arrival) begin
          cover_equal_time++;
          if (model_rank[i] == rank) begin
            cover_equal_key++;
          end
        end
      end
      if (int'(entry.age) == SATURATED) begin
        cover_saturated++;
      end
      model_arrival[count] = arrival;
      model_rank[count]    = rank;
      model_session[count] = session;
      count++;
      inserts++;
    end
    if (count == SESSIONS) begin
      cover_full++;
    end
    inserted_earlier = inserted_before;
    inserted_before  = do_insert;
    popped_before    = do_pop;
    now              = later;

    @(negedge clk);
  endtask

  always @(negedge clk) begin
    if (running) begin
      check_head();
      check_contents();
    end
  end

  task automatic idle(int cycles);
    for (int i = 0; i < cycles; i++) begin
      cycle(1'b0, 0, 0, 0, 1'b0, 1);
    end
  endtask

  task automatic insert(longint arrival, logic [RANK_BITS-1:0] rank, logic [SESSION_BITS-1:0] session);
    cycle(1'b1, arrival, rank, session, 1'b0, 1);
  endtask

  task automatic drain();
    idle(1);
    while (count > 0) begin
      cycle(1'b0, 0, 0, 0, 1'b1, 1);
      idle(1);
    end
    idle(SESSIONS + 2);
  endtask

  task automatic start(longint start_time);
    reset            = 1'b1;
    insert_valid     = 1'b0;
    pop              = 1'b0;
    age_strobe       = 1'b0;
    dropped         += count;
    count            = 0;
    now              = start_time;
    inserted_before  = 1'b0;
    inserted_earlier = 1'b0;
    popped_before    = 1'b0;
    running          = 1'b0;
    repeat (3) @(posedge clk);
    @(negedge clk);
    reset   = 1'b0;
    running = 1'b1;
  endtask

  // ---------------------------------------------------------------------------
  // Random traffic
  // ---------------------------------------------------------------------------

  // Arrivals reach back far enough to be saturated, and stay within 2^23 - 1
  // ticks of every queued entry, where the wrapped compare is exact, so that
  // two saturated entries keep the order of their arrivals.
  function automatic longint pick_arrival(bit do_pop);
    longint low;
    longint high;
    longint arrival;
    int     skip;
    int     mode;

    skip = do_pop ? model_first() : -1;
    low  = now - HORIZON;
    high = now;
    for (int i = 0; i < count; i++) begin
      if (i != skip) begin
        if (model_arrival[i] - SPAN > low) begin
          low = model_arrival[i] - SPAN;
        end
        if (model_arrival[i] + SPAN < high) begin
          high = model_arrival[i] + SPAN;
        end
      end
    end

    mode = int'(below(100));
    if (mode < 45) begin
      arrival = now - below(16);
    end else if (mode < 65 && count > 0) begin
      arrival = model_arrival[int'(below(longint'(count)))];
    end else if (mode < 80) begin
      arrival = low + below(high - low + 1);
    end else if (mode < 90) begin
      arrival = high - below(4);
    end else begin
      arrival = low + below(4);
    end

    if (arrival < low) begin
      arrival = low;
    end
    if (arrival > high) begin
      arrival = high;
    end
    return arrival;
  endfunction

  function automatic logic [SESSION_BITS-1:0] pick_session(bit do_pop);
    logic [SESSION_BITS-1:0] session;
    logic [SESSION_BITS-1:0] popped;
    popped = do_pop ? model_session[model_first()] : '0;
    session = SESSION_BITS'(below(SESSIONS));
    forever begin
      if (!session_used(session) || (do_pop && session == popped)) begin
        return session;
      end
      session = (session == SESSION_BITS'(SESSIONS - 1)) ? '0 : session + 1'b1;
    end
  endfunction

  function automatic logic [RANK_BITS-1:0] pick_rank();
    case (below(4))
      0:       return 8'd0;
      1:       return 8'd255;
      2:       return RANK_BITS'(below(3));
      default: return RANK_BITS'(random64());
    endcase
  endfunction

  task automatic random_traffic(int cycles);
    int     insert_percent;
    int     pop_percent;
    int     fast_percent;
    int     phase_left;
    bit     do_insert;
    bit     do_pop;
    longint step;
    longint arrival;
    logic [SESSION_BITS-1:0] session;

    phase_left = 0;
    for (int c = 0; c < cycles; c++) begin
      if (phase_left == 0) begin
        phase_left     = 200 + int'(below(800));
        insert_percent = int'(below(4)) * 30 + 5;
        pop_percent    = int'(below(4)) * 30 + 5;
        fast_percent   = chance(50) ? 0 : int'(below(3)) * 20 + 5;
      end
      phase_left--;

      do_pop    = count > 0 && !inserted_before && !popped_before && chance(pop_percent);
      do_insert = (count < SESSIONS || do_pop) && chance(insert_percent);
      step      = chance(fast_percent) ? below(WINDOW) : below(3);
      arrival   = 0;
      session   = '0;
      if (do_insert) begin
        arrival = pick_arrival(do_pop);
        session = pick_session(do_pop);
      end
      cycle(do_insert, arrival, pick_rank(), session, do_pop, step);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Directed cases
  // ---------------------------------------------------------------------------

  // Cells 0 to 2 hold 5, 10 and 20, then 50 is inserted. The pop with the
  // insertion of 100 must wait one cycle, and all five then leave in order.
  task automatic pop_after_insertion(bit back_to_back);
    start(1000);
    insert(20, 8'd1, 6'd2);
    insert(10, 8'd1, 6'd1);
    insert(5, 8'd1, 6'd0);
    idle(4);
    insert(50, 8'd1, 6'd3);
    if (!back_to_back) begin
      idle(1);
    end
    cycle(1'b1, 100, 8'd1, 6'd4, 1'b1, 1);
    idle(4);
    drain();
  endtask

  // One entry per session inserted latest first, so that every insertion wave
  // runs to the end of the queue, then a pop with an insertion while full.
  task automatic full_queue();
    longint base;
    start(64'd5 << TIME_BITS);
    base = now;
    for (int s = 0; s < SESSIONS; s++) begin
      insert(base - longint'(s), 8'(s), SESSION_BITS'(s));
    end
    idle(SESSIONS);
    cycle(1'b1, now - 3, 8'd7, SESSION_BITS'(SESSIONS - 1), 1'b1, 1);
    idle(1);
    cycle(1'b1, now - 200, 8'd0, SESSION_BITS'(SESSIONS - 2), 1'b1, 1);
    idle(1);
    drain();
  endtask

  // A reset lands while an insertion wave and a hole are both in the line,
  // and an insertion follows in the first cycle after it.
  task automatic reset_in_traffic();
    longint base;
    int     busy;
    start(64'd7 << TIME_BITS);
    base = now;
    for (int s = 0; s < 12; s++) begin
      insert(base - longint'(s), 8'(s), SESSION_BITS'(s));
    end
    idle(12);
    cycle(1'b1, base - 20, 8'd3, 6'd20, 1'b0, 1);
    idle(2);
    cycle(1'b0, 0, 0, 0, 1'b1, 1);
    idle(1);
    cycle(1'b1, base - 2, 8'd9, 6'd21, 1'b0, 1);
    idle(2);
    busy = 0;
    for (int i = 1; i < SESSIONS; i++) begin
      busy += int'(probe_temp_valid[i] === 1'b1 || probe_hole[i] === 1'b1);
    end
    if (busy < 2) begin
      fail($sformatf("reset in traffic finds %0d busy cells", busy));
    end
    start(now);
    insert(now - 5, 8'd1, 6'd30);
    insert(now - 9, 8'd2, 6'd31);
    idle(4);
    drain();
  endtask

  // A saturated entry waits ahead of the first entry of a close pair, which
  // it met while the pair was younger, and the second entry of the pair is
  // inserted with the pair's age, 5 ticks after the first and then before. The
  // pair must leave in arrival order, whatever the sorter does with the
  // saturated entry. The pair arrives 3 * 2^21 ticks before a boundary at a
  // multiple of 2^23, which keeps it below saturation, and the saturated
  // entry 0x1C00000 ticks before the pair, where the wrapped compare puts
  // the pair first.
  task automatic saturated_pair();
    localparam longint BOUNDARY = 64'd11 << TIME_BITS;
    localparam longint PAIR     = BOUNDARY - 3 * (64'd1 << 21) + 100;
    localparam longint FAR      = PAIR - 64'h1C0_0000;
    int order [$];

    for (int later = 1; later >= 0; later--) begin
      longint second;
      int     first_cell;
      int     second_cell;
      int     first_out;
      int     second_out;
      second = later == 1 ? PAIR + 5 : PAIR - 5;
      start(BOUNDARY - 20);
      insert(FAR, 8'd0, 6'd10);
      insert(PAIR, 8'd0, 6'd11);
      idle(20);
      insert(second, 8'd0, 6'd12);
      idle(4);
      $display("SORTER saturated_pair: saturated entry age %0d, pair age %0d, second entry %0d ticks from the first",
               age_at(FAR, now), age_at(PAIR, now), second - PAIR);
      if (int'(age_at(FAR, now)) != SATURATED || int'(age_at(PAIR, now)) == SATURATED
          || window_of(now) == window_of(BOUNDARY - 1)) begin
        fail("saturated pair: ages outside the case");
      end

      // Places in the line
      first_cell  = -1;
      second_cell = -1;
      for (int c = 0; c < SESSIONS; c++) begin
        if (probe_own_valid[c] === 1'b1 && probe_own_entry[c].session == 6'd11) begin
          first_cell = c;
        end
        if (probe_own_valid[c] === 1'b1 && probe_own_entry[c].session == 6'd12) begin
          second_cell = c;
        end
      end
      if ((first_cell < second_cell) != (later == 1)) begin
        fail($sformatf("saturated pair: the entry %0d ticks from the first sits in cell %0d, the first in cell %0d",
                       second - PAIR, second_cell, first_cell));
      end

      // Order of leaving
      order.delete();
      idle(1);
      while (count > 0) begin
        order.push_back(int'(head_entry.session));
        cycle(1'b0, 0, 0, 0, 1'b1, 1);
        idle(1);
      end
      first_out  = -1;
      second_out = -1;
      foreach (order[i]) begin
        first_out  = order[i] == 11 ? i : first_out;
        second_out = order[i] == 12 ? i : second_out;
      end
      if ((first_out < second_out) != (later == 1)) begin
        fail($sformatf("saturated pair: the entry %0d ticks from the first leaves at place %0d, the first at place %0d",
                       second - PAIR, second_out, first_out));
      end
    end
  endtask

  // Each mutant weakens one gate enable while traffic passes its cell, and
  // the next-state check must catch it. The last mutant opens on an
  // insertion or a pop in the same cycle, which misses the wave or hole that
  // reaches the cell cycles later.
  task automatic gate_mutants();
    string names [3] = '{"head_without_pop", "cell_shut", "cell_on_port_action"};
    foreach (names[m]) begin
      start(64'd9 << TIME_BITS);
      running = 1'b0;
      mutant  = 1'b1;
      catches = 0;
      case (m)
        0:       force dut.head_enable = insert_valid || age_strobe;
        1:       force dut.cells[5].u_cell.own_enable = 1'b0;
        default: force dut.cells[5].u_cell.own_enable = insert_valid || pop || age_strobe;
      endcase
      for (int s = 0; s < 10; s++) begin
        insert(now - longint'(s), 8'(s), SESSION_BITS'(s));
      end
      idle(12);
      drain();
      release dut.head_enable;
      release dut.cells[5].u_cell.own_enable;
      mutant = 1'b0;
      $display("SORTER mutant %s: %0d differences caught", names[m], catches);
      if (catches == 0) begin
        fail($sformatf("mutant %s of a gate enable was not caught", names[m]));
      end
    end
    start(1000);
  endtask

  // The hub rules are broken on purpose, and the sorter's own assertion must
  // stop the run before the end of the task.
  task automatic pop_twice();
    start(1000);
    insert(30, 8'd0, 6'd0);
    insert(20, 8'd0, 6'd1);
    insert(10, 8'd0, 6'd2);
    idle(4);
    cycle(1'b0, 0, 0, 0, 1'b1, 1);
    cycle(1'b0, 0, 0, 0, 1'b1, 1);
    idle(4);
    fail("a pop in two consecutive cycles was accepted");
  endtask

  task automatic overflow();
    longint base;
    start(64'd5 << TIME_BITS);
    base = now;
    for (int s = 0; s < SESSIONS; s++) begin
      insert(base - longint'(s), 8'd0, SESSION_BITS'(s));
    end
    running = 1'b0;
    insert(base - longint'(SESSIONS), 8'd0, 6'd0);
    idle(SESSIONS + 2);
    fail("an entry past the last cell was accepted");
  endtask

  // ---------------------------------------------------------------------------
  // Run
  // ---------------------------------------------------------------------------

  string       test;
  longint      seed;
  int          cycles;

  initial begin
    if (!$value$plusargs("test=%s", test)) begin
      test = "random";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("cycles=%d", cycles)) begin
      cycles = 200000;
    end
    random_state = random_state ^ (64'(seed) * 64'hD1B5_4A32_D192_ED03);
    if (random_state == 0) begin
      random_state = 64'h1;
    end

    case (test)
      "random": begin
        start((64'd3 << TIME_BITS) - 3000);
        random_traffic(cycles);
        drain();
        $display("COVER insert_pop %0d insert_pop_full %0d full %0d strobe %0d wrap %0d",
                 cover_insert_pop, cover_insert_pop_full, cover_full, cover_strobe, cover_wrap);
        $display("COVER equal_time %0d equal_key %0d saturated %0d insert_after_pop %0d pop_after_gap %0d",
                 cover_equal_time, cover_equal_key, cover_saturated, cover_insert_after_pop, cover_pop_after_gap);
        $display("COVER gate_open %0d gate_shut %0d", gate_open, gate_shut);
        if (cover_insert_pop == 0 || cover_insert_pop_full == 0 || cover_full == 0 ||
            cover_strobe == 0 || cover_wrap == 0 || cover_equal_time == 0 ||
            cover_equal_key == 0 || cover_saturated == 0 || cover_insert_after_pop == 0 ||
            cover_pop_after_gap == 0 || gate_open == 0 || gate_shut == 0) begin
          fail("a coverage goal was not reached");
        end
      end
      "pop_after_insertion": begin
        pop_after_insertion(1'b0);
      end
      "pop_after_insertion_back_to_back": begin
        pop_after_insertion(1'b1);
      end
      "saturated_pair": begin
        saturated_pair();
      end
      "full_queue": begin
        full_queue();
        reset_in_traffic();
        gate_mutants();
      end
      "pop_twice": begin
        pop_twice();
      end
      "overflow": begin
        overflow();
      end
      default: begin
        fail($sformatf("unknown test %s", test));
      end
    endcase

    if (inserts != pops + dropped) begin
      fail($sformatf("%0d insertions but %0d pops and %0d dropped by a reset", inserts, pops, dropped));
    end
    $display("SORTER %s: test %s seed %0d, %0d insertions, %0d pops, %0d errors",
             errors == 0 ? "PASS" : "FAIL", test, seed, inserts, pops, errors);
    if (errors != 0) begin
      $fatal(1, "SORTER FAIL");
    end
    $finish;
  end

endmodule
