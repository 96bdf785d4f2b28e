// -----------------------------------------------------------------------------
// time_dist_tb.sv: unit testbench of the chip-time distribution
// -----------------------------------------------------------------------------

module time_dist_tb;

  import seq_pkg::*;

  localparam int FEED_CYCLES = 4;
  localparam int HISTORY     = FEED_CYCLES + 1;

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

  always @(posedge clk) begin
    for (int k = HISTORY - 1; k > 0; k--) begin
      history_time[k]  <= history_time[k-1];
      history_valid[k] <= reset ? 1'b0 : history_valid[k-1];
    end
    history_time[0]  <= time_in;
    history_valid[0] <= reset ? 1'b0 : time_in_valid;
    history_filled   <= history_filled + 1;
  end

  // ---------------------------------------------------------------------------
  // Checks, half a cycle after each edge
  // ---------------------------------------------------------------------------

  int errors       = 0;
  int strobes      = 0;
  int toggles      = 0;
  int valid_cycles = 0;
  int ready_cycles = 0;
  int ready_checks = 0;

  task automatic miss(input string what);
    errors++;
    $error("%s at %0t", what, $time);
  endtask

  logic expected_strobe;
  logic expected_ready;
  logic last_bit;
  logic last_valid;

  // stamp_ready of the last two cycles, and whether a reset fell in them
  logic ready_before [2];
  int   since_reset = 0;

  always @(negedge clk) begin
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
      expected_strobe = history_valid[FEED_CYCLES-1] && history_valid[FEED_CYCLES]
                        && (history_time[FEED_CYCLES-1][AGE_STROBE_BIT] != history_time[FEED_CYCLES][AGE_STROBE_BIT]);
      expected_ready  = history_valid[FEED_CYCLES-2] && history_valid[FEED_CYCLES-3];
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
          miss($sformatf("stamp_strobe of port %0d is not aligned with bit 21", port));
        end
      end
      if (hub_strobe !== expected_strobe) begin
        miss("hub_strobe is not aligned with the stampers");
      end

      // Strobe against the stamper outputs themselves
      if (stamp_valid[0] && last_valid && (stamp_time[0][AGE_STROBE_BIT] != last_bit)) begin
        toggles++;
        if (!stamp_strobe[0]) begin
          miss("bit 21 toggled at the stamper without a strobe");
        end
      end else if (stamp_strobe[0]) begin
        miss("strobe without a bit 21 toggle at the stamper");
      end
      strobes      += int'(stamp_strobe[0]);
      valid_cycles += int'(stamp_valid[0]);
      ready_cycles += int'(stamp_ready[0]);

      // Ready against the stamper outputs themselves, clear of resets
      if (!reset && since_reset >= 3) begin
        ready_checks++;
        if (ready_before[1] !== (last_valid && stamp_valid[0])) begin
          miss("stamp_ready of two cycles before does not match the stamper valids that followed");
        end
      end

    end
    since_reset     = reset ? 0 : since_reset + 1;
    ready_before[1] = ready_before[0];
    ready_before[0] = stamp_ready[0];
    last_bit        = stamp_time[0][AGE_STROBE_BIT];
    last_valid      = stamp_valid[0];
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

  initial begin
    reset         = 1'b1;
    ticks         = 64'h0000_0123_001F_FFF0;
    time_in       = ticks;
    time_in_valid = 1'b0;

    // Valid after reset, then counting across a bit 21 toggle
    reset_and_measure(3, 1'b0);
    run_ticks(40, 1);

    // Steps of a quarter strobe period, so bit 21 toggles every 4 cycles
    run_ticks(64, 1 << (AGE_STROBE_BIT - 2));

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

    if (toggles < 20 || strobes != toggles) begin
      miss($sformatf("%0d strobes for %0d toggles", strobes, toggles));
    end
    if (ready_checks < 500) begin
      miss($sformatf("stamp_ready held to the stamper valids in only %0d cycles", ready_checks));
    end
    $display("cycles with valid stamper time %0d, with stamp_ready %0d, bit 21 toggles %0d, strobes %0d", valid_cycles,
             ready_cycles, toggles, strobes);
    if (errors != 0) begin
      $fatal(1, "TIME_DIST FAIL: %0d errors", errors);
    end
    $display("TIME_DIST PASS");
    $finish;
  end

endmodule
