// -----------------------------------------------------------------------------
// insert_arbiter_tb.sv: insert arbiter grant order, ranks and ages
// -----------------------------------------------------------------------------

module insert_arbiter_tb;
  import seq_pkg::*;

  localparam int SOURCES    = PORTS + 1;
  localparam int WALKER     = PORTS;
  localparam int RANDOM_RUN = 20000;
  localparam int TIE_TRIALS = 4000;

  // ---------------------------------------------------------------------------
  // Device under test
  // ---------------------------------------------------------------------------

  logic   clk = 1'b0;
  logic   reset = 1'b1;
  logic   age_strobe = 1'b0;
  logic   commit_load   [PORTS];
  entry_t commit_entry  [PORTS];
  logic   commit_cancel [PORTS];
  logic   commit_held   [PORTS];
  logic   walker_load = 1'b0;
  entry_t walker_entry = '0;
  logic   walker_cancel = 1'b0;
  logic   walker_held;
  logic   grant_take = 1'b0;
  logic   grant_valid;
  entry_t grant_entry;
  logic   grant_walker;
  logic [PORT_BITS-1:0] grant_port;
  logic   reinsert_load = 1'b0;
  entry_t reinsert_entry = '0;
  logic   reinsert_take = 1'b0;
  logic   reinsert_valid;
  entry_t reinsert_request;

  always #5 clk = !clk;

  seq_insert_arbiter dut (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (1'b0),
    .age_strobe       (age_strobe),
    .commit_load      (commit_load),
    .commit_entry     (commit_entry),
    .commit_cancel    (commit_cancel),
    .commit_held      (commit_held),
    .walker_load      (walker_load),
    .walker_entry     (walker_entry),
    .walker_cancel    (walker_cancel),
    .walker_held      (walker_held),
    .grant_take       (grant_take),
    .grant_valid      (grant_valid),
    .grant_entry      (grant_entry),
    .grant_walker     (grant_walker),
    .grant_port       (grant_port),
    .reinsert_load    (reinsert_load),
    .reinsert_entry   (reinsert_entry),
    .reinsert_take    (reinsert_take),
    .reinsert_valid   (reinsert_valid),
    .reinsert_request (reinsert_request)
  );

  // ---------------------------------------------------------------------------
  // Random numbers
  // ---------------------------------------------------------------------------

  logic [63:0] random_state = 64'h2545_F491_4F6C_DD1D;

  function automatic logic [63:0] random64();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state;
  endfunction

  function automatic int below(int limit);
    return int'(random64() % 64'(limit));
  endfunction

  // ---------------------------------------------------------------------------
  // Model
  // ---------------------------------------------------------------------------

  // Keys are built from an arrival generation (the strobe count at arrival),
  // so that a higher age always means an earlier arrival, as at the ports.
  int     cycle = 0;
  int     generation = 0;
  int     errors = 0;
  bit     live       [SOURCES];
  int     arrived    [SOURCES];
  int     born       [SOURCES];
  entry_t model      [SOURCES];
  bit     rank_known [SOURCES];
  bit     took_last = 1'b0;
  int     grants_checked = 0;
  int     most_waiting = 0;

  function automatic logic [AGE_BITS-1:0] age_of(int birth);
    return (generation - birth) >= 3 ? 2'd3 : AGE_BITS'(generation - birth);
  endfunction

  function automatic entry_t new_key(int birth, int offset, int session);
    entry_t key;
    key            = '0;
    key.age        = age_of(birth);
    key.time_stamp = TIME_BITS'(birth * (1 << AGE_STROBE_BIT) + offset);
    key.session    = SESSION_BITS'(session);
    return key;
  endfunction

  function automatic bit session_free(int session);
    for (int i = 0; i < SOURCES; i++) begin
      if (live[i] && int'(model[i].session) == session) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic bit busy();
    for (int i = 0; i < SOURCES; i++) begin
      if (live[i]) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Two saturated keys born 4 or more generations apart lie 2^23 ticks or
  // more apart, where the order is not exact, so births stay within 3.
  function automatic int pick_birth();
    int low;
    int high;
    low  = generation - 3;
    high = generation;
    for (int i = 0; i < SOURCES; i++) begin
      if (live[i]) begin
        low  = born[i] - 3 > low ? born[i] - 3 : low;
        high = born[i] + 3 < high ? born[i] + 3 : high;
      end
    end
    return low > high ? -1 : low + below(high - low + 1);
  endfunction

  task automatic fail(string message);
    errors++;
    if (errors <= 10) begin
      $display("cycle %0d: %s", cycle, message);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Checks of one cycle
  // ---------------------------------------------------------------------------

  task automatic check_grant();
    int source;
    int crowd;
    bit settled_any;
    for (int i = 0; i < SOURCES; i++) begin
      if (live[i] && rank_known[i] == 1'b0 && arrived[i] <= cycle) begin
        model[i].rank = dut.request[i].rank;
        rank_known[i] = 1'b1;
      end
    end

    settled_any = 1'b0;
    for (int i = 0; i < SOURCES; i++) begin
      settled_any |= live[i] && arrived[i] <= cycle - 2;
    end

    if (took_last) begin
      if (grant_valid) begin
        fail("grant shown in the cycle after a take");
      end
      return;
    end
    if (grant_valid != settled_any) begin
      fail($sformatf("grant_valid %0b, expected %0b valid %p settled %p wins %b", grant_valid, settled_any, dut.valid, dut.settled, dut.wins));
      return;
    end
    if (!grant_valid) begin
      return;
    end

    source = grant_walker ? WALKER : int'(grant_port);
    grants_checked++;
    crowd = 0;
    for (int i = 0; i < SOURCES; i++) begin
      crowd += (live[i] && arrived[i] <= cycle - 2) ? 1 : 0;
    end
    most_waiting = crowd > most_waiting ? crowd : most_waiting;
    if (!live[source]) begin
      fail($sformatf("grant of empty source %0d", source));
      return;
    end
    if (grant_entry !== model[source]) begin
      fail($sformatf("grant of source %0d is %h, model %h", source, grant_entry, model[source]));
    end
    for (int i = 0; i < SOURCES; i++) begin
      if (i != source && live[i] && arrived[i] <= cycle - 2 && !key_earlier(grant_entry, model[i])) begin
        fail($sformatf("grant of source %0d passes earlier source %0d", source, i));
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Stimulus of one cycle
  // ---------------------------------------------------------------------------

  task automatic drive(int load_percent, int take_percent, int strobe_percent);
    int  session;
    bit  cancelled;
    bit  left [SOURCES];
    grant_take = grant_valid && !took_last && below(100) < take_percent;
    if (grant_take) begin
      live[grant_walker ? WALKER : int'(grant_port)] = 1'b0;
    end

    // A cancel of a waiting request, as a flush does
    cancelled = 1'b0;
    for (int i = 0; i < SOURCES; i++) begin
      logic cut;
      cut     = live[i] && below(1000) < 5;
      left[i] = cut;
      if (cut) begin
        live[i]   = 1'b0;
        cancelled = 1'b1;
      end
      if (i == WALKER) begin
        walker_cancel = cut;
      end else begin
        commit_cancel[i] = cut;
      end
    end
    took_last = grant_take || cancelled;

    for (int i = 0; i < SOURCES; i++) begin
      entry_t key;
      logic   load;
      int     birth;
      key     = '0;
      load    = 1'b0;
      session = (i == WALKER) ? below(SESSIONS) : i * SESSIONS_PER_PORT + below(SESSIONS_PER_PORT);
      birth   = pick_birth();
      if (!live[i] && !left[i] && !(grant_take && i == (grant_walker ? WALKER : int'(grant_port)))
          && session_free(session) && birth >= 0 && below(100) < load_percent) begin
        born[i]       = birth;
        key           = new_key(birth, below(8), session);
        load          = 1'b1;
        live[i]       = 1'b1;
        arrived[i]    = cycle + 1;
        model[i]      = key;
        rank_known[i] = 1'b0;
      end
      if (i == WALKER) begin
        walker_load  = load;
        walker_entry = key;
      end else begin
        commit_load[i]  = load;
        commit_entry[i] = key;
      end
    end

    age_strobe = below(100) < strobe_percent;
  endtask

  task automatic step();
    @(posedge clk);
    cycle++;
    if (age_strobe) begin
      generation++;
      for (int i = 0; i < SOURCES; i++) begin
        model[i].age = age_advance(model[i].age, 1'b1);
      end
    end
    #1;
  endtask

  // ---------------------------------------------------------------------------
  // Tests
  // ---------------------------------------------------------------------------

  task automatic random_run();
    for (int n = 0; n < RANDOM_RUN; n++) begin
      check_grant();
      drive(n % 2000 < 1000 ? 30 : 70, n % 3000 < 1500 ? 60 : 20, 3);
      step();
    end
  endtask

  // Ports 0 and 7 present equal keys in one cycle; the rank alone decides.
  task automatic tie_run();
    int port0_first;
    port0_first = 0;
    for (int trial = 0; trial < TIE_TRIALS; trial++) begin
      int taken;
      commit_load[0]  = 1'b1;
      commit_entry[0] = new_key(generation, 5, 0);
      commit_load[7]  = 1'b1;
      commit_entry[7] = new_key(generation, 5, 7 * SESSIONS_PER_PORT + 7);
      age_strobe      = 1'b0;
      step();
      commit_load[0] = 1'b0;
      commit_load[7] = 1'b0;
      taken = 0;
      while (taken < 2) begin
        grant_take = 1'b0;
        if (grant_valid && !took_last) begin
          if (taken == 0 && grant_port == 0) begin
            port0_first++;
          end
          grant_take = 1'b1;
          taken++;
        end
        took_last = grant_take;
        step();
      end
      grant_take = 1'b0;
      took_last  = 1'b0;
      step();
    end
    $display("ties: port 0 first in %0d of %0d", port0_first, TIE_TRIALS);
    if (port0_first < TIE_TRIALS * 46 / 100 || port0_first > TIE_TRIALS * 54 / 100) begin
      fail("tie breaks favour one port");
    end
  endtask

  task automatic reinsert_run();
    entry_t key;
    logic [RANK_BITS-1:0] ranks [2];
    for (int n = 0; n < 2; n++) begin
      key            = new_key(generation, 3, 9);
      key.age        = 2'd1;
      reinsert_entry = key;
      reinsert_load  = 1'b1;
      age_strobe     = 1'b1;
      step();
      reinsert_load = 1'b0;
      age_strobe    = 1'b0;
      if (!reinsert_valid || reinsert_request.age != 2'd2 || reinsert_request.time_stamp != key.time_stamp) begin
        fail("re-insertion request not loaded with its aged key");
      end
      ranks[n] = reinsert_request.rank;
      age_strobe = 1'b1;
      step();
      age_strobe = 1'b0;
      if (reinsert_request.age != 2'd3) begin
        fail("re-insertion request does not follow the strobe");
      end
      reinsert_take = 1'b1;
      step();
      reinsert_take = 1'b0;
      if (reinsert_valid) begin
        fail("re-insertion request not cleared by its take");
      end
      repeat (3) step();
    end
    if (ranks[0] == ranks[1] && ranks[0] == 8'd0) begin
      fail("re-insertion ranks not drawn");
    end
  endtask

  // Three saturated keys a third of the time circle apart precede one
  // another in a ring; one of them must still be granted.
  task automatic ring_run();
    for (int i = 0; i < 3; i++) begin
      commit_load[i]             = 1'b1;
      commit_entry[i]            = new_key(generation, 0, i * SESSIONS_PER_PORT);
      commit_entry[i].age        = 2'd3;
      commit_entry[i].time_stamp = TIME_BITS'(i * 24'h55_5555);
    end
    step();
    for (int i = 0; i < 3; i++) begin
      commit_load[i] = 1'b0;
    end
    for (int taken = 0; taken < 3;) begin
      int waited;
      waited = 0;
      while (!grant_valid || took_last) begin
        grant_take = 1'b0;
        took_last  = 1'b0;
        step();
        waited++;
        if (waited > 4) begin
          fail("no grant among keys that precede one another in a ring");
          return;
        end
      end
      grant_take = 1'b1;
      took_last  = 1'b1;
      taken++;
      step();
    end
    grant_take = 1'b0;
    took_last  = 1'b0;
    repeat (3) step();
  endtask

  initial begin
    for (int i = 0; i < PORTS; i++) begin
      commit_load[i]   = 1'b0;
      commit_entry[i]  = '0;
      commit_cancel[i] = 1'b0;
    end
    for (int i = 0; i < SOURCES; i++) begin
      live[i]       = 1'b0;
      rank_known[i] = 1'b0;
    end
    repeat (3) @(posedge clk);
    #1 reset = 1'b0;
    generation = 8;

    random_run();
    for (int i = 0; i < PORTS; i++) begin
      commit_cancel[i] = 1'b0;
    end
    walker_cancel = 1'b0;
    $display("random run: %0d grants checked, at most %0d settled requests", grants_checked, most_waiting);
    for (int i = 0; i < PORTS; i++) begin
      commit_load[i] = 1'b0;
    end
    walker_load = 1'b0;
    while (busy()) begin
      grant_take = grant_valid && !took_last;
      if (grant_take) begin
        live[grant_walker ? WALKER : int'(grant_port)] = 1'b0;
      end
      took_last = grant_take;
      step();
    end
    grant_take = 1'b0;
    took_last  = 1'b0;
    repeat (3) step();
    tie_run();
    ring_run();
    reinsert_run();

    if (errors != 0) begin
      $fatal(1, "INSERT_ARBITER FAIL: %0d errors", errors);
    end
    $display("INSERT_ARBITER PASS");
    $finish;
  end

  initial begin
    #5000000;
    $fatal(1, "INSERT_ARBITER FAIL: watchdog");
  end

endmodule
