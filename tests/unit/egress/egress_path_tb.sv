// -----------------------------------------------------------------------------
// egress_path_tb.sv: unit testbench of the read path and egress
// -----------------------------------------------------------------------------

module egress_path_tb;

  import seq_pkg::*;

  typedef struct packed {
    logic [127:0] data;
    logic [15:0]  keep;
    logic         last;
    logic [30:0]  tuser;
  } beat_t;

  logic clk = 1'b0;
  logic reset;

  always #1 clk = !clk;

  // ---------------------------------------------------------------------------
  // Design under test
  // ---------------------------------------------------------------------------

  logic         tag_valid;
  logic         tag_last;
  logic [15:0]  tag_keep;
  logic [30:0]  tag_tuser;
  logic [127:0] bank_data  [PORTS];
  logic         bank_valid [PORTS];

  logic         gather_valid;
  logic [127:0] gather_data;
  logic [15:0]  gather_keep;
  logic         gather_last;
  logic [30:0]  gather_tuser;

  logic [127:0] eg_tdata;
  logic [15:0]  eg_tkeep;
  logic [30:0]  eg_tuser;
  logic         eg_tlast;
  logic         eg_tvalid;
  logic         eg_tready;
  logic         beat_sent;
  logic         message_sent;

  seq_read_path u_read_path (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (1'b0),
    .tag_valid  (tag_valid),
    .tag_last   (tag_last),
    .tag_keep   (tag_keep),
    .tag_tuser  (tag_tuser),
    .bank_data  (bank_data),
    .bank_valid (bank_valid),
    .out_valid  (gather_valid),
    .out_data   (gather_data),
    .out_keep   (gather_keep),
    .out_last   (gather_last),
    .out_tuser  (gather_tuser)
  );

  seq_egress u_egress (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (1'b0),
    .in_valid     (gather_valid),
    .in_data      (gather_data),
    .in_keep      (gather_keep),
    .in_last      (gather_last),
    .in_tuser     (gather_tuser),
    .m_tdata      (eg_tdata),
    .m_tkeep      (eg_tkeep),
    .m_tuser      (eg_tuser),
    .m_tlast      (eg_tlast),
    .m_tvalid     (eg_tvalid),
    .m_tready     (eg_tready),
    .beat_sent    (beat_sent),
    .message_sent (message_sent)
  );

  // ---------------------------------------------------------------------------
  // Bookkeeping
  // ---------------------------------------------------------------------------

  int errors = 0;

  task automatic miss(input string what);
    errors++;
    $error("%s at %0t", what, $time);
  endtask

  beat_t expected [$];
  int    credits       = EGRESS_BEATS;
  int    issued        = 0;
  int    received      = 0;
  int    messages_in   = 0;
  int    messages_out  = 0;
  int    beat_pulses   = 0;
  int    message_pulses = 0;
  int    held          = 0;
  int    most_held     = 0;
  int    cycle         = 0;

  // Bank data is presented two cycles after its tag. Banks that do not return
  // data keep their last word, as a capture register does.
  int    bank_delay_port  [3];
  logic  bank_delay_valid [3];
  beat_t bank_delay_beat  [3];

  // ---------------------------------------------------------------------------
  // Scheduler stand-in
  // ---------------------------------------------------------------------------

  int          message_beats = 0;
  int          message_words;
  int          message_port;
  logic [30:0] message_tuser;

  function automatic logic [15:0] last_keep(input int words);
    int tail;
    tail = words % 4;
    return tail == 0 ? 16'hFFFF : 16'((1 << (4 * tail)) - 1);
  endfunction

  function automatic beat_t next_beat();
    beat_t beat;
    if (message_beats == 0) begin
      message_words = 4 + int'($urandom % 13);
      message_beats = (message_words + 3) / 4;
      message_port  = int'($urandom % PORTS);
      message_tuser = {3'(message_port), 4'($urandom % SESSIONS_PER_PORT), 24'($urandom)};
    end
    message_beats--;
    beat.data  = {$urandom, $urandom, $urandom, $urandom};
    beat.last  = message_beats == 0;
    beat.keep  = beat.last ? last_keep(message_words) : 16'hFFFF;
    beat.tuser = message_tuser;
    return beat;
  endfunction

  // Called at a falling edge: the tag is sampled at the next rising edge.
  task automatic drive_cycle(input logic want_issue);
    beat_t beat;
    logic  issue;

    if (beat_sent) begin
      credits++;
    end

    for (int stage = 2; stage > 0; stage--) begin
      bank_delay_port[stage]  = bank_delay_port[stage-1];
      bank_delay_valid[stage] = bank_delay_valid[stage-1];
      bank_delay_beat[stage]  = bank_delay_beat[stage-1];
    end

    issue = want_issue && credits > 0;
    if (issue) begin
      beat = next_beat();
      credits--;
      issued++;
      expected.push_back(beat);
      tag_valid = 1'b1;
      tag_last  = beat.last;
      tag_keep  = beat.keep;
      tag_tuser = beat.tuser;
      bank_delay_port[0]  = message_port;
      bank_delay_valid[0] = 1'b1;
      bank_delay_beat[0]  = beat;
    end else begin
      tag_valid = 1'b0;
      tag_last  = 1'($urandom);
      tag_keep  = 16'($urandom);
      tag_tuser = 31'($urandom);
      bank_delay_valid[0] = 1'b0;
    end

    for (int port = 0; port < PORTS; port++) begin
      bank_valid[port] = 1'b0;
    end
    if (bank_delay_valid[2]) begin
      bank_valid[bank_delay_port[2]] = 1'b1;
      bank_data[bank_delay_port[2]]  = bank_delay_beat[2].data;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Sink and checks
  // ---------------------------------------------------------------------------

  logic sent_at_next_edge = 1'b0;

  task automatic sink_cycle(input logic ready);
    beat_t want;

    if (beat_sent !== sent_at_next_edge) begin
      miss("beat_sent does not follow the accepted beat");
    end
    beat_pulses    += int'(beat_sent);
    message_pulses += int'(message_sent);

    if (gather_valid) begin
      held++;
    end

    eg_tready         = ready;
    sent_at_next_edge = eg_tvalid && eg_tready;
    if (sent_at_next_edge) begin
      held--;
      received++;
      if (expected.size() == 0) begin
        miss("beat sent that was never issued");
      end else begin
        want = expected.pop_front();
        if (eg_tdata !== want.data) begin
          miss($sformatf("beat %0d data %h, expected %h", received, eg_tdata, want.data));
        end
        if (eg_tkeep !== want.keep || eg_tlast !== want.last || eg_tuser !== want.tuser) begin
          miss($sformatf("beat %0d keep %h last %b tuser %h, expected %h %b %h", received,
                         eg_tkeep, eg_tlast, eg_tuser, want.keep, want.last, want.tuser));
        end
        messages_out += int'(want.last);
      end
    end
    if (held > most_held) begin
      most_held = held;
    end
    if (held > EGRESS_BEATS) begin
      miss($sformatf("%0d beats held in the egress", held));
    end
  endtask

  task automatic run(input int cycles, input int issue_percent, input int ready_percent);
    repeat (cycles) begin
      @(negedge clk);
      cycle++;
      sink_cycle(int'($urandom % 100) < ready_percent);
      drive_cycle(int'($urandom % 100) < issue_percent);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Gated registers
  // ---------------------------------------------------------------------------

  // Every gated group is compared in every cycle with the value that it
  // takes on the free-running clock with its hold multiplexer.
  localparam int PAIRS   = PORTS / 2;
  localparam int ENTRIES = EGRESS_BEATS - 1;

  logic [127:0]             reference_pair [PAIRS];
  logic [$bits(beat_t)-1:0] reference_row  [ENTRIES];
  logic                     row_written    [ENTRIES];
  logic [ENTRIES-1:0]       reference_read_select;
  logic                     reference_known = 1'b0;
  int                       compared_cycles = 0;
  int                       register_misses = 0;

  initial begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      row_written[entry] = 1'b0;
    end
  end

  always @(posedge clk) begin
    for (int pair = 0; pair < PAIRS; pair++) begin
      reference_pair[pair] <= (bank_valid[2*pair] ? bank_data[2*pair] : '0) |
                              (bank_valid[2*pair+1] ? bank_data[2*pair+1] : '0);
    end

    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (gather_valid && u_egress.write_select[entry]) begin
        reference_row[entry] <= {gather_data, gather_keep, gather_last, gather_tuser};
        row_written[entry]   <= 1'b1;
      end
    end

    if (reset) begin
      reference_read_select <= ENTRIES'(1);
    end else if (u_egress.pop) begin
      reference_read_select <= {reference_read_select[ENTRIES-2:0], reference_read_select[ENTRIES-1]};
    end

    reference_known <= 1'b1;
  end

  task automatic register_miss(input string what);
    register_misses++;
    if (register_misses <= 5) begin
      miss(what);
    end else begin
      errors++;
    end
  endtask

  always @(negedge clk) begin
    if (reference_known) begin
      compared_cycles++;
      for (int pair = 0; pair < PAIRS; pair++) begin
        if (u_read_path.pair_data[pair] !== reference_pair[pair]) begin
          register_miss($sformatf("pair_data[%0d] is %h, expected %h", pair, u_read_path.pair_data[pair],
                                  reference_pair[pair]));
        end
      end
      for (int entry = 0; entry < ENTRIES; entry++) begin
        if (row_written[entry] && u_egress.store[entry] !== reference_row[entry]) begin
          register_miss($sformatf("store[%0d] is %h, expected %h", entry, u_egress.store[entry],
                                  reference_row[entry]));
        end
      end
      if (u_egress.read_select !== reference_read_select) begin
        register_miss($sformatf("read_select is %b, expected %b", u_egress.read_select, reference_read_select));
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Tests
  // ---------------------------------------------------------------------------

  // A single beat into an idle egress must be on eg_tdata 5 cycles after its
  // tag, which is P+6 for a tag at P+1.
  task automatic check_latency();
    int wait_cycles;
    message_beats = 0;
    @(negedge clk);
    sink_cycle(1'b1);
    drive_cycle(1'b1);
    wait_cycles = 0;
    while (wait_cycles < 10) begin
      @(negedge clk);
      wait_cycles++;
      if (eg_tvalid) begin
        break;
      end
      sink_cycle(1'b1);
      drive_cycle(1'b0);
    end
    if (wait_cycles != 5) begin
      miss($sformatf("first beat on eg_tdata %0d cycles after its tag, not 5", wait_cycles));
    end
    $display("tag to eg_tvalid: %0d cycles", wait_cycles);
    sink_cycle(1'b1);
    drive_cycle(1'b0);
    run(20, 0, 100);
  endtask

  // With eg_tready low the credits must fill the egress with exactly 12
  // beats, which then leave back to back.
  task automatic check_full();
    int streak;
    most_held = 0;
    run(300, 100, 0);
    if (most_held != EGRESS_BEATS || held != EGRESS_BEATS) begin
      miss($sformatf("egress held %0d beats at most under a long stall, not %0d", most_held, EGRESS_BEATS));
    end
    $display("beats held under a stall of 300 cycles: %0d", most_held);
    streak = 0;
    repeat (EGRESS_BEATS) begin
      @(negedge clk);
      cycle++;
      sink_cycle(1'b1);
      drive_cycle(1'b0);
      streak += int'(sent_at_next_edge);
    end
    if (streak != EGRESS_BEATS) begin
      miss($sformatf("%0d of %0d held beats left back to back", streak, EGRESS_BEATS));
    end
    run(20, 0, 100);
  endtask

  // The reset empties the egress and clears TKEEP and TLAST. The scheduler
  // stand-in restarts with full credits and issues in the first cycle after
  // the reset.
  task automatic apply_reset();
    @(negedge clk);
    cycle++;
    sink_cycle(1'($urandom));
    reset     = 1'b1;
    tag_valid = 1'b0;
    for (int port = 0; port < PORTS; port++) begin
      bank_valid[port] = 1'b0;
    end
    for (int stage = 0; stage < 3; stage++) begin
      bank_delay_valid[stage] = 1'b0;
    end
    expected.delete();
    message_beats     = 0;
    credits           = EGRESS_BEATS;
    issued            = received;
    beat_pulses       = received;
    message_pulses    = messages_out;
    held              = 0;
    sent_at_next_edge = 1'b0;
    repeat (2) begin
      @(negedge clk);
      cycle++;
      if (eg_tvalid !== 1'b0 || eg_tlast !== 1'b0 || eg_tkeep !== '0 || beat_sent !== 1'b0) begin
        miss("egress outputs not cleared by reset");
      end
    end
    reset = 1'b0;
    sink_cycle(1'b1);
    drive_cycle(1'b1);
  endtask

  // Reset in mid-traffic
  task automatic check_reset();
    run(60, 80, 60);
    apply_reset();
    run(200, 80, 70);
  endtask

  // A reset with the store drained and its read pointer away from the first
  // entry must still return the pointer, although no beat is held.
  task automatic check_reset_drained();
    int tries;
    tries = 0;
    do begin
      run(1 + int'($urandom % 20), 100, 0);
      run(100, 0, 100);
      tries++;
    end while (u_egress.read_select == ENTRIES'(1) && tries < 20);
    if (u_egress.store_empty !== 1'b1 || u_egress.read_select == ENTRIES'(1)) begin
      miss("no drained store with the read pointer away from the first entry");
    end
    apply_reset();
    run(200, 80, 70);
  endtask

  initial begin
    reset     = 1'b1;
    eg_tready = 1'b0;
    for (int port = 0; port < PORTS; port++) begin
      bank_data[port]  = {$urandom, $urandom, $urandom, $urandom};
      bank_valid[port] = 1'b0;
    end
    for (int stage = 0; stage < 3; stage++) begin
      bank_delay_valid[stage] = 1'b0;
    end
    tag_valid = 1'b0;
    tag_last  = 1'b0;
    tag_keep  = '0;
    tag_tuser = '0;
    repeat (4) @(negedge clk);
    reset = 1'b0;

    check_latency();

    // Full rate with the sink always ready
    run(400, 100, 100);

    // Random issue and ready
    run(2000, 60, 70);

    check_full();

    check_reset();

    check_reset_drained();

    // Stalls of random length
    repeat (20) begin
      run(int'($urandom % 150), 90, 0);
      run(int'($urandom % 60), 80, 100);
    end

    // Drain
    run(100, 0, 100);

    if (expected.size() != 0 || received != issued) begin
      miss($sformatf("%0d beats issued, %0d received", issued, received));
    end
    if (beat_pulses != received || message_pulses != messages_out) begin
      miss($sformatf("beat_sent %0d for %0d beats, message_sent %0d for %0d messages",
                     beat_pulses, received, message_pulses, messages_out));
    end
    if (credits != EGRESS_BEATS) begin
      miss($sformatf("credits ended at %0d", credits));
    end
    $display("beats %0d, messages %0d, cycles %0d", received, messages_out, cycle);
    $display("gated registers compared in %0d cycles, %0d mismatches", compared_cycles, register_misses);
    if (errors != 0) begin
      $fatal(1, "EGRESS_PATH FAIL: %0d errors", errors);
    end
    $display("EGRESS_PATH PASS");
    $finish;
  end

endmodule
