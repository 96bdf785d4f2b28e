// -----------------------------------------------------------------------------
// seq_ring_cdc.sv: ring-to-core crossing for writes, reads and status
// -----------------------------------------------------------------------------

module seq_ring_cdc
  import seq_pkg::*;
(
  input  logic        ring_clk,
  input  logic        ring_reset,
  input  logic        ring_write_valid,
  input  logic [15:0] ring_write_address,
  input  logic [7:0]  ring_write_data,
  input  logic        ring_read_request,
  input  logic [15:0] ring_read_address,
  output logic        ring_read_done,
  output logic [7:0]  ring_read_data,
  output logic        ring_core_in_reset,
  output logic        ring_alert_sync,
  input  logic        clk,
  input  logic        reset,
  output logic        write_valid,
  output logic [15:0] write_address,
  output logic [7:0]  write_data,
  output logic        read_valid,
  output logic [15:0] read_address,
  input  logic [7:0]  read_data,
  input  logic        read_data_valid,
  input  logic        alert_any
);

  localparam int FIFO_DEPTH   = 4;
  localparam int POINTER_BITS = 3;
  localparam int WORD_BITS    = 24;

  // A read fits the node's delay while seven clk periods fit in a ring
  // period. The core counts its cycles between ticks 4 ring cycles apart, and
  // a count of 31 or more bounds the clk period to 4/29 of the ring period.
  localparam int TICK_BITS     = 3;
  localparam int INTERVAL_BITS = 6;
  localparam logic [INTERVAL_BITS-1:0] FAST_INTERVAL = INTERVAL_BITS'(31);

  // The echo of the tick moves 2 or 3 ring cycles after each tick while clk
  // runs at 2.5 ns or less, so every 3 to 5 ring cycles. An age of 5 (six
  // cycles without a move) means that clk has stopped.
  localparam int ECHO_AGE_BITS = 3;
  localparam logic [ECHO_AGE_BITS-1:0] STOPPED_AGE = ECHO_AGE_BITS'(5);

  function automatic logic [POINTER_BITS-1:0] gray_of(logic [POINTER_BITS-1:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  function automatic logic [POINTER_BITS-1:0] binary_of(logic [POINTER_BITS-1:0] gray);
    logic [POINTER_BITS-1:0] binary;
    binary[POINTER_BITS-1] = gray[POINTER_BITS-1];
    for (int i = POINTER_BITS - 2; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ gray[i];
    end
    return binary;
  endfunction

  function automatic logic [POINTER_BITS-1:0] gray_next(logic [POINTER_BITS-1:0] gray);
    return gray_of(binary_of(gray) + 1'b1);
  endfunction

  // ===========================================================================
  // Ring domain
  // ===========================================================================

  // ---------------------------------------------------------------------------
  // Ring reset announcement
  // ---------------------------------------------------------------------------

  // The announcement rises a cycle or more before the write pointer is
  // cleared and falls a cycle after it, so the core never sees the pointer
  // jump. A frame that the node takes in the first cycle after the release
  // pushes its write three cycles later, after the announcement has fallen.
  // With clk found stopped there is neither announcement nor clear, so the
  // writes waiting in the FIFO are applied when clk runs again.
  logic reset_held;
  logic reset_late;
  logic clear_announce;
  logic clear_pointer;
  logic core_stopped;

  always_ff @(posedge ring_clk) begin
    reset_held     <= ring_reset;
    reset_late     <= reset_held;
    clear_announce <= (ring_reset || reset_held || reset_late) && !core_stopped;
  end

  // The single clear comes in the second cycle after the release, the first
  // in which the read pointer's synchronizer is out of reset.
  assign clear_pointer = reset_late && !reset_held && clear_announce;

  // ---------------------------------------------------------------------------
  // Core reset handshake, ring side
  // ---------------------------------------------------------------------------

  // Pushes stop while the core is not running. The acknowledge follows one
  // ring cycle later, when the last push is already visible to the core.
  // The synchronizer has no reset, so that the pointer clear at the end of a
  // ring reset knows whether the core is running.
  logic running;
  logic running_ring;
  logic freeze;
  logic frozen;

  seq_sync u_running_sync (
    .clk   (ring_clk),
    .reset (1'b0),
    .d     (running),
    .q     (running_ring)
  );

  assign freeze = !running_ring;

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      frozen <= 1'b0;
    end else begin
      frozen <= freeze;
    end
  end

  // ---------------------------------------------------------------------------
  // Write FIFO, ring side
  // ---------------------------------------------------------------------------

  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] write_binary;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] read_pointer_ring;
  logic [WORD_BITS-1:0]    fifo_word [FIFO_DEPTH];
  logic                    fifo_full;
  logic                    push;

  seq_sync #(.WIDTH(POINTER_BITS)) u_read_pointer_sync (
    .clk   (ring_clk),
    .reset (ring_reset),
    .d     (read_pointer),
    .q     (read_pointer_ring)
  );

  assign fifo_full = write_pointer == {~read_pointer_ring[POINTER_BITS-1:POINTER_BITS-2],
                                       read_pointer_ring[POINTER_BITS-3:0]};

  // The node executes a frame only while the core counts as ready, which
  // needs the freeze to be off and room in the FIFO, and no other push comes
  // between the header's decision and the data byte. A push is therefore
  // refused only in the cycles in which a reset begins.
  assign push = ring_write_valid && !reset_held && !reset_late && !clear_announce && !freeze
                && !fifo_full;

  assign write_binary = binary_of(write_pointer);

  // The clear sets the write pointer to the read pointer as this side sees
  // it, so that a running core with the FIFO empty sees no move at all, and
  // a core whose clock stopped before it saw the announcement finds its own
  // read pointer there when clk returns and pops nothing stale. A frozen core
  // follows any value, and takes zero, which also gives the pointer its
  // first value after power-up.
  always_ff @(posedge ring_clk) begin
    if (clear_pointer && freeze) begin
      write_pointer <= '0;
    end else if (clear_pointer) begin
      write_pointer <= read_pointer_ring;
    end else if (push) begin
      write_pointer <= gray_next(write_pointer);
    end
  end

  always_ff @(posedge ring_clk) begin
    if (push) begin
      fifo_word[write_binary[1:0]] <= {ring_write_address, ring_write_data};
    end
  end

  // ---------------------------------------------------------------------------
  // Read handshake, ring side
  // ---------------------------------------------------------------------------

  // The core toggles the acknowledge once per read, with the data already
  // held. A request raised at a ring edge sees the toggle two edges later,
  // which is when the node takes the data byte, so done is a one-cycle pulse.
  logic       read_acknowledge;
  logic       acknowledge_ring;
  logic       acknowledge_previous;
  logic [7:0] read_hold;

  seq_sync u_acknowledge_sync (
    .clk   (ring_clk),
    .reset (ring_reset),
    .d     (read_acknowledge),
    .q     (acknowledge_ring)
  );

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      acknowledge_previous <= 1'b0;
    end else begin
      acknowledge_previous <= acknowledge_ring;
    end
  end

  assign ring_read_done = acknowledge_ring != acknowledge_previous;
  assign ring_read_data = read_hold;

  // ---------------------------------------------------------------------------
  // Clock tick for the core clock check
  // ---------------------------------------------------------------------------

  logic [TICK_BITS-1:0] tick_count;

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      tick_count <= '0;
    end else begin
      tick_count <= tick_count + 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Core clock activity
  // ---------------------------------------------------------------------------

  // The synchronizer and the previous echo have no reset, so that a ring
  // reset shows no false move. A ring reset holds the tick, so the age
  // restarts while the reset is announced, unless clk is already found
  // stopped.
  logic                     tick_echo;
  logic                     echo_ring;
  logic                     echo_previous;
  logic                     echo_moved;
  logic [ECHO_AGE_BITS-1:0] echo_age;

  seq_sync u_echo_sync (
    .clk   (ring_clk),
    .reset (1'b0),
    .d     (tick_echo),
    .q     (echo_ring)
  );

  assign echo_moved   = echo_ring != echo_previous;
  assign core_stopped = echo_age == STOPPED_AGE;

  always_ff @(posedge ring_clk) begin
    echo_previous <= echo_ring;
  end

  // While the core is frozen, its reset synchronizer has seen clk run, so
  // the age restarts. This also gives the age a known value after power-up,
  // where the echo stands still until the ring reset ends.
  always_ff @(posedge ring_clk) begin
    if (freeze) begin
      echo_age <= '0;
    end else if (core_stopped) begin
      if (echo_moved) begin
        echo_age <= '0;
      end
    end else if (ring_reset || clear_announce || echo_moved) begin
      echo_age <= '0;
    end else begin
      echo_age <= echo_age + 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Status toward the node and the alert pin
  // ---------------------------------------------------------------------------

  logic clock_fast;
  logic fast_ring;

  seq_sync u_fast_sync (
    .clk   (ring_clk),
    .reset (ring_reset),
    .d     (clock_fast),
    .q     (fast_ring)
  );

  // Frames are refused while the core is frozen, slow or stopped, and while
  // the FIFO is full, so that a write answered as executed always finds room.
  assign ring_core_in_reset = freeze || !fast_ring || core_stopped || fifo_full;

  seq_sync u_alert_sync (
    .clk   (ring_clk),
    .reset (ring_reset),
    .d     (alert_any),
    .q     (ring_alert_sync)
  );

  // ===========================================================================
  // Core domain
  // ===========================================================================

  // ---------------------------------------------------------------------------
  // Core reset handshake, core side
  // ---------------------------------------------------------------------------

  // After a core reset the core runs once the ring side has frozen its
  // pushes. Until then, and while a ring reset is announced, the read pointer
  // follows the write pointer, which drops every word in the FIFO.
  logic frozen_core;
  logic announce_core;
  logic clearing;

  seq_sync u_frozen_sync (
    .clk   (clk),
    .reset (reset),
    .d     (frozen),
    .q     (frozen_core)
  );

  seq_sync u_announce_sync (
    .clk   (clk),
    .reset (reset),
    .d     (clear_announce),
    .q     (announce_core)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      running <= 1'b0;
    end else if (frozen_core) begin
      running <= 1'b1;
    end
  end

  assign clearing = !running || announce_core;

  // ---------------------------------------------------------------------------
  // Write FIFO, core side
  // ---------------------------------------------------------------------------

  logic [POINTER_BITS-1:0] write_pointer_core;
  logic [POINTER_BITS-1:0] read_binary;
  logic [POINTER_BITS-1:0] fill;
  logic                    pointer_lost;
  logic                    pop;

  seq_sync #(.WIDTH(POINTER_BITS)) u_write_pointer_sync (
    .clk   (clk),
    .reset (reset),
    .d     (write_pointer),
    .q     (write_pointer_core)
  );

  // A fill above the depth is a pointer that a ring reset moved while clk
  // was stopped, and the stale stage of the synchronizer let one pop through
  // first. The read pointer then takes the write pointer and pops nothing.
  assign read_binary  = binary_of(read_pointer);
  assign fill         = binary_of(write_pointer_core) - read_binary;
  assign pointer_lost = fill > POINTER_BITS'(FIFO_DEPTH);
  assign pop          = !clearing && !pointer_lost && fill != '0;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_pointer <= '0;
    end else if (clearing || pointer_lost) begin
      read_pointer <= write_pointer_core;
    end else if (pop) begin
      read_pointer <= gray_next(read_pointer);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_valid   <= 1'b0;
      write_address <= '0;
      write_data    <= '0;
    end else begin
      write_valid <= pop;
      if (pop) begin
        {write_address, write_data} <= fifo_word[read_binary[1:0]];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Read handshake, core side
  // ---------------------------------------------------------------------------

  logic request_core;
  logic request_seen;
  logic request_rise;

  seq_sync u_read_request_sync (
    .clk   (clk),
    .reset (reset),
    .d     (ring_read_request),
    .q     (request_core)
  );

  assign request_rise = request_core && !request_seen;

  always_ff @(posedge clk) begin
    if (reset) begin
      request_seen <= 1'b0;
      read_valid   <= 1'b0;
      read_address <= '0;
    end else begin
      request_seen <= request_core;
      read_valid   <= request_rise;
      if (request_rise) begin
        read_address <= ring_read_address;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_hold        <= '0;
      read_acknowledge <= 1'b0;
    end else if (read_data_valid) begin
      read_hold        <= read_data;
      read_acknowledge <= !read_acknowledge;
    end
  end

  // ---------------------------------------------------------------------------
  // Core clock check
  // ---------------------------------------------------------------------------

  // The check has no reset, so that a core reset does not restart it: its
  // state is known from the second tick after the first ring reset. One
  // short interval alone does not clear the flag, because a ring reset
  // restarts the tick.
  logic                     tick_core;
  logic                     tick_seen;
  logic [INTERVAL_BITS-1:0] interval;
  logic                     short_interval_seen;

  seq_sync u_tick_sync (
    .clk   (clk),
    .reset (1'b0),
    .d     (tick_count[TICK_BITS-1]),
    .q     (tick_core)
  );

  // Echo toward the ring side's activity check
  always_ff @(posedge clk) begin
    tick_echo <= tick_core;
  end

  always_ff @(posedge clk) begin
    tick_seen <= tick_core;
    if (tick_core != tick_seen) begin
      interval <= INTERVAL_BITS'(1);
      if (interval >= FAST_INTERVAL) begin
        clock_fast          <= 1'b1;
        short_interval_seen <= 1'b0;
      end else if (short_interval_seen) begin
        clock_fast <= 1'b0;
      end else begin
        short_interval_seen <= 1'b1;
      end
    end else if (interval != '1) begin
      interval <= interval + 1'b1;
    end
  end

endmodule
