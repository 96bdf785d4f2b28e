// -----------------------------------------------------------------------------
// insert_arbiter_tb.sv: insert arbiter grant order, ranks and ages
// -----------------------------------------------------------------------------

module insert_arbiter_tb;
  import seq_pkg::*;

  localparam int     SOURCES    = PORTS + 1;
  localparam int     WALKER     = PORTS;
  localparam int     RANDOM_RUN = 20000;
  localparam int     TIE_TRIALS = 4000;
  localparam int     SATURATED  = (1 << AGE_BITS) - 1;
  localparam longint WINDOW     = 64'd1 << AGE_STROBE_BIT;
  localparam longint SPAN       = (64'd1 << (TIME_BITS - 1)) - 1;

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

  // Keys are built from an arrival tick, and their age from the generation
  // (the strobe count) of that tick, so that a higher age always means an
  // earlier arrival, as at the ports.
  int     cycle = 0;
  int     generation = 0;
  int     errors = 0;
  bit     live       [SOURCES];
  int     arrived    [SOURCES];
  longint stamp      [SOURCES];
  entry_t model      [SOURCES];
  bit     rank_known [SOURCES];
  bit     took_last = 1'b0;
  int     grants_checked = 0;
  int     saturated_grants = 0;
  int     most_waiting = 0;

  function automatic logic [AGE_BITS-1:0] age_of(longint arrival);
    longint crossed;
    crossed = longint'(generation) - arrival / WINDOW;
    return crossed >= longint'(SATURATED) ? AGE_BITS'(SATURATED) : AGE_BITS'(crossed);
  endfunction

  function automatic entry_t new_key(longint arrival, int session);
    entry_t key;
    key            = '0;
    key.age        = age_of(arrival);
    key.time_stamp = TIME_BITS'(arrival);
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

  // Arrivals of every age up to saturation and beyond, each within 2^23 - 1
  // ticks of every waiting key. Saturated keys then compare by arrival too,
  // and a key that saturates while it waits keeps its place. Most arrivals
  // lie in the first ticks of their generation, so that times often tie.
  function automatic bit pick_arrival(output longint arrival);
    longint low;
    longint high;
    low  = (longint'(generation) - longint'(below(SATURATED + 2))) * WINDOW;
    high = low + WINDOW - 1;
    for (int i = 0; i < SOURCES; i++) begin
      if (live[i]) begin
        low  = stamp[i] - SPAN > low ? stamp[i] - SPAN : low;
        high = stamp[i] + SPAN < high ? stamp[i] + SPAN : high;
      end
    end
    arrival = low;
    if (low > high) begin
      return 1'b0;
    end
    if (below(4) != 0 && high - low >= 8) begin
      arrival = low + longint'(below(8));
    end else begin
      arrival = low + longint'(random64() % 64'(high - low + 1));
    end
    return 1'b1;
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

  function automatic bit settled_now(int source);
    return live[source] && arrived[source] <= cycle - 2;
  endfunction

  // The earliest settled request. Where saturated keys precede one another
  // in a ring and none is earliest, the lowest-numbered settled request with
  // a saturated key, and where none is saturated the lowest-numbered one.
  function automatic int expected_source();
    int lowest;
    int lowest_saturated;
    lowest           = -1;
    lowest_saturated = -1;
    for (int i = 0; i < SOURCES; i++) begin
      bit earliest;
      if (!settled_now(i)) begin
        continue;
      end
      earliest = 1'b1;
      for (int j = 0; j < SOURCES; j++) begin
        if (j != i && settled_now(j) && !key_earlier(model[i], model[j])) begin
          earliest = 1'b0;
        end
      end
      if (earliest) begin
        return i;
      end
      lowest           = lowest < 0 ? i : lowest;
      lowest_saturated = (lowest_saturated < 0 && int'(model[i].age) == SATURATED) ? i : lowest_saturated;
    end
    return lowest_saturated >= 0 ? lowest_saturated : lowest;
  endfunction

  task automatic check_grant();
    int source;
    int expected;
    int crowd;
    bit settled_any;
    for (int i = 0; i < SOURCES; i++) begin
      if (live[i] && rank_known[i] == 1'b0 && arrived[i] <= cycle) begin
        model[i].rank = dut.request[i].rank;
        rank_known[i] = 1'b1;
      end
    end

    settled_any = 1'b0;
    crowd       = 0;
    for (int i = 0; i < SOURCES; i++) begin
      settled_any |= settled_now(i);
      crowd       += settled_now(i) ? 1 : 0;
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
    saturated_grants += int'(grant_entry.age) == SATURATED ? 1 : 0;
    most_waiting = crowd > most_waiting ? crowd : most_waiting;
    if (!live[source]) begin
      fail($sformatf("grant of empty source %0d", source));
      return;
    end
    if (grant_entry !== model[source]) begin
      fail($sformatf("grant of source %0d is %h, model %h", source, grant_entry, model[source]));
    end
    expected = expected_source();
    if (source != expected) begin
      fail($sformatf("grant of source %0d with age %0d, expected source %0d with age %0d", source, model[source].age,
                     expected, model[expected].age));
    end
  endtask

  // A request placed straight into a source's register, as in the directed runs
  task automatic load_source(int source, entry_t key);
    live[source]       = 1'b1;
    arrived[source]    = cycle + 1;
    model[source]      = key;
    rank_known[source] = 1'b0;
    if (source == WALKER) begin
      walker_load  = 1'b1;
      walker_entry = key;
    end else begin
      commit_load[source]  = 1'b1;
      commit_entry[source] = key;
    end
  endtask

  // Takes every grant as soon as it is shown, checking each, until no request
  // waits
  task automatic take_all(int limit);
    int waited;
    waited = 0;
    while (busy() && waited < limit) begin
      check_grant();
      grant_take = grant_valid && !took_last;
      if (grant_take) begin
        live[grant_walker ? WALKER : int'(grant_port)] = 1'b0;
      end
      took_last = grant_take;
      step();
      waited++;
    end
    if (busy()) begin
      fail($sformatf("requests still waiting after %0d cycles", limit));
    end
    grant_take = 1'b0;
    took_last  = 1'b0;
    repeat (3) step();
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
      longint arrival;
      bit     placed;
      key     = '0;
      load    = 1'b0;
      session = (i == WALKER) ? below(SESSIONS) : i * SESSIONS_PER_PORT + below(SESSIONS_PER_PORT);
      placed  = pick_arrival(arrival);
      if (!live[i] && !left[i] && !(grant_take && i == (grant_walker ? WALKER : int'(grant_port)))
          && session_free(session) && placed && below(100) < load_percent) begin
        stamp[i]      = arrival;
        key           = new_key(arrival, session);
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
      commit_entry[0] = new_key(longint'(generation) * WINDOW + 5, 0);
      commit_load[7]  = 1'b1;
      commit_entry[7] = new_key(longint'(generation) * WINDOW + 5, 7 * SESSIONS_PER_PORT + 7);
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

  // The re-insertion request ages with the strobe up to saturation, and no
  // further
  task automatic reinsert_run();
    entry_t key;
    logic [RANK_BITS-1:0] ranks [2];
    for (int n = 0; n < 2; n++) begin
      key            = new_key(longint'(generation) * WINDOW + 3, 9);
      key.age        = AGE_BITS'(SATURATED - 2);
      reinsert_entry = key;
      reinsert_load  = 1'b1;
      age_strobe     = 1'b1;
      step();
      reinsert_load = 1'b0;
      age_strobe    = 1'b0;
      if (!reinsert_valid || reinsert_request.age != AGE_BITS'(SATURATED - 1)
          || reinsert_request.time_stamp != key.time_stamp) begin
        fail("re-insertion request not loaded with its aged key");
      end
      ranks[n] = reinsert_request.rank;
      for (int strobe = 0; strobe < 2; strobe++) begin
        age_strobe = 1'b1;
        step();
        age_strobe = 1'b0;
        if (reinsert_request.age != AGE_BITS'(SATURATED)) begin
          fail($sformatf("re-insertion request has age %0d after strobe %0d, not %0d", reinsert_request.age,
                         strobe + 2, SATURATED));
        end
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

  function automatic entry_t saturated_key(int third, int session);
    entry_t key;
    key            = new_key(longint'(generation) * WINDOW, session);
    key.age        = AGE_BITS'(SATURATED);
    key.time_stamp = TIME_BITS'(third * ((1 << TIME_BITS) / 3));
    return key;
  endfunction

  task automatic clear_loads();
    for (int i = 0; i < PORTS; i++) begin
      commit_load[i] = 1'b0;
    end
    walker_load = 1'b0;
  endtask

  // Three saturated keys a third of the time circle apart precede one
  // another in a ring. The lowest-numbered must still be granted first.
  task automatic ring_run();
    for (int i = 0; i < 3; i++) begin
      load_source(i, saturated_key(i, i * SESSIONS_PER_PORT));
    end
    step();
    clear_loads();
    take_all(40);
  endtask

  // A ring of saturated keys on ports 2 and 5 and the walker, beside younger
  // keys on ports 0 and 1. No request is earliest, and the grants must still
  // go to the saturated keys first, ports 2 and 5 and then the walker.
  task automatic ring_beside_younger_run();
    entry_t key;
    load_source(2, saturated_key(0, 2 * SESSIONS_PER_PORT));
    load_source(5, saturated_key(1, 5 * SESSIONS_PER_PORT + 1));
    load_source(WALKER, saturated_key(2, 7 * SESSIONS_PER_PORT + 2));
    key     = new_key(longint'(generation) * WINDOW + 1, 0);
    key.age = AGE_BITS'(SATURATED - 1);
    load_source(0, key);
    load_source(1, new_key(longint'(generation) * WINDOW + 2, SESSIONS_PER_PORT));
    step();
    clear_loads();
    take_all(40);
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
    $display("random run: %0d grants checked, %0d of saturated keys, at most %0d settled requests", grants_checked,
             saturated_grants, most_waiting);
    if (saturated_grants < 100) begin
      fail("random run granted too few saturated keys");
    end
    clear_loads();
    take_all(1000);
    tie_run();
    ring_run();
    ring_beside_younger_run();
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
