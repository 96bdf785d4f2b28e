// -----------------------------------------------------------------------------
// seq_time_dist.sv: chip-time input, feedthrough and stamper tree
// -----------------------------------------------------------------------------

module seq_time_dist
  import seq_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,
  input  logic [63:0]          time_in,
  input  logic                 time_in_valid,
  output logic [63:0]          time_out,
  output logic                 time_out_valid,
  output logic [TIME_BITS-1:0] stamp_time   [PORTS],
  output logic                 stamp_valid  [PORTS],
  output logic                 stamp_ready  [PORTS],
  output logic                 stamp_strobe [PORTS],
  output logic                 hub_strobe
);

  localparam int FEED_STATIONS  = 2;
  localparam int SOUTH_STATIONS = PORTS / 2;

  // ---------------------------------------------------------------------------
  // Input register at the west edge
  // ---------------------------------------------------------------------------

  logic [63:0] input_time;
  logic        input_valid;

  always_ff @(posedge clk) begin
    input_time <= time_in;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= time_in_valid;
    end
  end

  // ---------------------------------------------------------------------------
  // Feedthrough to the notch
  // ---------------------------------------------------------------------------

  logic [63:0] feed_time  [FEED_STATIONS];
  logic        feed_valid [FEED_STATIONS];

  always_ff @(posedge clk) begin
    feed_time[0] <= input_time;
    feed_time[1] <= feed_time[0];
    time_out     <= feed_time[1];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      feed_valid[0]  <= 1'b0;
      feed_valid[1]  <= 1'b0;
      time_out_valid <= 1'b0;
    end else begin
      feed_valid[0]  <= input_valid;
      feed_valid[1]  <= feed_valid[0];
      time_out_valid <= feed_valid[1];
    end
  end

  // ---------------------------------------------------------------------------
  // West stage, at the foot of the west edge
  // ---------------------------------------------------------------------------

  logic [TIME_BITS-1:0] west_time;
  logic                 west_valid;

  always_ff @(posedge clk) begin
    west_time <= input_time[TIME_BITS-1:0];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      west_valid <= 1'b0;
    end else begin
      west_valid <= input_valid;
    end
  end

  // ---------------------------------------------------------------------------
  // South stages, one per port pair along the south band
  // ---------------------------------------------------------------------------

  logic [TIME_BITS-1:0] south_time  [SOUTH_STATIONS];
  logic                 south_valid [SOUTH_STATIONS];
  logic                 south_ready [SOUTH_STATIONS];

  for (genvar station = 0; station < SOUTH_STATIONS; station++) begin : g_south_stage

    always_ff @(posedge clk) begin
      south_time[station] <= west_time;
    end

    // The stampers' copy is valid in the next cycle (west_valid) and in the
    // one after it (input_valid): a port's tready register takes this, so
    // that tready is high only in a cycle whose copy and the next cycle's
    // copy are both valid, and no first beat reaches the port register in a
    // cycle whose copy is invalid.
    always_ff @(posedge clk) begin
      if (reset) begin
        south_valid[station] <= 1'b0;
        south_ready[station] <= 1'b0;
      end else begin
        south_valid[station] <= west_valid;
        south_ready[station] <= west_valid && input_valid;
      end
    end

  end

  // ---------------------------------------------------------------------------
  // Port stages, one per stamper
  // ---------------------------------------------------------------------------

  // The stamper time is TIME_DEPTH registers from the pins (input, west,
  // south and port stage). The strobe compares the south stage, that is the
  // next port time, with the strobe bit of the last valid port time, which
  // last_bit holds across cycles without valid time. It leaves its register
  // in the same cycle as the time whose bit differs, and a boundary crossed
  // while time was invalid counts in the first cycle of valid time after it.
  // last_seen stays low until a valid time has reached the port stage, so the
  // first time after a reset raises no strobe.
  for (genvar port = 0; port < PORTS; port++) begin : g_port_stage

    localparam int STATION = port / 2;

    logic toggle;
    logic last_bit;
    logic last_seen;

    assign toggle = south_time[STATION][AGE_STROBE_BIT] ^ last_bit;

    assign stamp_ready[port] = south_ready[STATION];

    always_ff @(posedge clk) begin
      stamp_time[port] <= south_time[STATION];
    end

    always_ff @(posedge clk) begin
      if (south_valid[STATION]) begin
        last_bit <= south_time[STATION][AGE_STROBE_BIT];
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        stamp_valid[port]  <= 1'b0;
        stamp_strobe[port] <= 1'b0;
        last_seen          <= 1'b0;
      end else begin
        stamp_valid[port]  <= south_valid[STATION];
        stamp_strobe[port] <= toggle && south_valid[STATION] && last_seen;
        last_seen          <= last_seen || south_valid[STATION];
      end
    end

  end

  // ---------------------------------------------------------------------------
  // Hub copy of the strobe bit
  // ---------------------------------------------------------------------------

  // Only the strobe bit travels to the hub, through the same depth as the
  // stampers: depths 2 and 3 in hub_time, and hub_last_time holds the bit of
  // the last valid time at depth 3, as last_bit does at the port stages.
  logic [1:0] hub_time;
  logic [1:0] hub_valid;
  logic       hub_last_time;
  logic       hub_last_valid;

  always_ff @(posedge clk) begin
    hub_time[0] <= input_time[AGE_STROBE_BIT];
    hub_time[1] <= hub_time[0];
  end

  always_ff @(posedge clk) begin
    if (hub_valid[1]) begin
      hub_last_time <= hub_time[1];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      hub_valid[0]   <= 1'b0;
      hub_valid[1]   <= 1'b0;
      hub_last_valid <= 1'b0;
      hub_strobe     <= 1'b0;
    end else begin
      hub_valid[0]   <= input_valid;
      hub_valid[1]   <= hub_valid[0];
      hub_last_valid <= hub_last_valid || hub_valid[1];
      hub_strobe     <= (hub_time[1] ^ hub_last_time) && hub_valid[1] && hub_last_valid;
    end
  end

endmodule
