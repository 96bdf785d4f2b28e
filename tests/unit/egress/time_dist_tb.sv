// -----------------------------------------------------------------------------
// time_dist_tb.sv: unit testbench of the chip-time distribution
// -----------------------------------------------------------------------------

module time_dist_tb;

  import seq_pkg::*;

  localparam int          FEED_CYCLES  = 4;
  localparam int          HISTORY      = FEED_CYCLES + 1;
  localparam int          PLAN_CYCLES  = 64;
  localparam int          SHOWN_ERRORS = 100;
  localparam logic [63:0] PERIOD       = 64'd1 << AGE_STROBE_BIT;
  localparam logic [63:0] BASE         = 64'h0000_0789_0000_0000;

  logic                 clk = 1'b0;
  logic                 reset;
  logic [63:0]          time_in;
  logic                 time_in_valid;
  logic [63:0]          time_out;
  logic                 time_out_valid;
  logic [TIME_BITS-1:0] stamp_time   [PORTS];
  logic                 stamp_valid  [PORTS];
  logic                 stamp_ready  [PORTS];
  logic                 stamp_strobe [PORTS];
  logic                 hub_strobe;

  always #1 clk = !clk;

  seq_time_dist dut (
    .clk            (clk),
    .reset          (reset),
    .time_in        (time_in),
    .time_in_valid  (time_in_valid),
    .time_out       (time_out),
    .time_out_valid (time_out_valid),
    .stamp_time     (stamp_time),
    .stamp_valid    (stamp_valid),
    .stamp_ready    (stamp_ready),
    .stamp_strobe   (stamp_strobe),
    .hub_strobe     (hub_strobe)
  );

  // ---------------------------------------------------------------------------
  // Reference: pin values of the last edges
  // ---------------------------------------------------------------------------

  // history_time[k] is the time sampled at the pins k+1 edges ago. A reset
  // clears every valid, as it clears every valid register of the tree.
  logic [63:0] history_time  [HISTORY];
  logic        history_valid [HISTORY];
  int          history_filled = 0;
  logic        reset_at_edge  = 1'b0;

  always @(posedge clk) begin
    for (int k = HISTORY - 1; k > 0; k--) begin
      history_time[k]  <= history_time[k-1];
      history_valid[k] <= reset ? 1'b0 : history_valid[k-1];
    end
    history_time[0]  <= time_in;
    history_valid[0] <= reset ? 1'b0 : time_in_valid;
    history_filled   <= history_filled + 1;
    reset_at_edge    <= reset;
  end

  // ---------------------------------------------------------------------------
  // Checks, half a cycle after each edge
  // ---------------------------------------------------------------------------

  int errors       = 0;
  int strobes      = 0;
  int hub_strobes  = 0;
  int toggles      = 0;
  int gap_toggles  = 0;
  int valid_cycles = 0;
  int ready_cycles = 0;
  int ready_checks = 0;

  // Errors are printed rather than raised with $error, because Verilator
  // stops at the first $error and the run would then hide the later cases.
  task automatic miss(input string what);
    errors++;
    if (errors <= SHOWN_ERRORS) begin
      $display("ERROR: %s at %0t", what, $time);
    end
  endtask

  logic  expected_strobe;
  logic  expected_ready;
  string strobe_misses;

  // Strobe bit of the last valid stamper time, from the pins and from the
  // stamper outputs, each forgotten at a reset
  logic model_bit;
  logic model_seen  = 1'b0;
  logic output_bit;
  logic output_seen = 1'b0;

  // stamp_valid and stamp_ready of the last cycles, and the cycles since a reset
  logic output_valid_before = 1'b0;
  logic ready_before [2];
  int   since_reset = 0;

  always @(negedge clk) begin
    if (reset_at_edge) begin
      model_seen  = 1'b0;
      output_seen = 1'b0;
    end
    expected_strobe = history_valid[FEED_CYCLES-1] && model_seen
                      && (history_time[FEED_CYCLES-1][AGE_STROBE_BIT] != model_bit);

    if (history_filled > HISTORY) begin

      // Feedthrough
      if (time_out_valid !== history_valid[FEED_CYCLES-1]) begin
        miss("time_out_valid is not the pin valid of 4 cycles before");
      end
      if (time_out !== history_time[FEED_CYCLES-1]) begin
        miss("time_out is not the pin time of 4 cycles before");
      end

      // Every stamper at the same depth. stamp_ready is the valid of the
      // stamper time of the next cycle and of the one after it.
      expected_ready = history_valid[FEED_CYCLES-2] && history_valid[FEED_CYCLES-3];
      strobe_misses  = "";
      for (int port = 0; port < PORTS; port++) begin
        if (stamp_ready[port] !== expected_ready) begin
          miss($sformatf("stamp_ready of port %0d is not the valid of the next two stamper cycles", port));
        end
        if (stamp_valid[port] !== history_valid[FEED_CYCLES-1]) begin
          miss($sformatf("stamp_valid of port %0d is not at depth 4", port));
        end
        if (stamp_time[port] !== history_time[FEED_CYCLES-1][TIME_BITS-1:0]) begin
          miss($sformatf("stamp_time of port %0d is not at depth 4", port));
        end
        if (stamp_strobe[port] !== expected_strobe) begin
          strobe_misses = {strobe_misses, $sformatf(" %0d", port)};
        end
      end
      if (strobe_misses != "") begin
        miss($sformatf("stamp_strobe of ports%s is not %b, the change of AGE_STROBE_BIT (bit %0d) %s",
                       strobe_misses, expected_strobe, AGE_STROBE_BIT, "from the last valid time"));
      end
      if (hub_strobe !== expected_strobe) begin
        miss($sformatf("hub_strobe is not %b, the change of AGE_STROBE_BIT (bit %0d) from the last valid time",
                       expected_strobe, AGE_STROBE_BIT));
      end

      // Strobe against the stamper outputs themselves
      if (stamp_valid[0] && output_seen && (stamp_time[0][AGE_STROBE_BIT] != output_bit)) begin
        toggles++;
        gap_toggles += int'(!output_valid_before);
        if (!stamp_strobe[0]) begin
          miss($sformatf("AGE_STROBE_BIT (bit %0d) at the stamper differs from the last valid time without a strobe",
                         AGE_STROBE_BIT));
        end
      end else if (stamp_strobe[0]) begin
        miss($sformatf("strobe while AGE_STROBE_BIT (bit %0d) at the stamper equals that of the last valid time",
                       AGE_STROBE_BIT));
      end
      strobes      += int'(stamp_strobe[0]);
      hub_strobes  += int'(hub_strobe);
      valid_cycles += int'(stamp_valid[0]);
      ready_cycles += int'(stamp_ready[0]);

      // Ready against the stamper outputs themselves, clear of resets
      if (!reset_at_edge && since_reset >= 3) begin
        ready_checks++;
        if (ready_before[1] !== (output_valid_before && stamp_valid[0])) begin
          miss("stamp_ready of two cycles before does not match the stamper valids that followed");
        end
      end

    end

    if (history_valid[FEED_CYCLES-1] === 1'b1) begin
      model_bit  = history_time[FEED_CYCLES-1][AGE_STROBE_BIT];
      model_seen = 1'b1;
    end
    if (stamp_valid[0] === 1'b1) begin
      output_bit  = stamp_time[0][AGE_STROBE_BIT];
      output_seen = 1'b1;
    end
    since_reset         = reset_at_edge ? 0 : since_reset + 1;
    ready_before[1]     = ready_before[0];
    ready_before[0]     = stamp_ready[0];
    output_valid_before = stamp_valid[0];
  end

  // ---------------------------------------------------------------------------
  // Stimulus
  // ---------------------------------------------------------------------------

  logic [63:0] ticks;

  task automatic run_ticks(input int cycles, input int step);
    repeat (cycles) begin
      @(negedge clk);
      ticks   = ticks + 64'(step);
      time_in = ticks;
    end
  endtask

  // Counts the cycles from the end of a reset to a valid stamper time.
  task automatic reset_and_measure(input int reset_cycles, input logic source_valid);
    int wait_cycles;
    @(negedge clk);
    reset         = 1'b1;
    time_in_valid = source_valid;
    repeat (reset_cycles) begin
      @(negedge clk);
      ticks   = ticks + 1;
      time_in = ticks;
    end
    reset         = 1'b0;
    time_in_valid = 1'b1;
    wait_cycles   = 0;
    while (!stamp_valid[PORTS-1] && wait_cycles < 20) begin
      @(negedge clk);
      ticks   = ticks + 1;
      time_in = ticks;
      wait_cycles++;
      for (int port = 0; port < PORTS; port++) begin
        if (wait_cycles < TIME_DEPTH && (stamp_valid[port] || stamp_strobe[port] || hub_strobe)) begin
          miss("valid or strobe before the time reached the stampers");
        end
        if (wait_cycles < TIME_DEPTH - 2 && stamp_ready[port]) begin
          miss("stamp_ready before the time was two cycles from the stampers");
        end
      end
    end
    if (wait_cycles != TIME_DEPTH) begin
      miss($sformatf("stamp valid came %0d cycles after reset, not %0d", wait_cycles, TIME_DEPTH));
    end
    $display("reset of %0d cycles: stamp valid %0d cycles after release", reset_cycles, wait_cycles);
  endtask

  // ---------------------------------------------------------------------------
  // Directed cases: a plan of pin values, played while the outputs are counted
  // ---------------------------------------------------------------------------

  logic [63:0] plan_time  [PLAN_CYCLES];
  logic        plan_valid [PLAN_CYCLES];
  logic        plan_reset [PLAN_CYCLES];
  int          plan_length;
  logic        plan_last_bit;
  int          cases_run    = 0;
  int          cases_failed = 0;

  // Chip time advances by step in every cycle. While time is invalid the
  // pins carry another value, whose strobe bit is the inverse of the last
  // valid one, so that a tree that takes it in is seen in every case.
  task automatic plan_cycles(input int cycles, input int step, input logic valid, input logic hold_reset);
    logic [63:0] other;
    repeat (cycles) begin
      if (plan_length == PLAN_CYCLES) begin
        $fatal(1, "plan longer than %0d cycles", PLAN_CYCLES);
      end
      ticks                 = ticks + 64'(step);
      other                 = {$urandom, $urandom};
      other[AGE_STROBE_BIT] = !plan_last_bit;
      if (valid) begin
        plan_last_bit = ticks[AGE_STROBE_BIT];
      end
      plan_time[plan_length]  = valid ? ticks : other;
      plan_valid[plan_length] = valid;
      plan_reset[plan_length] = hold_reset;
      plan_length++;
    end
  endtask

  // Six valid cycles one tick apart, ending at last_time
  task automatic plan_start(input logic [63:0] last_time);
    plan_length = 0;
    ticks       = last_time - 64'd6;
    plan_cycles(6, 1, 1'b1, 1'b0);
  endtask

  // Plays the plan and counts the strobes of every port and the hub, in all
  // and in the first valid cycle after cycles without valid time. The first
  // FEED_CYCLES + 1 outputs hold earlier times and the step into the plan,
  // and are not counted.
  task automatic play(input string name, input int want_strobes, input int want_first);
    int    port_strobes      [PORTS];
    int    port_first        [PORTS];
    logic  port_valid_before [PORTS];
    int    hub_count;
    int    hub_first;
    logic  hub_valid_before;
    string counts;
    int    failed;

    for (int port = 0; port < PORTS; port++) begin
      port_strobes[port] = 0;
      port_first[port]   = 0;
    end
    hub_count = 0;
    hub_first = 0;

    for (int k = 0; k < plan_length; k++) begin
      @(negedge clk);
      if (k > FEED_CYCLES) begin
        for (int port = 0; port < PORTS; port++) begin
          port_strobes[port] += int'(stamp_strobe[port] === 1'b1);
          if (stamp_valid[port] === 1'b1 && !port_valid_before[port]) begin
            port_first[port] += int'(stamp_strobe[port] === 1'b1);
          end
        end
        hub_count += int'(hub_strobe === 1'b1);
        if (stamp_valid[0] === 1'b1 && !hub_valid_before) begin
          hub_first += int'(hub_strobe === 1'b1);
        end
      end
      for (int port = 0; port < PORTS; port++) begin
        port_valid_before[port] = stamp_valid[port] === 1'b1;
      end
      hub_valid_before = stamp_valid[0] === 1'b1;
      reset            = plan_reset[k];
      time_in          = plan_time[k];
      time_in_valid    = plan_valid[k];
    end

    // Results
    failed = 0;
    counts = "";
    for (int port = 0; port < PORTS; port++) begin
      counts = {counts, $sformatf(" %0d/%0d", port_strobes[port], port_first[port])};
      if (port_strobes[port] != want_strobes || port_first[port] != want_first) begin
        failed++;
      end
    end
    if (hub_count != want_strobes || hub_first != want_first) begin
      failed++;
    end
    cases_run++;
    cases_failed += int'(failed != 0);
    $display("case %s: strobes/first-valid strobes at ports%s, hub %0d/%0d, expected %0d/%0d: %s", name, counts,
             hub_count, hub_first, want_strobes, want_first, failed == 0 ? "pass" : "FAIL");
    if (failed != 0) begin
      miss($sformatf("case %s: %0d of the %0d ports and hub miss the expected strobes", name, failed, PORTS + 1));
    end
  endtask

  // Valid time up to last_time, a gap of gap_cycles, the first valid time
  // after it, then steps of one tick
  task automatic gap_case(input string name, input logic [63:0] last_time, input int gap_cycles, input int step,
                          input int want);
    plan_start(last_time);
    plan_cycles(gap_cycles, step, 1'b0, 1'b0);
    plan_cycles(1, step, 1'b1, 1'b0);
    plan_cycles(8, 1, 1'b1, 1'b0);
    play(name, want, want);
  endtask

  initial begin
    reset         = 1'b1;
    ticks         = 64'h0000_0123_001F_FFF0;
    time_in       = ticks;
    time_in_valid = 1'b0;

    // Valid after reset, then counting by one tick
    reset_and_measure(3, 1'b0);
    run_ticks(40, 1);

    // Steps of a quarter strobe period, so AGE_STROBE_BIT changes every 4 cycles
    run_ticks(64, 1 << (AGE_STROBE_BIT - 2));

    // Boundary crossed while time_in_valid is low
    gap_case("gap_1_rising", BASE + 3 * PERIOD - 5, 1, 1 << 20, 1);
    gap_case("gap_1_falling", BASE + 10 * PERIOD - 5, 1, 1 << 20, 1);
    gap_case("gap_2", BASE + 5 * PERIOD - 5, 2, 1 << 20, 1);
    gap_case("gap_3", BASE + 21 * PERIOD - 5, 3, 1 << 20, 1);
    gap_case("gap_5", BASE + 23 * PERIOD - 5, 5, 1 << 20, 1);
    gap_case("gap_12", BASE + 7 * PERIOD - 5, 12, 1 << 19, 1);
    gap_case("gap_3_stamper_wrap", BASE + 8 * PERIOD - 3, 3, 1 << 20, 1);

    // Gap that crosses no boundary
    gap_case("gap_4_no_boundary", BASE + 11 * PERIOD + 64, 4, 1 << 20, 0);

    // Boundary at the last valid time before a gap, counted there only
    plan_start(BASE + 13 * PERIOD - 1);
    plan_cycles(1, 1, 1'b1, 1'b0);
    plan_cycles(3, 1 << 20, 1'b0, 1'b0);
    plan_cycles(1, 1 << 20, 1'b1, 1'b0);
    plan_cycles(8, 1, 1'b1, 1'b0);
    play("boundary_before_gap", 1, 0);

    // Boundary in the second of two gaps split by one valid cycle
    plan_start(BASE + 14 * PERIOD - 3 * (1 << 20) - 2);
    plan_cycles(1, 1 << 20, 1'b0, 1'b0);
    plan_cycles(1, 1 << 20, 1'b1, 1'b0);
    plan_cycles(2, 1 << 20, 1'b0, 1'b0);
    plan_cycles(1, 1 << 20, 1'b1, 1'b0);
    plan_cycles(8, 1, 1'b1, 1'b0);
    play("boundary_in_second_gap", 1, 1);

    // Gap right after a reset, with a boundary in the reset and in the gap.
    // The last valid time before the reset has the other strobe bit.
    plan_start(BASE + 16 * PERIOD - 64);
    plan_cycles(3, 1 << 20, 1'b0, 1'b1);
    plan_cycles(2, 1 << 20, 1'b0, 1'b0);
    plan_cycles(1, 1 << 20, 1'b1, 1'b0);
    plan_cycles(8, 1, 1'b1, 1'b0);
    play("gap_after_reset", 0, 0);

    // Reset in mid-run with the source valid, across a boundary, then a
    // boundary while time is valid
    plan_start(BASE + 17 * PERIOD - 32);
    plan_cycles(2, 1 << 20, 1'b1, 1'b1);
    plan_cycles(8, 1 << 20, 1'b1, 1'b0);
    plan_cycles(8, 1, 1'b1, 1'b0);
    play("reset_mid_run", 1, 0);

    // Reset inside a gap that crosses a boundary
    plan_start(BASE + 19 * PERIOD - 16);
    plan_cycles(2, 1 << 20, 1'b0, 1'b0);
    plan_cycles(2, 1 << 20, 1'b0, 1'b1);
    plan_cycles(2, 1 << 20, 1'b0, 1'b0);
    plan_cycles(1, 1 << 20, 1'b1, 1'b0);
    plan_cycles(8, 1, 1'b1, 1'b0);
    play("reset_in_gap", 0, 0);

    // Random times and valids
    repeat (400) begin
      @(negedge clk);
      time_in       = {$urandom, $urandom};
      time_in_valid = ($urandom % 4) != 0;
    end
    @(negedge clk);
    time_in_valid = 1'b1;
    ticks         = time_in;
    run_ticks(8, 1);

    // Invalid spells of 1 to 12 cycles, each between valid ones
    for (int spell = 1; spell <= 12; spell++) begin
      time_in_valid = 1'b0;
      run_ticks(spell, 1);
      time_in_valid = 1'b1;
      run_ticks(6, 1);
    end

    // Reset in mid-run with the source valid, and the first cycle after it
    reset_and_measure(1, 1'b1);
    run_ticks(12, 1 << (AGE_STROBE_BIT - 1));
    reset_and_measure(5, 1'b1);
    run_ticks(12, 1 << (AGE_STROBE_BIT - 1));

    // Wrap of the 24-bit stamper time
    ticks = 64'h0000_0456_00FF_FFF8;
    run_ticks(20, 1);

    if (toggles < 20 || strobes != toggles || hub_strobes != toggles) begin
      miss($sformatf("%0d strobes at port 0 and %0d at the hub for %0d changes", strobes, hub_strobes, toggles));
    end
    if (gap_toggles < 10) begin
      miss($sformatf("only %0d changes of AGE_STROBE_BIT across cycles without valid time", gap_toggles));
    end
    if (ready_checks < 500) begin
      miss($sformatf("stamp_ready held to the stamper valids in only %0d cycles", ready_checks));
    end
    $display("cycles with valid stamper time %0d, with stamp_ready %0d", valid_cycles, ready_cycles);
    $display("AGE_STROBE_BIT (bit %0d) changes %0d, %0d of them across cycles without valid time", AGE_STROBE_BIT,
             toggles, gap_toggles);
    $display("strobes %0d at port 0 and %0d at the hub", strobes, hub_strobes);
    $display("directed cases %0d, failed %0d", cases_run, cases_failed);
    if (errors != 0) begin
      $fatal(1, "TIME_DIST FAIL: %0d errors", errors);
    end
    $display("TIME_DIST PASS");
    $finish;
  end

endmodule
