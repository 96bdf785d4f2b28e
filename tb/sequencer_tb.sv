// -----------------------------------------------------------------------------
// sequencer_tb.sv: self-checking top-level testbench of the sequencer
// -----------------------------------------------------------------------------

module sequencer_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import seq_pkg::*;
  import seq_ref_model_pkg::*;

  // ---------------------------------------------------------------------------
  // Settings
  // ---------------------------------------------------------------------------

  localparam real             RING_PERIOD_NS    = 10.0;
  localparam real             RING_PHASE_NS     = 3.37;
  localparam real             PIN_SKEW_NS       = 0.1;
  localparam longint unsigned TIME_START        = 64'h0000_0002_00ff_f000;
  localparam int              RESET_SYNC_EDGES  = 2;
  localparam int              RING_DELAY        = 4;
  localparam int              FLUSH_WAIT        = 4;
  localparam int              SLOW_CLOCK_SEEN   = 16;
  localparam int              FAST_CLOCK_SEEN   = 10;
  localparam int              K                 = SLOTS_PER_SESSION;
  localparam int              S                 = SESSIONS_PER_PORT;
  localparam real             THROUGHPUT_LIMIT  = 4.0;
  localparam int              LATENCY_LIMIT     = 16;

  string           test_name;
  string           cases_dir;
  real             period_ns;
  longint unsigned seed;
  int              config_latency;

  seq_ref_model    model;

  // ---------------------------------------------------------------------------
  // Design under test
  // ---------------------------------------------------------------------------

  // The bench never reads or drives a pin at the clock edge that the DUT's
  // flops sample, because a netlist orders its flops against the bench's
  // processes differently from the RTL. Every pin is sampled PIN_SKEW_NS
  // before each rising edge of its clock into the variables that the checks
  // read, and the inputs driven at an edge reach their pins PIN_SKEW_NS after
  // it. Resets, scan_mode and time_in_valid move only between edges and go
  // straight to their pins.

  logic            clk;
  logic            rst_n;
  logic            ring_clk;
  logic            ring_rst_n;
  logic            scan_en;
  logic            scan_mode;
  logic [15:0]     scan_in;
  wire  [15:0]     scan_out;

  // Pins
  logic [63:0]     dut_in_tdata  [PORTS];
  logic [7:0]      dut_in_tkeep  [PORTS];
  logic [3:0]      dut_in_tuser  [PORTS];
  logic            dut_in_tlast  [PORTS];
  logic            dut_in_tvalid [PORTS];
  wire             dut_in_tready [PORTS];

  wire  [127:0]    dut_eg_tdata;
  wire  [15:0]     dut_eg_tkeep;
  wire  [30:0]     dut_eg_tuser;
  wire             dut_eg_tlast;
  wire             dut_eg_tvalid;
  logic            dut_eg_tready;

  logic [63:0]     dut_time_in;
  logic            dut_time_in_valid;
  wire  [63:0]     dut_time_out;
  wire             dut_time_out_valid;

  logic [7:0]      dut_ring_rx;
  logic            dut_ring_rx_valid;
  logic            dut_ring_rx_sof;
  wire  [7:0]      dut_ring_tx;
  wire             dut_ring_tx_valid;
  wire             dut_ring_tx_sof;
  wire             dut_ring_alert;

  // Inputs as the bench drives them
  logic [63:0]     drive_in_tdata  [PORTS];
  logic [7:0]      drive_in_tkeep  [PORTS];
  logic [3:0]      drive_in_tuser  [PORTS];
  logic            drive_in_tlast  [PORTS];
  logic            drive_in_tvalid [PORTS];
  logic            drive_eg_tready;
  logic [63:0]     drive_time_in;
  logic [7:0]      drive_ring_rx;
  logic            drive_ring_rx_valid;
  logic            drive_ring_rx_sof;

  // Pins as sampled before the last rising edge
  logic [63:0]     in_tdata  [PORTS];
  logic [7:0]      in_tkeep  [PORTS];
  logic [3:0]      in_tuser  [PORTS];
  logic            in_tlast  [PORTS];
  logic            in_tvalid [PORTS];
  logic            in_tready [PORTS];

  logic [127:0]    eg_tdata;
  logic [15:0]     eg_tkeep;
  logic [30:0]     eg_tuser;
  logic            eg_tlast;
  logic            eg_tvalid;
  logic            eg_tready;

  logic [63:0]     time_in;
  logic            time_in_valid;
  logic [63:0]     time_out;
  logic            time_out_valid;

  logic [7:0]      ring_rx;
  logic            ring_rx_valid;
  logic            ring_rx_sof;
  logic [7:0]      ring_tx;
  logic            ring_tx_valid;
  logic            ring_tx_sof;
  logic            ring_alert;

  sequencer dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .in0_tdata      (dut_in_tdata[0]),
    .in0_tkeep      (dut_in_tkeep[0]),
    .in0_tuser      (dut_in_tuser[0]),
    .in0_tlast      (dut_in_tlast[0]),
    .in0_tvalid     (dut_in_tvalid[0]),
    .in0_tready     (dut_in_tready[0]),
    .in1_tdata      (dut_in_tdata[1]),
    .in1_tkeep      (dut_in_tkeep[1]),
    .in1_tuser      (dut_in_tuser[1]),
    .in1_tlast      (dut_in_tlast[1]),
    .in1_tvalid     (dut_in_tvalid[1]),
    .in1_tready     (dut_in_tready[1]),
    .in2_tdata      (dut_in_tdata[2]),
    .in2_tkeep      (dut_in_tkeep[2]),
    .in2_tuser      (dut_in_tuser[2]),
    .in2_tlast      (dut_in_tlast[2]),
    .in2_tvalid     (dut_in_tvalid[2]),
    .in2_tready     (dut_in_tready[2]),
    .in3_tdata      (dut_in_tdata[3]),
    .in3_tkeep      (dut_in_tkeep[3]),
    .in3_tuser      (dut_in_tuser[3]),
    .in3_tlast      (dut_in_tlast[3]),
    .in3_tvalid     (dut_in_tvalid[3]),
    .in3_tready     (dut_in_tready[3]),
    .in4_tdata      (dut_in_tdata[4]),
    .in4_tkeep      (dut_in_tkeep[4]),
    .in4_tuser      (dut_in_tuser[4]),
    .in4_tlast      (dut_in_tlast[4]),
    .in4_tvalid     (dut_in_tvalid[4]),
    .in4_tready     (dut_in_tready[4]),
    .in5_tdata      (dut_in_tdata[5]),
    .in5_tkeep      (dut_in_tkeep[5]),
    .in5_tuser      (dut_in_tuser[5]),
    .in5_tlast      (dut_in_tlast[5]),
    .in5_tvalid     (dut_in_tvalid[5]),
    .in5_tready     (dut_in_tready[5]),
    .in6_tdata      (dut_in_tdata[6]),
    .in6_tkeep      (dut_in_tkeep[6]),
    .in6_tuser      (dut_in_tuser[6]),
    .in6_tlast      (dut_in_tlast[6]),
    .in6_tvalid     (dut_in_tvalid[6]),
    .in6_tready     (dut_in_tready[6]),
    .in7_tdata      (dut_in_tdata[7]),
    .in7_tkeep      (dut_in_tkeep[7]),
    .in7_tuser      (dut_in_tuser[7]),
    .in7_tlast      (dut_in_tlast[7]),
    .in7_tvalid     (dut_in_tvalid[7]),
    .in7_tready     (dut_in_tready[7]),
    .eg_tdata       (dut_eg_tdata),
    .eg_tkeep       (dut_eg_tkeep),
    .eg_tuser       (dut_eg_tuser),
    .eg_tlast       (dut_eg_tlast),
    .eg_tvalid      (dut_eg_tvalid),
    .eg_tready      (dut_eg_tready),
    .time_in        (dut_time_in),
    .time_in_valid  (dut_time_in_valid),
    .time_out       (dut_time_out),
    .time_out_valid (dut_time_out_valid),
    .ring_rx        (dut_ring_rx),
    .ring_rx_valid  (dut_ring_rx_valid),
    .ring_rx_sof    (dut_ring_rx_sof),
    .ring_tx        (dut_ring_tx),
    .ring_tx_valid  (dut_ring_tx_valid),
    .ring_tx_sof    (dut_ring_tx_sof),
    .ring_alert     (dut_ring_alert),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Pins of the clk domain, driven after a rising edge of clk and sampled
  // before one
  function automatic void drive_core_pins();
    for (int p = 0; p < PORTS; p++) begin
      dut_in_tdata[p]  = drive_in_tdata[p];
      dut_in_tkeep[p]  = drive_in_tkeep[p];
      dut_in_tuser[p]  = drive_in_tuser[p];
      dut_in_tlast[p]  = drive_in_tlast[p];
      dut_in_tvalid[p] = drive_in_tvalid[p];
    end
    dut_eg_tready = drive_eg_tready;
    dut_time_in   = drive_time_in;
  endfunction

  function automatic void sample_core_pins();
    for (int p = 0; p < PORTS; p++) begin
      in_tdata[p]  = dut_in_tdata[p];
      in_tkeep[p]  = dut_in_tkeep[p];
      in_tuser[p]  = dut_in_tuser[p];
      in_tlast[p]  = dut_in_tlast[p];
      in_tvalid[p] = dut_in_tvalid[p];
      in_tready[p] = dut_in_tready[p];
    end
    eg_tdata       = dut_eg_tdata;
    eg_tkeep       = dut_eg_tkeep;
    eg_tuser       = dut_eg_tuser;
    eg_tlast       = dut_eg_tlast;
    eg_tvalid      = dut_eg_tvalid;
    eg_tready      = dut_eg_tready;
    time_in        = dut_time_in;
    time_in_valid  = dut_time_in_valid;
    time_out       = dut_time_out;
    time_out_valid = dut_time_out_valid;
  endfunction

  // ---------------------------------------------------------------------------
  // Random numbers (xorshift, the same in every simulator)
  // ---------------------------------------------------------------------------

  function automatic longint unsigned random64();
    seed ^= seed << 13;
    seed ^= seed >> 7;
    seed ^= seed << 17;
    return seed;
  endfunction

  function automatic int random_range(int low, int high);
    longint unsigned value;
    value = random64();
    return low + int'(value % longint'(high - low + 1));
  endfunction

  function automatic int random_bytes();
    return 4 * random_range(4, 16);
  endfunction

  // ---------------------------------------------------------------------------
  // Clocks and edge counts
  // ---------------------------------------------------------------------------

  longint edge_index      = 0;
  longint ring_edge_index = 0;
  bit     clocks_running  = 0;
  real    high_phase_ns;

  initial begin
    clk      = 0;
    ring_clk = 0;
    wait (clocks_running);

    // The high phase is taken before the rising edge, so that a task that
    // changes period_ns at that edge changes the cycles after it.
    fork
      forever begin
        #(period_ns / 2.0 - PIN_SKEW_NS);
        sample_core_pins();
        high_phase_ns = period_ns / 2.0;
        #(PIN_SKEW_NS);
        clk = 1;
        #(PIN_SKEW_NS);
        drive_core_pins();
        #(high_phase_ns - PIN_SKEW_NS);
        clk = 0;
      end
      begin
        #(RING_PHASE_NS);
        forever begin
          #(RING_PERIOD_NS / 2.0 - PIN_SKEW_NS);
          sample_ring_pins();
          #(PIN_SKEW_NS);
          ring_clk = 1;
          #(PIN_SKEW_NS);
          drive_ring_pins();
          #(RING_PERIOD_NS / 2.0 - PIN_SKEW_NS);
          ring_clk = 0;
        end
      end
    join_none
  end

  always @(posedge clk) begin
    edge_index <= edge_index + 1;
  end

  always @(posedge ring_clk) begin
    ring_edge_index <= ring_edge_index + 1;
  end

  function automatic real edge_time_ns(longint edge_number);
    return period_ns * (real'(edge_number) + 0.5);
  endfunction

  // ---------------------------------------------------------------------------
  // Chip time
  // ---------------------------------------------------------------------------

  longint unsigned time_step = 1;

  always @(posedge clk) begin
    drive_time_in <= drive_time_in + time_step;
  end

  // ---------------------------------------------------------------------------
  // Ingress drivers
  // ---------------------------------------------------------------------------

  typedef struct {
    bit [63:0] data;
    bit [7:0]  keep;
    bit [3:0]  user;
    bit        last;
    int        gap;
  } stimulus_t;

  stimulus_t stimulus   [PORTS][$];
  bit        presenting [PORTS];
  int        gap_left   [PORTS];
  int        sent_serial = 0;

  always @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      if (presenting[p] && in_tready[p] === 1'b1) begin
        presenting[p] = 0;
      end
      if (!presenting[p] && stimulus[p].size() > 0) begin
        if (gap_left[p] < 0) begin
          gap_left[p] = stimulus[p][0].gap;
        end
        if (gap_left[p] == 0) begin
          stimulus_t beat;
          beat          = stimulus[p].pop_front();
          gap_left[p]   = -1;
          presenting[p] = 1;
          drive_in_tdata[p]  <= beat.data;
          drive_in_tkeep[p]  <= beat.keep;
          drive_in_tuser[p]  <= beat.user;
          drive_in_tlast[p]  <= beat.last;
          drive_in_tvalid[p] <= 1;
        end
        else begin
          gap_left[p]--;
        end
      end
      if (!presenting[p]) begin
        drive_in_tvalid[p] <= 0;
        drive_in_tdata[p]  <= random64();
        drive_in_tkeep[p]  <= 8'(random64());
        drive_in_tuser[p]  <= 4'(random64());
        drive_in_tlast[p]  <= 1'(random64());
      end
    end
  end

  function automatic bit port_busy(int port);
    return presenting[port] || stimulus[port].size() > 0;
  endfunction

  function automatic bit ingress_busy();
    for (int p = 0; p < PORTS; p++) begin
      if (port_busy(p)) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // A well-formed message of the given length; word 0 carries a serial number
  function automatic void queue_message(int port, int user, int bytes, int gap = 0, int beat_gap_percent = 0);
    int        beats;
    stimulus_t beat;
    beats = (bytes + 7) / 8;
    for (int b = 0; b < beats; b++) begin
      beat.data = random64();
      if (b == 0) begin
        beat.data[63:32] = {16'(sent_serial), 4'(port), 4'(user), 8'(bytes)};
      end
      beat.keep = (b == beats - 1 && bytes % 8 == 4) ? 8'h0f : 8'hff;
      beat.user = 4'(user);
      beat.last = (b == beats - 1);
      beat.gap  = (b == 0) ? gap : ((random_range(0, 99) < beat_gap_percent) ? random_range(1, 3) : 0);
      stimulus[port].push_back(beat);
    end
    sent_serial++;
  endfunction

  // ---------------------------------------------------------------------------
  // Egress ready
  // ---------------------------------------------------------------------------

  localparam int READY_HIGH   = 0;
  localparam int READY_LOW    = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_TOGGLE = 3;

  int eg_mode    = 0;
  int eg_percent = 100;

  always @(posedge clk) begin
    case (eg_mode)
      READY_HIGH:   drive_eg_tready <= 1;
      READY_LOW:    drive_eg_tready <= 0;
      READY_TOGGLE: drive_eg_tready <= ~drive_eg_tready;
      default:      drive_eg_tready <= (random_range(0, 99) < eg_percent);
    endcase
  end

  // ---------------------------------------------------------------------------
  // Core-side monitor and checks
  // ---------------------------------------------------------------------------

  // Reset as the core's synchronous logic sees it on each edge
  bit              core_reset_active        = 0;
  bit              core_reset_previous      = 0;
  bit              core_pin_low [16]        = '{default: 0};
  longint          core_reset_edges[$];
  longint          core_release_edge        = 0;
  bit              eg_valid_previous        = 0;
  bit              eg_pending               = 0;
  logic [127:0]    eg_pending_data          = '0;
  logic [15:0]     eg_pending_keep          = '0;
  logic [30:0]     eg_pending_user          = '0;
  logic            eg_pending_last          = 0;
  longint          eg_beat_valid_since      = 0;
  bit              eg_beat_idle_before      = 0;
  bit              eg_inside_message        = 0;
  bit              eg_ready_dropped         = 0;
  longint          eg_last_activity         = 0;
  longint          eg_beats_total           = 0;
  bit              reset_window [16]        = '{default: 0};
  longint          ready_low_while_valid [PORTS] = '{default: 0};

  function automatic bit reset_in_window(int first_back, int last_back);
    for (int i = first_back; i <= last_back; i++) begin
      if (reset_window[(edge_index - i) & 15]) begin
        return 1;
      end
    end
    return 0;
  endfunction

  always @(posedge clk) begin
    if (clocks_running) begin
      model.time_sample(edge_index, time_in, time_in_valid === 1'b1);

      // Reset seen by the logic: the synchronizer takes the pin in two
      // flops, so both edges of the pin reach the logic two edges later;
      // with scan_mode high the reset follows the pin.
      core_reset_previous = core_reset_active;
      core_pin_low[edge_index & 15] = (rst_n !== 1'b1);
      if (scan_mode === 1'b1) begin
        core_reset_active = core_pin_low[edge_index & 15];
      end
      else begin
        core_reset_active = core_pin_low[(edge_index - RESET_SYNC_EDGES) & 15];
      end
      reset_window[edge_index & 15] = core_reset_active;
      if (core_reset_active && !core_reset_previous) begin
        if (edge_index > 0) begin
          int ports_inside;
          ports_inside = 0;
          for (int p = 0; p < PORTS; p++) begin
            ports_inside += (model.assembling[p] != null);
          end
          $display("INFO core reset at edge %0d: %0d ports inside a message, egress %s", edge_index, ports_inside,
                   (eg_inside_message || eg_pending) ? "inside a message" : "between messages");
        end
        model.core_reset_assert(edge_index);
        core_reset_edges.push_back(edge_index);
        eg_pending        = 0;
        eg_inside_message = 0;
      end
      if (!core_reset_active && core_reset_previous) begin
        model.core_reset_release(edge_index);
        core_release_edge = edge_index;
      end

      // The synchronized reset gates tready and tvalid behind their
      // registers, which it then clears
      if (edge_index >= RESET_SYNC_EDGES && (core_reset_active || reset_in_window(1, 1))) begin
        for (int p = 0; p < PORTS; p++) begin
          if (in_tready[p] !== 1'b0) begin
            model.error($sformatf("in%0d_tready is %b while the core is in reset", p, in_tready[p]));
          end
        end
        if (eg_tvalid !== 1'b0) begin
          model.error($sformatf("eg_tvalid is %b while the core is in reset", eg_tvalid));
        end
      end

      if (edge_index >= RESET_SYNC_EDGES && !core_reset_active && !reset_in_window(1, 1)) begin
        check_unknown_outputs();
        monitor_ingress();
        monitor_egress();
      end
      check_feedthrough();
      eg_valid_previous = (eg_tvalid === 1'b1);
    end
  end

  function automatic void check_unknown_outputs();
    for (int p = 0; p < PORTS; p++) begin
      if ($isunknown(in_tready[p])) begin
        model.error($sformatf("in%0d_tready is unknown", p));
      end
    end
    if ($isunknown(eg_tvalid) || (eg_tvalid === 1'b1 && ($isunknown(eg_tlast) || $isunknown(eg_tkeep) || $isunknown(eg_tuser)))) begin
      model.error("egress control outputs are unknown");
    end
    if ($isunknown(time_out_valid)) begin
      model.error("time_out_valid is unknown");
    end
  endfunction

  function automatic void monitor_ingress();
    for (int p = 0; p < PORTS; p++) begin
      if (in_tvalid[p] === 1'b1 && in_tready[p] === 1'b1) begin
        if (core_reset_active) begin
          continue;
        end
        if (!model.valid_at(edge_index - (STAMP_DEPTH - 1)) || edge_index - (STAMP_DEPTH - 1) < core_release_edge) begin
          model.error($sformatf("in%0d took a beat while its stamper held no valid chip time", p));
        end
        model.ingress_beat(p, edge_index, in_tdata[p], in_tkeep[p], in_tuser[p], in_tlast[p]);
      end
      if (in_tvalid[p] === 1'b1 && in_tready[p] !== 1'b1) begin
        ready_low_while_valid[p]++;
      end
    end
  endfunction

  function automatic void monitor_egress();
    bit valid;
    valid = (eg_tvalid === 1'b1);
    if (eg_pending) begin
      if (!valid) begin
        model.error("eg_tvalid fell before its beat was taken");
        eg_pending = 0;
      end
      else if (eg_tdata !== eg_pending_data || eg_tkeep !== eg_pending_keep || eg_tuser !== eg_pending_user ||
               eg_tlast !== eg_pending_last) begin
        model.error("an egress beat changed while eg_tready was low");
      end
    end
    if (eg_inside_message && eg_tready !== 1'b1) begin
      eg_ready_dropped = 1;
    end
    if (valid) begin
      eg_last_activity = edge_index;
      if (!eg_pending) begin
        eg_beat_valid_since = edge_index;
        eg_beat_idle_before = !eg_valid_previous;
      end
      if (eg_tready === 1'b1) begin
        eg_pending = 0;
        eg_beats_total++;
        model.egress_beat(edge_index, eg_tdata, eg_tkeep, eg_tuser, eg_tlast, eg_beat_valid_since, eg_beat_idle_before);
        eg_inside_message = !(eg_tlast === 1'b1);
        if (!eg_inside_message) begin
          eg_ready_dropped = 0;
        end
      end
      else begin
        eg_pending      = 1;
        eg_pending_data = eg_tdata;
        eg_pending_keep = eg_tkeep;
        eg_pending_user = eg_tuser;
        eg_pending_last = eg_tlast;
      end
    end
    else if (eg_inside_message && !eg_ready_dropped) begin
      model.error("gap inside an egress message while eg_tready stayed high");
      eg_ready_dropped = 1;
    end
  endfunction

  // time_out at edge m is time_in as sampled at edge m - 4
  function automatic void check_feedthrough();
    longint          source;
    bit              expected_valid;
    longint unsigned expected_time;
    source = edge_index - FEEDTHROUGH_CYCLES;
    if (source < 1) begin
      return;
    end
    if (reset_in_window(1, FEEDTHROUGH_CYCLES)) begin
      if (reset_in_window(1, 1) && time_out_valid !== 1'b0) begin
        model.error("time_out_valid is high while the core is in reset");
      end
      return;
    end
    expected_valid = model.valid_at(source);
    expected_time  = model.time_at(source);
    if (time_out_valid !== expected_valid || time_out !== expected_time) begin
      model.error($sformatf("time_out 0x%016h valid %b, expected 0x%016h valid %b from time_in 4 cycles earlier",
                            time_out, time_out_valid, expected_time, expected_valid));
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Control ring: driver
  // ---------------------------------------------------------------------------

  typedef struct {
    bit       valid;
    bit       sof;
    bit [7:0] data;
    int       frame;
  } ring_byte_t;

  localparam int FRAME_PENDING = 0;
  localparam int FRAME_DONE    = 1;
  localparam int FRAME_DROPPED = 2;

  ring_byte_t ring_stimulus[$];
  int         drive_ring_rx_frame = -1;
  int         ring_rx_frame       = -1;
  int         ring_frame_next     = 0;
  bit [7:0]   frame_header   [int];
  int         frame_address  [int];
  bit [7:0]   frame_data     [int];
  int         frame_status   [int];
  bit [7:0]   frame_out_header [int];
  bit [7:0]   frame_out_data   [int];
  longint     frame_core_edge  [int];

  always @(posedge ring_clk) begin
    if (ring_stimulus.size() > 0) begin
      ring_byte_t value;
      value = ring_stimulus.pop_front();
      drive_ring_rx_valid <= value.valid;
      drive_ring_rx_sof   <= value.sof;
      drive_ring_rx       <= value.valid ? value.data : 8'(random64());
      drive_ring_rx_frame <= value.frame;
    end
    else begin
      drive_ring_rx_valid <= 0;
      drive_ring_rx_sof   <= 0;
      drive_ring_rx       <= 8'(random64());
      drive_ring_rx_frame <= -1;
    end
  end

  // Pins of the ring domain, driven after a rising edge of ring_clk and
  // sampled before one, with the frame of the byte on ring_rx
  function automatic void drive_ring_pins();
    dut_ring_rx       = drive_ring_rx;
    dut_ring_rx_valid = drive_ring_rx_valid;
    dut_ring_rx_sof   = drive_ring_rx_sof;
  endfunction

  function automatic void sample_ring_pins();
    ring_rx       = dut_ring_rx;
    ring_rx_valid = dut_ring_rx_valid;
    ring_rx_sof   = dut_ring_rx_sof;
    ring_rx_frame = drive_ring_rx_frame;
    ring_tx       = dut_ring_tx;
    ring_tx_valid = dut_ring_tx_valid;
    ring_tx_sof   = dut_ring_tx_sof;
    ring_alert    = dut_ring_alert;
  endfunction

  function automatic void ring_idle(int cycles);
    ring_byte_t value;
    value.valid = 0;
    value.sof   = 0;
    value.data  = 0;
    value.frame = -1;
    for (int i = 0; i < cycles; i++) begin
      ring_stimulus.push_back(value);
    end
  endfunction

  function automatic int ring_post(bit write, int address, int data, int hop = 0, bit done = 0, int gap = 0);
    int         id;
    ring_byte_t value;
    id = ring_frame_next++;
    ring_idle(gap);
    frame_header[id]  = {write, done, 2'b00, 4'(hop)};
    frame_address[id] = address;
    frame_data[id]    = 8'(data);
    frame_status[id]  = FRAME_PENDING;
    for (int b = 0; b < 4; b++) begin
      value.valid = 1;
      value.sof   = (b == 0);
      value.frame = id;
      case (b)
        0:       value.data = frame_header[id];
        1:       value.data = 8'(address >> 8);
        2:       value.data = 8'(address);
        default: value.data = 8'(data);
      endcase
      ring_stimulus.push_back(value);
    end
    return id;
  endfunction

  task automatic ring_wait(int id);
    int waited;
    waited = 0;
    while (frame_status[id] == FRAME_PENDING) begin
      @(posedge ring_clk);
      waited++;
      if (waited > 400 + ring_stimulus.size()) begin
        model.error($sformatf("ring frame %0d to 0x%04h never came back", id, frame_address[id]));
        frame_status[id] = FRAME_DROPPED;
      end
    end
  endtask

  // Expectation on NOT_EXECUTED: 0 executed, 1 not executed, -1 either
  task automatic ring_result(int id, int not_executed, output bit executed, output bit [7:0] data);
    ring_wait(id);
    executed = 0;
    data     = 0;
    if (frame_status[id] != FRAME_DONE) begin
      model.error($sformatf("ring frame %0d to 0x%04h was dropped", id, frame_address[id]));
      return;
    end
    executed = !frame_out_header[id][5];
    data     = frame_out_data[id];
    if (not_executed == 0 && !executed) begin
      model.error($sformatf("ring frame %0d to 0x%04h came back NOT_EXECUTED with the core out of reset",
                            id, frame_address[id]));
    end
    if (not_executed == 1 && executed) begin
      model.error($sformatf("ring frame %0d to 0x%04h was executed while the core was in reset",
                            id, frame_address[id]));
    end
  endtask

  task automatic ring_write(int address, int data);
    int       id;
    bit       executed;
    bit [7:0] value;
    id = ring_post(1, address, data);
    ring_result(id, 0, executed, value);
  endtask

  task automatic ring_read(int address, output bit [7:0] data);
    int id;
    bit executed;
    id = ring_post(0, address, 8'(random64()));
    ring_result(id, 0, executed, data);
  endtask

  // ---------------------------------------------------------------------------
  // Control ring: monitor and reference node
  // ---------------------------------------------------------------------------

  typedef struct {
    bit       taken;
    bit       maybe;
    bit       sof;
    bit [7:0] data;
    int       position;
    bit [7:0] header;
    int       frame;
  } ring_entry_t;

  typedef struct {
    bit [7:0] data;
    longint   lo;
  } ring_write_t;

  localparam int LISTEN_NO    = 0;
  localparam int LISTEN_YES   = 1;
  localparam int LISTEN_MAYBE = 2;

  ring_entry_t ring_pipe [16]          = '{default: '{0, 0, 0, 0, 0, 0, -1}};
  bit          ring_reset_window [16]  = '{default: 0};
  bit          ring_pin_low [16]       = '{default: 1};
  bit          ring_input_reset        = 0;
  bit          ring_reset_first_edge   = 0;
  int          ring_listening          = LISTEN_NO;
  int          ring_position           = 0;
  bit [7:0]    ring_header             = 0;
  int          ring_frame_current      = -1;
  bit [7:0]    ring_out_header_seen    = 0;
  bit          ring_maybe_taken        = 0;
  longint      frame_header_edge [int];
  ring_write_t ring_write_pending [int];

  // Core reset pin edges, and the times with a slow core clock, as the
  // number of the first ring edge after each change
  longint      core_fall_ring[$];
  longint      core_rise_ring[$];
  longint      slow_start_ring[$];
  longint      slow_end_ring[$];

  always @(negedge rst_n) begin
    if (core_rise_ring.size() == core_fall_ring.size()) begin
      core_fall_ring.push_back(ring_edge_index);
    end
  end

  always @(posedge rst_n) begin
    if (core_rise_ring.size() < core_fall_ring.size()) begin
      core_rise_ring.push_back(ring_edge_index);
    end
  end

  // Whether a frame for this node whose header leaves on the given ring edge
  // is executed (0), answered NOT_EXECUTED (1) or either (UNKNOWN). Edges at
  // least 3 ring cycles after rst_n falls answer NOT_EXECUTED, and edges at
  // least 7 ring cycles after it rises execute; the first such edge is the
  // fourth, or the eighth, counted from the first edge after the pin moves.
  // The node is given SLOW_CLOCK_SEEN ring cycles to see a slow core clock,
  // and FAST_CLOCK_SEEN to see it fast again, which the interface leaves open.
  function automatic int ring_core_expect(longint launch);
    longint fall;
    longint rise;
    longint slow_end;
    int     result;
    result = 0;
    foreach (slow_start_ring[i]) begin
      slow_end = (i < slow_end_ring.size()) ? slow_end_ring[i] : 64'h3fff_ffff_ffff_ffff;
      if (launch >= slow_start_ring[i] + SLOW_CLOCK_SEEN && launch < slow_end) begin
        return 1;
      end
      if (launch >= slow_start_ring[i] - 1 && launch < slow_end + FAST_CLOCK_SEEN) begin
        result = UNKNOWN;
      end
    end
    foreach (core_fall_ring[i]) begin
      fall = core_fall_ring[i];
      rise = (i < core_rise_ring.size()) ? core_rise_ring[i] : 64'h3fff_ffff_ffff_ffff;
      if (launch >= fall + 3 && launch < rise) begin
        return 1;
      end
      if (launch >= fall - 1 && launch < rise + 7) begin
        result = UNKNOWN;
      end
    end
    return result;
  endfunction

  always @(posedge ring_clk) begin
    if (clocks_running) begin
      ring_monitor();
    end
  end

  function automatic bit ring_reset_in(int first_back, int last_back);
    for (int i = first_back; i <= last_back; i++) begin
      if (ring_reset_window[(ring_edge_index - i) & 15]) begin
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic void ring_monitor();
    ring_entry_t entry;
    ring_entry_t source;
    bit          expect_valid;
    bit [7:0]    expected;
    int          core_expect;

    // Reset as the node sees it: the synchronizer takes the pin in two
    // flops, so the node's logic is reset on the second edge after the pin
    // is sampled low, and it ignores a byte sampled one edge after the pin
    // was low. A frame whose first byte is sampled on the first edge after
    // the pin rises may or may not be taken.
    ring_pin_low[ring_edge_index & 15] = (ring_rst_n !== 1'b1);
    ring_reset_window[ring_edge_index & 15] = ring_pin_low[(ring_edge_index - RESET_SYNC_EDGES) & 15];
    ring_input_reset      = ring_pin_low[(ring_edge_index - 1) & 15];
    ring_reset_first_edge = ring_input_reset && !ring_pin_low[ring_edge_index & 15];

    // With scan_mode high the node's reset follows the pin. A byte sampled
    // here meets the pin as it is after this edge, which the bench moves
    // only with the ring idle, so the pin sampled here stands for it.
    if (scan_mode === 1'b1) begin
      ring_reset_window[ring_edge_index & 15] = ring_pin_low[ring_edge_index & 15];
      ring_input_reset      = ring_pin_low[ring_edge_index & 15];
      ring_reset_first_edge = 0;
    end

    // Input side: bytes are ignored after a reset until a sof
    entry.taken    = 0;
    entry.maybe    = 0;
    entry.sof      = ring_rx_sof;
    entry.data     = ring_rx;
    entry.position = 0;
    entry.header   = 0;
    entry.frame    = ring_rx_frame;
    if (ring_input_reset && !(ring_reset_first_edge && ring_rx_valid === 1'b1 && ring_rx_sof === 1'b1)) begin
      ring_listening = LISTEN_NO;
      ring_position  = 0;
      if (ring_rx_valid === 1'b1 && ring_rx_sof === 1'b1 && ring_rx_frame >= 0) begin
        frame_status[ring_rx_frame] = FRAME_DROPPED;
      end
    end
    else if (ring_rx_valid === 1'b1) begin
      if (ring_rx_sof === 1'b1) begin
        ring_listening = ring_reset_first_edge ? LISTEN_MAYBE : LISTEN_YES;
        ring_position  = 0;
      end
      if (ring_listening != LISTEN_NO) begin
        entry.taken    = 1;
        entry.maybe    = (ring_listening == LISTEN_MAYBE);
        entry.position = ring_position;
        if (ring_position == 0) begin
          ring_header        = ring_rx;
          ring_frame_current = ring_rx_frame;
          if (ring_rx_frame >= 0) begin
            frame_header_edge[ring_rx_frame] = ring_edge_index;
          end
        end
        entry.header = ring_header;
        entry.frame  = ring_frame_current;
        if (ring_position == 3) begin
          ring_data_taken(ring_header, entry.frame, ring_rx, entry.maybe);
        end
        // A byte past the fourth belongs to no frame and passes unchanged
        if (ring_position < 4) begin
          ring_position++;
        end
      end
      else if (ring_rx_sof !== 1'b1 && ring_rx_frame >= 0 && frame_status.exists(ring_rx_frame)) begin
        frame_status[ring_rx_frame] = FRAME_DROPPED;
      end
    end
    ring_pipe[ring_edge_index & 15] = entry;

    // Output side: each byte leaves RING_DELAY edges after it was taken
    if (ring_edge_index < RING_DELAY + 1) begin
      return;
    end
    source       = ring_pipe[(ring_edge_index - RING_DELAY) & 15];
    expect_valid = source.taken && !ring_reset_in(1, RING_DELAY - 1);
    if (expect_valid && source.maybe) begin
      if (source.position == 0) begin
        ring_maybe_taken = (ring_tx_valid === 1'b1);
        $display("INFO ring frame starting on the first ring edge after the ring reset: %s",
                 ring_maybe_taken ? "taken" : "ignored");
      end
      expect_valid = ring_maybe_taken;
    end
    if (source.taken && !expect_valid && source.frame >= 0) begin
      frame_status[source.frame] = FRAME_DROPPED;
      ring_write_pending.delete(source.frame);
    end
    if (ring_reset_in(1, 1)) begin
      if (ring_tx_valid !== 1'b0) begin
        model.error($sformatf("ring_tx_valid is %b while the ring is in reset", ring_tx_valid));
      end
      return;
    end
    if ($isunknown(ring_tx_valid)) begin
      model.error("ring_tx_valid is unknown");
      return;
    end
    if (ring_tx_valid !== expect_valid) begin
      model.error($sformatf("ring_tx_valid is %b, expected %b for the byte taken %0d ring cycles earlier",
                            ring_tx_valid, expect_valid, RING_DELAY));
      return;
    end
    if (!expect_valid) begin
      return;
    end
    if (ring_tx_sof !== source.sof) begin
      model.error($sformatf("ring_tx_sof is %b, expected %b", ring_tx_sof, source.sof));
    end
    expected = source.data;
    case (source.position)
      0: begin
        if (!source.data[6] && source.data[3:0] != 0) begin
          expected = source.data - 1;
        end
        else if (!source.data[6]) begin
          // Executed here: DONE, and NOT_EXECUTED as the core reset allows
          core_expect = ring_core_expect(ring_edge_index - 1);
          expected    = source.data | 8'h40;
          if (core_expect == 1 || (core_expect == UNKNOWN && ring_tx === (expected | 8'h20))) begin
            expected = expected | 8'h20;
          end
          if (source.frame >= 0 && ring_write_pending.exists(source.frame)) begin
            if (ring_tx === expected && !expected[5]) begin
              ring_write_apply(source.frame, ring_write_pending[source.frame].data,
                               ring_write_pending[source.frame].lo);
            end
            ring_write_pending.delete(source.frame);
          end
        end
        ring_out_header_seen = ring_tx;
        if (ring_tx !== expected) begin
          model.error($sformatf("ring header out 0x%02h, expected 0x%02h for header in 0x%02h (launched on ring edge %0d; rst_n fell before ring edges %p, rose before %p)",
                                ring_tx, expected, source.data, ring_edge_index - 1, core_fall_ring, core_rise_ring));
        end
        if (source.frame >= 0) begin
          frame_out_header[source.frame] = ring_tx;
        end
      end
      3: begin
        if (!source.header[6] && source.header[3:0] == 0 && !source.header[7]) begin
          if (ring_out_header_seen[5] && ring_tx !== 8'h00) begin
            model.error($sformatf("NOT_EXECUTED read came back with data 0x%02h", ring_tx));
          end
          expected = ring_tx;
        end
        if (ring_tx !== expected) begin
          model.error($sformatf("ring data byte out 0x%02h, expected 0x%02h", ring_tx, expected));
        end
        if (source.frame >= 0) begin
          frame_out_data[source.frame] = ring_tx;
          if (frame_status[source.frame] == FRAME_PENDING) begin
            frame_status[source.frame] = FRAME_DONE;
          end
        end
      end
      default: begin
        if (ring_tx !== expected) begin
          model.error($sformatf("ring address byte out 0x%02h, expected 0x%02h", ring_tx, expected));
        end
      end
    endcase
  endfunction

  // ---------------------------------------------------------------------------
  // Configuration shadow, fed by the writes that the node executes
  // ---------------------------------------------------------------------------

  int  shadow      [int];
  bit  shadow_loose[int];
  bit  ring_writes_uncertain = 0;

  function automatic int register_reset_value(int address);
    int kind;
    if (address >= SESSION_BASE && address < SESSION_BASE + 8 * SESSIONS) begin
      kind = (address - SESSION_BASE) % 8;
      case (kind)
        SESSION_BURST_LO:  return 'hff;
        SESSION_BURST_HI:  return 'h0f;
        SESSION_THRESHOLD: return K - 1;
        default:           return 0;
      endcase
    end
    return 0;
  endfunction

  function automatic int shadow_value(int address);
    if (shadow.exists(address)) begin
      return shadow[address];
    end
    return register_reset_value(address);
  endfunction

  // The data byte of a write for this node. Its header leaves on this ring
  // edge, so the write is applied now when the core surely runs, and when
  // the header shows it executed if that is open.
  function automatic void ring_data_taken(bit [7:0] header, int frame, bit [7:0] data, bit maybe);
    int core_expect;
    if (header[6] || header[3:0] != 0 || !header[7] || frame < 0) begin
      return;
    end
    core_expect = ring_core_expect(ring_edge_index);
    if (core_expect == 1) begin
      return;
    end
    if (core_expect == UNKNOWN || maybe) begin
      ring_write_pending[frame] = '{data: data, lo: edge_index};
      return;
    end
    ring_write_apply(frame, data, edge_index);
  endfunction

  function automatic void ring_write_apply(int frame, bit [7:0] data, longint lo);
    int     address;
    int     session;
    int     kind;
    longint hi;
    address = frame_address[frame];
    hi      = lo + config_latency;
    frame_core_edge[frame] = lo;
    if (address >= SESSION_BASE && address < SESSION_BASE + 8 * SESSIONS) begin
      session = (address - SESSION_BASE) / 8;
      kind    = (address - SESSION_BASE) % 8;
      if (ring_writes_uncertain) begin
        shadow_loose[address] = 1;
      end
      case (kind)
        SESSION_RATE: begin
          shadow[address] = data;
          model.change(FIELD_RATE, session, data, lo, hi);
        end
        SESSION_BURST_LO: begin
          shadow[address] = data;
          model.change(FIELD_BURST, session, {shadow_value(address + 1) & 'hf, data}, lo, hi);
        end
        SESSION_BURST_HI: begin
          shadow[address] = data & 'hf;
          model.change(FIELD_BURST, session, {data[3:0], 8'(shadow_value(address - 1))}, lo, hi);
        end
        SESSION_CONTROL: begin
          shadow[address] = data & 'h3;
          model.change(FIELD_CAP, session, data[0], lo, hi);
          model.change(FIELD_MASK, session, data[1], lo, hi);
          if (data[2]) begin
            model.flush(session, lo, hi + FLUSH_WAIT);
          end
        end
        SESSION_THRESHOLD: begin
          shadow[address] = data & 'hf;
          model.change(FIELD_THRESHOLD, session, data & 'hf, lo, hi);
        end
        default: begin
        end
      endcase
    end
    else if (address inside {ADDRESS_AGE_SATURATED, ADDRESS_STALE_DISCARDS, ADDRESS_SENT} ||
             (address >= PORT_BASE && address < PORT_BASE + 16 * PORTS && (address - PORT_BASE) % 16 <= PORT_ACCEPTED)) begin
      model.counter_cleared(address, lo);
    end
  endfunction

  function automatic void shadow_reset();
    shadow.delete();
    shadow_loose.delete();
  endfunction

  // ---------------------------------------------------------------------------
  // Register checks
  // ---------------------------------------------------------------------------

  function automatic bit counter_matches(int value, int low, int high, bit saturating, bit wrapping);
    if (saturating) begin
      return value >= ((low > 255) ? 255 : low) && value <= ((high > 255) ? 255 : high);
    end
    if (wrapping) begin
      if (high - low >= 255) begin
        return 1;
      end
      for (int n = low; n <= high; n++) begin
        if ((n & 255) == value) begin
          return 1;
        end
      end
      return 0;
    end
    return value >= low && value <= high;
  endfunction

  // Reads a register in a quiet state and compares it with the model
  task automatic check_register(int address, string name);
    bit [7:0] value;
    ring_read(address, value);
    check_register_value(address, name, value);
  endtask

  function automatic void check_register_value(int address, string name, bit [7:0] value);
    int       low;
    int       high;
    bit       saturating;
    bit       wrapping;
    int       session;
    int       used_low;
    int       used_high;
    int       alert;
    if (address == ADDRESS_ALERT_PORTS) begin
      model.register_range(address, 0, 0, low, high, saturating, wrapping);
      if ((value & low) != low || (value & ~high & 8'hff) != 0) begin
        model.error($sformatf("%s (0x%04h) read 0x%02h, bits 0x%02h must be set and only 0x%02h may be",
                              name, address, value, low, high));
      end
      return;
    end
    if (address >= SESSION_BASE && address < SESSION_BASE + 8 * SESSIONS && (address - SESSION_BASE) % 8 == SESSION_STATUS) begin
      session = (address - SESSION_BASE) / 8;
      model.used_slots(session, 1, used_low, used_high);
      alert = model.alert_state(session);
      if (value[7:4] < used_low || value[7:4] > used_high || value[3:1] != 0 ||
          (alert != UNKNOWN && value[0] != alert)) begin
        model.error($sformatf("%s (0x%04h) read 0x%02h, expected used slots %0d to %0d and alert %0d",
                              name, address, value, used_low, used_high, alert));
      end
      return;
    end
    model.register_range(address, shadow_value(address), !shadow_loose.exists(address), low, high, saturating, wrapping);
    if (!counter_matches(value, low, high, saturating, wrapping)) begin
      model.error($sformatf("%s (0x%04h) read 0x%02h (%0d), expected %0d to %0d", name, address, value, value, low, high));
    end
  endfunction

  function automatic string counter_name(int kind);
    case (kind)
      PORT_MALFORMED: return "DROP_MALFORMED";
      PORT_NO_SLOT:   return "DROP_NO_SLOT";
      PORT_MASKED:    return "DROP_MASKED";
      PORT_RESET:     return "DROP_RESET";
      default:        return "ACCEPTED";
    endcase
  endfunction

  // Every counter, read back to back; optionally cleared afterwards
  task automatic check_counters(bit clear);
    int       ids[$];
    int       addresses[$];
    string    names[$];
    bit       executed;
    bit [7:0] value;
    int       low;
    int       high;
    bit       saturating;
    bit       wrapping;
    addresses.push_back(ADDRESS_AGE_SATURATED);
    names.push_back("AGE_SATURATED");
    addresses.push_back(ADDRESS_STALE_DISCARDS);
    names.push_back("STALE_DISCARDS");
    addresses.push_back(ADDRESS_SENT);
    names.push_back("SENT");
    for (int p = 0; p < PORTS; p++) begin
      for (int kind = 0; kind <= PORT_ACCEPTED; kind++) begin
        addresses.push_back(PORT_BASE + 16 * p + kind);
        names.push_back($sformatf("%s of port %0d", counter_name(kind), p));
      end
    end
    foreach (addresses[i]) begin
      ids.push_back(ring_post(0, addresses[i], 8'(random64())));
    end
    foreach (ids[i]) begin
      ring_result(ids[i], 0, executed, value);
      model.register_range(addresses[i], 0, 0, low, high, saturating, wrapping);
      if (!counter_matches(value, low, high, saturating, wrapping)) begin
        model.error($sformatf("%s read %0d, expected %0d to %0d", names[i], value, low, high));
      end
      if (addresses[i] < PORT_BASE) begin
        $display("INFO %s read %0d, expected %0d to %0d", names[i], value, low, high);
      end
    end
    if (clear) begin
      ids.delete();
      foreach (addresses[i]) begin
        ids.push_back(ring_post(1, addresses[i], 8'(random64())));
      end
      foreach (ids[i]) begin
        ring_result(ids[i], 0, executed, value);
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Waiting
  // ---------------------------------------------------------------------------

  task automatic wait_cycles(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic wait_ring_cycles(int cycles);
    repeat (cycles) @(posedge ring_clk);
  endtask

  task automatic wait_ingress_idle(int limit = 20000);
    int waited;
    waited = 0;
    while (ingress_busy()) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        model.error("ingress did not take its queued messages in time");
        return;
      end
    end
  endtask

  // All queued input taken, every message that must leave has left, and the
  // egress idle for a while
  task automatic wait_drained(int limit = 30000);
    int waited;
    int quiet;
    wait_ingress_idle(limit);
    waited = 0;
    quiet  = 0;
    forever begin
      @(posedge clk);
      waited++;
      if (model.pending() == 0 && eg_tvalid !== 1'b1 && !ingress_busy()) begin
        quiet++;
      end
      else begin
        quiet = 0;
      end
      if (quiet >= 48 && (quiet >= 240 || model.possible() == 0)) begin
        return;
      end
      if (waited > limit) begin
        model.error($sformatf("not drained after %0d cycles: %0d messages must still leave", limit, model.pending()));
        report_waiting();
        return;
      end
    end
  endtask

  function automatic void report_waiting();
    int shown;
    shown = 0;
    for (int g = 0; g < SESSIONS && shown < 8; g++) begin
      for (int i = 0; i < model.queue[g].size(); i++) begin
        if (!model.queue[g][i].departed && !model.queue[g][i].resolved && shown < 8) begin
          $display("  waiting: %s", model.queue[g][i].describe());
          shown++;
        end
      end
    end
  endfunction

  task automatic wait_departures(int count, int limit = 20000);
    int waited;
    waited = 0;
    while (model.departures.size() < count) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        model.error($sformatf("only %0d of %0d messages left in time", model.departures.size(), count));
        return;
      end
    end
  endtask

  // Egress stalled with its FIFO full of three 64-byte fillers
  task automatic stall_egress_full(int port);
    eg_mode = READY_LOW;
    wait_cycles(2);
    for (int s = 0; s < 3; s++) begin
      queue_message(port, s, 64);
    end
    wait_ingress_idle();
    wait_cycles(40);
  endtask

  task automatic settle_config();
    wait_cycles(config_latency + 4);
  endtask

  // ---------------------------------------------------------------------------
  // Start and end of a run
  // ---------------------------------------------------------------------------

  task automatic start_up();
    rst_n               = 0;
    if (core_fall_ring.size() == 0) begin
      core_fall_ring.push_back(0);
    end
    ring_rst_n          = 0;
    drive_time_in       = TIME_START;
    time_step           = 1;
    dut_time_in_valid   = 0;
    scan_en             = 0;
    scan_mode           = 0;
    scan_in             = '0;
    eg_mode             = READY_HIGH;
    eg_percent          = 100;
    drive_eg_tready     = 1;
    drive_ring_rx       = 0;
    drive_ring_rx_valid = 0;
    drive_ring_rx_sof   = 0;
    drive_ring_rx_frame = -1;
    for (int p = 0; p < PORTS; p++) begin
      drive_in_tvalid[p] = 0;
      drive_in_tdata[p]  = 0;
      drive_in_tkeep[p]  = 0;
      drive_in_tuser[p]  = 0;
      drive_in_tlast[p]  = 0;
      presenting[p]      = 0;
      gap_left[p]        = -1;
    end
    drive_core_pins();
    drive_ring_pins();
    clocks_running = 1;
    wait_cycles(12);
    @(posedge ring_clk);
    #(2.0);
    ring_rst_n = 1;
    wait_ring_cycles(4);
    @(posedge clk);
    #(period_ns / 4.0);
    rst_n = 1;

    // The ports offer at once; tready stays low until chip time is valid,
    // and each port drops its first message after the reset.
    for (int p = 0; p < PORTS; p++) begin
      queue_message(p, p % S, 16);
    end
    wait_cycles(24);
    for (int p = 0; p < PORTS; p++) begin
      if (!presenting[p]) begin
        model.error($sformatf("in%0d took a beat before chip time was valid", p));
      end
    end
    #(period_ns / 4.0);
    dut_time_in_valid = 1;
    @(posedge clk);
    wait_ingress_idle(200);
    wait_cycles(16);
  endtask

  task automatic finish_run();
    model.finish();
    $display("SUMMARY test %s: %0d cycles, %0d messages offered, %0d left on egress, %0d egress beats, %0d errors",
             test_name, edge_index, model.messages.size(), model.departures.size(), eg_beats_total, model.errors);
    $display("SUMMARY %s", model.statistics());
    if (model.errors == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  task automatic end_of_test();
    eg_mode = READY_HIGH;
    wait_drained();
    check_counters(0);
  endtask

  // ---------------------------------------------------------------------------
  // Traffic generators
  // ---------------------------------------------------------------------------

  bit feeders_stop = 0;

  // Keeps a port's queue filled with messages
  task automatic feed_port(int port, int bytes_fixed, int session_mask, int gap_percent, int max_gap,
                           int beat_gap_percent);
    int next_session;
    int bytes;
    int gap;
    next_session = random_range(0, S - 1);
    while (!feeders_stop) begin
      @(posedge clk);
      if (stimulus[port].size() < 12) begin
        while (((session_mask >> next_session) & 1) == 0) begin
          next_session = (next_session + 1) % S;
        end
        bytes = (bytes_fixed > 0) ? bytes_fixed : random_bytes();
        gap   = (random_range(0, 99) < gap_percent) ? random_range(1, max_gap) : 0;
        queue_message(port, next_session, bytes, gap, beat_gap_percent);
        next_session = (bytes_fixed > 0) ? (next_session + 1) % S : random_range(0, S - 1);
      end
    end
  endtask

  task automatic start_feeders(int bytes_fixed, int session_mask, int gap_percent, int max_gap,
                               int beat_gap_percent, int port_mask = 8'hff);
    feeders_stop = 0;
    for (int p = 0; p < PORTS; p++) begin
      automatic int port = p;
      if ((port_mask >> p) & 1) begin
        fork
          feed_port(port, bytes_fixed, session_mask, gap_percent, max_gap, beat_gap_percent);
        join_none
      end
    end
  endtask

  task automatic stop_feeders();
    feeders_stop = 1;
    wait_cycles(2);
  endtask

  function automatic int session_address(int session, int kind);
    return SESSION_BASE + 8 * session + kind;
  endfunction

  // ---------------------------------------------------------------------------
  // Test inputs kept in tests/cases
  // ---------------------------------------------------------------------------

  int case_file = 0;

  function automatic bit open_case(string name);
    case_file = $fopen({cases_dir, "/", name}, "r");
    if (case_file == 0) begin
      model.error($sformatf("cannot open %s/%s", cases_dir, name));
      return 0;
    end
    return 1;
  endfunction

  // Next line that is neither empty nor a comment
  function automatic bit case_line(output string line);
    while (!$feof(case_file)) begin
      line = "";
      if ($fgets(line, case_file) == 0) begin
        break;
      end
      if (line.len() > 1 && line[0] != "#") begin
        return 1;
      end
    end
    $fclose(case_file);
    return 0;
  endfunction

  // ---------------------------------------------------------------------------
  // Run: workload
  // ---------------------------------------------------------------------------

  task automatic test_workload();
    localparam int WARM_UP = 200;
    localparam int WINDOW  = 1000;
    real cycles_per_message;
    longint first;
    longint last;
    start_feeders(64, 8'hff, 0, 1, 0);
    wait_departures(WARM_UP + WINDOW + 1, 30000);
    if (model.departures.size() <= WARM_UP + WINDOW) begin
      finish_run();
      return;
    end
    first = model.departures[WARM_UP].depart_edge;
    last  = model.departures[WARM_UP + WINDOW].depart_edge;
    cycles_per_message = real'(last - first) / real'(WINDOW);
    $display("FIGURE cycles_per_message %0.3f", cycles_per_message);
    $display("FIGURE workload_start_ns %0.1f", edge_time_ns(first));
    $display("FIGURE workload_end_ns %0.1f", edge_time_ns(last));
    if (cycles_per_message > THROUGHPUT_LIMIT) begin
      model.error($sformatf("sustained workload: %0.3f cycles per 64-byte message, limit %0.1f", cycles_per_message,
                            THROUGHPUT_LIMIT));
    end
    stop_feeders();
    end_of_test();
  endtask

  // ---------------------------------------------------------------------------
  // Run: single_session
  // ---------------------------------------------------------------------------

  // With the egress stalled, a session reaches its threshold in complete
  // messages, and at most one more message may start.
  task automatic threshold_case(int port, int user, int threshold, int bytes);
    int session;
    int first_serial;
    int started;
    int complete;
    session = port * S + user;
    ring_write(session_address(session, SESSION_THRESHOLD), threshold);
    settle_config();
    stall_egress_full((port + 1) % PORTS);
    first_serial = model.messages.size();
    for (int i = 0; i < threshold + 3; i++) begin
      queue_message(port, user, bytes);
    end
    wait_cycles(150);
    started  = model.messages.size() - first_serial;
    complete = 0;
    for (int i = first_serial; i < model.messages.size(); i++) begin
      complete += model.messages[i].in_history;
    end
    if (complete < threshold || started > threshold + 1) begin
      model.error($sformatf("threshold %0d: in%0d took %0d messages and completed %0d, expected at most one more than the threshold",
                            threshold, port, started, complete));
    end
    check_register(session_address(session, SESSION_STATUS), "STATUS at the threshold");
    check_register(ADDRESS_ALERT_PORTS, "ALERT_PORTS at the threshold");
    eg_mode = READY_HIGH;
    wait_drained();
    ring_write(session_address(session, SESSION_THRESHOLD), K - 1);
    settle_config();
  endtask

  // Chip time from the next edge on ends in the given four bits and steps by
  // 16 ticks a cycle, so that every arrival carries them
  task automatic hold_time_nibble(int nibble);
    longint unsigned next_time;
    @(posedge clk);
    next_time = time_in + time_step;
    time_step <= ((longint'(nibble) - next_time) & 64'hf) + 16;
    @(posedge clk);
    time_step <= 16;
  endtask

  // A head held for tokens waits outside the sorter, and its port goes on
  // committing the other sessions' messages, as ACCEPTED shows while the
  // egress is stalled. The walker then releases the head with the key it
  // was held with, here an arrival time ending in 0x0, and it leaves behind
  // the messages that arrived before it. One local session of every port a
  // round, so that every session is held once; the sessions have no tokens
  // yet.
  task automatic held_heads_free_ports();
    int       ids[$];
    bit       executed;
    bit [7:0] value;
    for (int user = 0; user < S; user++) begin
      ids.delete();
      for (int p = 0; p < PORTS; p++) begin
        ids.push_back(ring_post(1, session_address(p * S + user, SESSION_CONTROL), 1));
      end
      foreach (ids[i]) begin
        ring_result(ids[i], 0, executed, value);
      end
      settle_config();

      // Egress FIFO full of fillers of sessions that are not capped
      eg_mode = READY_LOW;
      wait_cycles(2);
      for (int i = 3; i < 6; i++) begin
        queue_message(0, (user + i) % S, 64);
      end
      wait_ingress_idle();
      wait_cycles(40);

      for (int p = 0; p < PORTS; p++) begin
        queue_message(p, (user + 2) % S, 16);
      end
      wait_ingress_idle();
      hold_time_nibble(0);
      for (int p = 0; p < PORTS; p++) begin
        queue_message(p, user, 16);
        queue_message(p, (user + 1) % S, 16);
      end
      wait_ingress_idle();
      wait_cycles(40);
      ids.delete();
      for (int p = 0; p < PORTS; p++) begin
        ids.push_back(ring_post(0, PORT_BASE + 16 * p + PORT_ACCEPTED, 0));
      end
      foreach (ids[i]) begin
        ring_result(ids[i], 0, executed, value);
        check_register_value(PORT_BASE + 16 * i + PORT_ACCEPTED, $sformatf("ACCEPTED of port %0d with a head held", i),
                             value);
      end

      ids.delete();
      for (int p = 0; p < PORTS; p++) begin
        ids.push_back(ring_post(1, session_address(p * S + user, SESSION_CONTROL), 0));
      end
      foreach (ids[i]) begin
        ring_result(ids[i], 0, executed, value);
      end
      wait_cycles(WALKER_PERIOD + config_latency + 20);
      eg_mode = READY_HIGH;
      wait_drained();
    end
    @(posedge clk);
    time_step <= 1;
  endtask

  task automatic test_single_session();
    int     session;
    int     port;
    int     user;
    int     first_index;
    int     first_serial;
    int     backlog;
    real    cycles_per_message;
    longint first;
    longint last;

    held_heads_free_ports();

    // 64-byte backlog of one session, held by its token bucket and released
    // at once, so that the egress FIFO starts empty.
    port    = 2;
    user    = 5;
    session = port * S + user;
    ring_write(session_address(session, SESSION_CONTROL), 1);
    settle_config();
    first_index  = model.departures.size();
    first_serial = model.messages.size();
    for (int i = 0; i < K + 8; i++) begin
      queue_message(port, user, 64);
    end
    wait_cycles(200);
    if (model.departures.size() != first_index) begin
      model.error("a session with no tokens sent a message");
    end
    // At K - 1 complete messages the session's threshold stops its port,
    // inside the one message that may still start, so the drain is measured
    // over the messages complete by then.
    backlog = 0;
    for (int i = first_serial; i < model.messages.size(); i++) begin
      if (model.messages[i].in_history && model.messages[i].session == session) begin
        backlog++;
      end
    end
    ring_write(session_address(session, SESSION_RATE), 200);
    wait_departures(first_index + backlog);
    if (backlog < K - 1 || model.departures.size() < first_index + backlog) begin
      model.error($sformatf("single session: a backlog of %0d messages, expected at least %0d", backlog, K - 1));
      finish_run();
      return;
    end
    first = model.departures[first_index].depart_edge;
    last  = model.departures[first_index + backlog - 1].depart_edge;
    cycles_per_message = real'(last - first) / real'(backlog - 1);
    $display("FIGURE single_session_cycles_per_message %0.3f", cycles_per_message);
    if (cycles_per_message > THROUGHPUT_LIMIT) begin
      model.error($sformatf("single session: %0.3f cycles per 64-byte message, limit %0.1f", cycles_per_message,
                            THROUGHPUT_LIMIT));
    end
    wait_drained();
    ring_write(session_address(session, SESSION_CONTROL), 0);
    ring_write(session_address(session, SESSION_RATE), 0);
    settle_config();

    // Back-to-back 16-byte messages of one session (R1)
    port    = 6;
    user    = 0;
    first_index = model.departures.size();
    for (int i = 0; i < 150; i++) begin
      queue_message(port, user, 16);
    end
    wait_drained();
    if (model.departures.size() - first_index != 150) begin
      model.error($sformatf("single session of 16-byte messages: %0d of 150 left", model.departures.size() - first_index));
    end
    else begin
      first = model.departures[first_index + 20].depart_edge;
      last  = model.departures[first_index + 140].depart_edge;
      $display("INFO single session of 16-byte messages: %0.3f cycles per message", real'(last - first) / 120.0);
    end

    // Back-to-back messages of every length on one session
    port = 1;
    user = S - 1;
    for (int i = 0; i < 80; i++) begin
      queue_message(port, user, 16 + 4 * (i % 13));
    end
    wait_drained();

    // Two sessions of one port, alternating
    for (int i = 0; i < 60; i++) begin
      queue_message(4, i % 2, random_bytes());
    end
    wait_drained();

    // A threshold of one: the session's own open message never stops its port
    ring_write(session_address(5 * S + 2, SESSION_THRESHOLD), 1);
    settle_config();
    for (int i = 0; i < 30; i++) begin
      queue_message(5, 2, (i % 2 == 0) ? 64 : 16);
      queue_message(5, 3, 24);
    end
    wait_drained();
    ring_write(session_address(5 * S + 2, SESSION_THRESHOLD), K - 1);
    settle_config();

    threshold_case(0, 1, 3, 16);
    threshold_case(7, S - 1, K - 1, 16);
    threshold_case(3, 0, 1, 64);
    end_of_test();
  endtask

  // ---------------------------------------------------------------------------
  // Run: latency
  // ---------------------------------------------------------------------------

  // The latency of a message counts cycles from the one in which its last
  // beat is in the port register (cycle 0, after the edge on which it
  // transfers on in<p>) to the one in which its first beat is on eg_tdata,
  // which transfers on the edge after that cycle. The specification's budget
  // puts that beat in cycle 13 to 16.
  task automatic test_latency();
    int histogram[int];
    int latency;
    int worst;
    seq_message message;
    worst = 0;
    for (int i = 0; i < 64; i++) begin
      wait_drained();
      wait_cycles(random_range(0, 11));
      queue_message(i % PORTS, random_range(0, S - 1), (i % 3 == 0) ? 64 : random_bytes());
      wait_departures(model.departures.size() + 1, 400);
      if (model.departures.size() == 0) begin
        finish_run();
        return;
      end
      message = model.departures[model.departures.size() - 1];
      latency = int'(message.valid_edge - message.last_edge) - 1;
      if (!histogram.exists(latency)) begin
        histogram[latency] = 0;
      end
      histogram[latency]++;
      if (latency > worst) begin
        worst = latency;
      end
    end
    foreach (histogram[value]) begin
      $display("INFO latency %0d cycles: %0d messages", value, histogram[value]);
    end
    $display("FIGURE uncontended_latency_cycles %0d", worst);
    if (worst > LATENCY_LIMIT) begin
      model.error($sformatf("uncontended latency %0d cycles, limit %0d", worst, LATENCY_LIMIT));
    end
    end_of_test();
  endtask

  // ---------------------------------------------------------------------------
  // Run: burst (R2)
  // ---------------------------------------------------------------------------

  task automatic burst_round(int bytes_fixed, int per_session, int stagger, bit stalled);
    int order[$];
    if (stalled) begin
      eg_mode = READY_LOW;
    end
    for (int p = 0; p < PORTS; p++) begin
      order.delete();
      for (int s = 0; s < S; s++) begin
        order.push_back(s);
      end
      order.shuffle();
      for (int n = 0; n < per_session; n++) begin
        foreach (order[i]) begin
          queue_message(p, order[i], (bytes_fixed > 0) ? bytes_fixed : random_bytes(),
                        (i == 0 && n == 0) ? stagger * p : 0);
        end
      end
    end
    if (stalled) begin
      wait_ingress_idle();
      wait_cycles(30);
      eg_mode = READY_HIGH;
    end
    wait_drained();
  endtask

  task automatic test_burst();
    burst_round(64, 1, 0, 0);
    burst_round(16, 1, 0, 0);
    burst_round(0, 1, 0, 0);
    burst_round(0, 1, 3, 0);
    burst_round(64, 1, 0, 1);
    burst_round(0, 3, 0, 0);
    burst_round(16, 4, 1, 0);
    burst_round(0, 2, 0, 1);
    end_of_test();
  endtask

  // ---------------------------------------------------------------------------
  // Run: drain_stream (R4)
  // ---------------------------------------------------------------------------

  task automatic drain_round(int bytes_fixed);
    int port;
    longint stalls_before;
    port = 3;
    eg_mode = READY_LOW;
    for (int n = 0; n < K; n++) begin
      for (int s = 0; s < S; s++) begin
        queue_message(port, s, (bytes_fixed > 0) ? bytes_fixed : random_bytes());
      end
    end
    wait_ingress_idle();
    wait_cycles(20);

    // The backlog drains while the same port streams at line rate
    stalls_before = ready_low_while_valid[port];
    for (int n = 0; n < 6; n++) begin
      for (int s = 0; s < S; s++) begin
        queue_message(port, s, (bytes_fixed > 0) ? bytes_fixed : random_bytes());
        queue_message(port + 1, s, 64);
      end
    end
    eg_mode = READY_HIGH;
    wait_drained();
    $display("INFO drain of %s messages: in%0d_tready low for %0d cycles with a beat offered",
             (bytes_fixed > 0) ? $sformatf("%0d-byte", bytes_fixed) : "mixed-length", port,
             ready_low_while_valid[port] - stalls_before);
    if (bytes_fixed == 64 && ready_low_while_valid[port] == stalls_before) begin
      model.error("the drain never stalled its own port, so the write buffer was not exercised");
    end
  endtask

  // Every port drops a message of a full session and one of a masked
  // session, which its counters show. The fillers hold every egress credit,
  // so nothing is popped meanwhile.
  task automatic drops_every_port();
    int       ids[$];
    bit       executed;
    bit [7:0] value;
    bit [7:0] counts_before[2 * PORTS];
    for (int p = 0; p < PORTS; p++) begin
      ids.push_back(ring_post(0, PORT_BASE + 16 * p + PORT_NO_SLOT, 0));
      ids.push_back(ring_post(0, PORT_BASE + 16 * p + PORT_MASKED, 0));
    end
    foreach (ids[i]) begin
      ring_result(ids[i], 0, executed, counts_before[i]);
    end
    ids.delete();
    for (int p = 0; p < PORTS; p++) begin
      ids.push_back(ring_post(1, session_address(p * S + 4, SESSION_THRESHOLD), 0));
    end
    foreach (ids[i]) begin
      ring_result(ids[i], 0, executed, value);
    end
    settle_config();
    eg_mode = READY_LOW;
    wait_cycles(2);
    for (int s = 0; s < 3; s++) begin
      queue_message(0, s, 64);
    end
    wait_ingress_idle();
    wait_cycles(40);
    for (int p = 0; p < PORTS; p++) begin
      for (int i = 0; i < K + 1; i++) begin
        queue_message(p, 4, 16);
      end
    end
    wait_ingress_idle();

    ids.delete();
    for (int p = 0; p < PORTS; p++) begin
      ids.push_back(ring_post(1, session_address(p * S + 5, SESSION_CONTROL), 2));
    end
    foreach (ids[i]) begin
      ring_result(ids[i], 0, executed, value);
    end
    settle_config();
    for (int p = 0; p < PORTS; p++) begin
      queue_message(p, 5, 24);
    end
    wait_ingress_idle();
    wait_cycles(20);
    ids.delete();
    for (int p = 0; p < PORTS; p++) begin
      ids.push_back(ring_post(0, PORT_BASE + 16 * p + PORT_NO_SLOT, 0));
      ids.push_back(ring_post(0, PORT_BASE + 16 * p + PORT_MASKED, 0));
    end
    foreach (ids[i]) begin
      ring_result(ids[i], 0, executed, value);
      if (value != counts_before[i] + 8'd1) begin
        model.error($sformatf("%s of port %0d went from %0d to %0d, expected one drop",
                              (i % 2 == 0) ? "DROP_NO_SLOT" : "DROP_MASKED", i / 2, counts_before[i], value));
      end
    end

    ids.delete();
    for (int p = 0; p < PORTS; p++) begin
      ids.push_back(ring_post(1, session_address(p * S + 5, SESSION_CONTROL), 0));
      ids.push_back(ring_post(1, session_address(p * S + 4, SESSION_THRESHOLD), K - 1));
    end
    foreach (ids[i]) begin
      ring_result(ids[i], 0, executed, value);
    end
    eg_mode = READY_HIGH;
    wait_drained();
  endtask

  task automatic test_drain_stream();
    drops_every_port();
    for (int s = 0; s < S; s++) begin
      ring_write(session_address(3 * S + s, SESSION_THRESHOLD), 0);
    end
    settle_config();
    drain_round(64);
    drain_round(32);
    drain_round(0);
    drain_round(64);
    for (int s = 0; s < S; s++) begin
      ring_write(session_address(3 * S + s, SESSION_THRESHOLD), K - 1);
    end
    end_of_test();
  endtask

  // ---------------------------------------------------------------------------
  // Run: mix (R1, R3, R5, masking a congested session, malformed messages)
  // ---------------------------------------------------------------------------

  // One malformed message built from a row of tests/cases/malformed.txt
  function automatic void queue_malformed(int port, int session, int beats, bit [7:0] last_keep, int bad_beat,
                                          bit [7:0] bad_keep, int user_change_beat);
    stimulus_t beat;
    for (int b = 0; b < beats; b++) begin
      beat.data = random64();
      beat.keep = (b == beats - 1) ? last_keep : 8'hff;
      if (b == bad_beat) begin
        beat.keep = bad_keep;
      end
      beat.user = 4'(session);
      if (user_change_beat >= 0 && b >= user_change_beat) begin
        beat.user = 4'(session ^ 1);
      end
      beat.last = (b == beats - 1);
      beat.gap  = 0;
      stimulus[port].push_back(beat);
    end
  endfunction

  task automatic malformed_cases();
    string line;
    string kind;
    string session_text;
    int    session;
    int    beats;
    int    last_keep;
    int    bad_beat;
    int    bad_keep;
    int    user_change;
    int    rows;
    int    first_serial;
    rows = 0;
    if (!open_case("malformed.txt")) begin
      return;
    end
    while (case_line(line)) begin
      if ($sscanf(line, "%s %s %d %h %d %h %d", kind, session_text, beats, last_keep, bad_beat, bad_keep, user_change) != 7) begin
        model.error($sformatf("unreadable line in malformed.txt: %s", line));
        continue;
      end
      session = (session_text == "s") ? S : session_text.atoi();
      for (int p = 0; p < PORTS; p++) begin
        if ((p + rows) % 3 != 0) begin
          continue;
        end
        wait_ingress_idle();
        first_serial = model.messages.size();
        queue_malformed(p, session, beats, 8'(last_keep), bad_beat, 8'(bad_keep), user_change);
        queue_message(p, random_range(0, S - 1), random_bytes());
        wait_ingress_idle();
        if (model.messages.size() < first_serial + 2 || !model.messages[first_serial].malformed) begin
          model.error($sformatf("malformed case %s on port %0d was not seen as malformed", kind, p));
        end
      end
      rows++;
    end
    $display("INFO %0d malformed kinds sent", rows);
  endtask

  // Flushes of a backlogged session landing in every cycle of its loop
  task automatic flush_loop_phases();
    int session;
    int histogram[4];
    int phase;
    int id;
    bit executed;
    bit [7:0] value;
    longint landing;
    seq_message previous;
    session = 3 * S + 3;
    feeders_stop = 0;
    fork
      feed_port(3, 64, 8'b0000_1000, 0, 1, 0);
    join_none
    wait_cycles(300);
    for (int f = 0; f < 28; f++) begin
      wait_ring_cycles(random_range(2, 9));
      id = ring_post(1, session_address(session, SESSION_CONTROL), 4);
      ring_result(id, 0, executed, value);
      landing = frame_core_edge[id];
      previous = null;
      foreach (model.departures[i]) begin
        if (model.departures[i].session == session && model.departures[i].pop_lb <= landing) begin
          previous = model.departures[i];
        end
      end
      if (previous != null) begin
        phase = int'((landing - previous.pop_lb) % 4);
        histogram[phase]++;
      end
    end
    stop_feeders();
    wait_drained();
    $display("INFO flush landing phase relative to the session's pops: %0d %0d %0d %0d",
             histogram[0], histogram[1], histogram[2], histogram[3]);
    for (int i = 0; i < 4; i++) begin
      if (histogram[i] == 0) begin
        model.error($sformatf("no flush landed in phase %0d of the re-insertion loop", i));
      end
    end
    check_register(session_address(session, SESSION_STATUS), "STATUS after flushes");
    for (int i = 0; i < 6; i++) begin
      queue_message(3, 3, random_bytes());
    end
    wait_drained();
  endtask

  // Masks landing while a backlogged session drains at full rate, so that
  // some land between the loop's mask check and the pop slot that takes
  // the re-insertion. The head is held with its key in every case, and the
  // session drains after the unmask.
  task automatic mask_loop_phases();
    int       session;
    int       id;
    bit       executed;
    bit [7:0] value;
    session = 5 * S + 1;
    ring_write(session_address(session, SESSION_THRESHOLD), 0);
    settle_config();
    for (int f = 0; f < 16; f++) begin
      stall_egress_full(4);
      for (int i = 0; i < K; i++) begin
        queue_message(5, 1, 16);
      end
      wait_ingress_idle();
      wait_cycles(20);
      id = ring_post(1, session_address(session, SESSION_CONTROL), 2);
      wait_cycles(random_range(0, 30));
      eg_mode = READY_HIGH;
      ring_result(id, 0, executed, value);
      wait_cycles(60);
      ring_write(session_address(session, SESSION_CONTROL), 0);
      wait_drained();
    end
    ring_write(session_address(session, SESSION_THRESHOLD), K - 1);
    settle_config();
  endtask

  // Flushes of a backlogged session and of a capped one that the walker
  // releases at its visits, with the egress ready half of the time
  task automatic flush_backpressure();
    int       ids[$];
    bit       executed;
    bit [7:0] value;
    int       capped;
    capped = 4 * S + 1;
    ring_write(session_address(capped, SESSION_RATE), 2);
    ring_write(session_address(capped, SESSION_BURST_LO), 4);
    ring_write(session_address(capped, SESSION_BURST_HI), 0);
    ring_write(session_address(capped, SESSION_CONTROL), 1);
    settle_config();
    feeders_stop = 0;
    fork
      feed_port(3, 64, 8'b0000_1000, 0, 1, 0);
      feed_port(4, 64, 8'b0000_0010, 0, 1, 0);
    join_none
    eg_mode    = READY_RANDOM;
    eg_percent = 50;
    wait_cycles(200);
    for (int f = 0; f < 24; f++) begin
      wait_ring_cycles(random_range(2, 9));
      ids.push_back(ring_post(1, session_address((f % 2 == 0) ? 3 * S + 3 : capped, SESSION_CONTROL),
                              (f % 2 == 0) ? 4 : 5));
      ring_result(ids[f], 0, executed, value);
    end
    stop_feeders();
    eg_mode = READY_HIGH;
    ring_write(session_address(capped, SESSION_CONTROL), 0);
    ring_write(session_address(capped, SESSION_RATE), 0);
    ring_write(session_address(capped, SESSION_BURST_LO), 8'hff);
    ring_write(session_address(capped, SESSION_BURST_HI), 8'h0f);
    wait_drained();
  endtask

  // Flushes of held heads, one short of tokens and one removed by its
  // mask; the same write clears the cap and the mask
  task automatic flush_held_heads();
    int       capped;
    int       masked;
    capped = 4 * S + 4;
    masked = 6 * S + 3;
    ring_write(session_address(capped, SESSION_CONTROL), 1);
    settle_config();
    stall_egress_full(0);
    for (int i = 0; i < 3; i++) begin
      queue_message(4, 4, random_bytes());
      queue_message(6, 3, random_bytes());
    end
    wait_ingress_idle();
    wait_cycles(40);
    ring_write(session_address(masked, SESSION_CONTROL), 2);
    model.expect_stale_discard();
    wait_cycles(60);
    ring_write(session_address(capped, SESSION_CONTROL), 4);
    ring_write(session_address(masked, SESSION_CONTROL), 4);
    settle_config();
    check_register(session_address(capped, SESSION_STATUS), "STATUS after the flush of a head held for tokens");
    check_register(session_address(masked, SESSION_STATUS), "STATUS after the flush of a masked head");
    for (int i = 0; i < 2; i++) begin
      queue_message(4, 4, random_bytes());
      queue_message(6, 3, random_bytes());
    end
    wait_ingress_idle();
    eg_mode = READY_HIGH;
    wait_drained();
  endtask

  // Flushes with the egress stalled and every session's head in the sorter (R5)
  task automatic flush_full_sorter();
    int       ids[$];
    bit       executed;
    bit [7:0] value;
    stall_egress_full(0);
    for (int p = 0; p < PORTS; p++) begin
      for (int s = 0; s < S; s++) begin
        queue_message(p, s, 16);
      end
    end
    wait_ingress_idle();
    wait_cycles(80);

    // Three sessions flushed back to back: each stale entry is discarded
    // on its own reaching cell 0, and each session's next message leaves
    ids.push_back(ring_post(1, session_address(5 * S + 5, SESSION_CONTROL), 4));
    ids.push_back(ring_post(1, session_address(1 * S + 2, SESSION_CONTROL), 4));
    ids.push_back(ring_post(1, session_address(6 * S + 0, SESSION_CONTROL), 4));
    foreach (ids[i]) begin
      ring_result(ids[i], 0, executed, value);
      model.expect_stale_discard();
    end
    wait_cycles(60);
    queue_message(5, 5, 32);
    queue_message(1, 2, 24);
    queue_message(6, 0, 40);
    wait_ingress_idle();
    wait_cycles(40);
    eg_mode = READY_HIGH;
    wait_drained();
  endtask

  // Every session flushed with its head in the stalled sorter: each stale
  // entry is discarded at cell 0 and none leaves. Then every session flushed
  // while it has no message at all: its next message passes cell 0 with no
  // discard, so STALE_DISCARDS stays at 0 from its clear.
  task automatic flush_every_session();
    int       ids[$];
    bit       executed;
    bit [7:0] value;
    stall_egress_full(0);
    for (int p = 0; p < PORTS; p++) begin
      for (int s = 0; s < S; s++) begin
        queue_message(p, s, 16);
      end
    end
    wait_ingress_idle();
    wait_cycles(80);
    for (int g = 0; g < SESSIONS; g++) begin
      ids.push_back(ring_post(1, session_address(g, SESSION_CONTROL), 4));
    end
    foreach (ids[i]) begin
      ring_result(ids[i], 0, executed, value);
      model.expect_stale_discard();
    end
    wait_cycles(100);
    eg_mode = READY_HIGH;
    wait_drained();
    check_register(ADDRESS_STALE_DISCARDS, "STALE_DISCARDS after flushes of every session in the sorter");

    ring_write(ADDRESS_STALE_DISCARDS, 0);
    ids.delete();
    for (int g = 0; g < SESSIONS; g++) begin
      ids.push_back(ring_post(1, session_address(g, SESSION_CONTROL), 4));
    end
    foreach (ids[i]) begin
      ring_result(ids[i], 0, executed, value);
    end
    settle_config();
    stall_egress_full(1);
    for (int p = 0; p < PORTS; p++) begin
      for (int s = 0; s < S; s++) begin
        queue_message(p, s, 16);
      end
    end
    wait_ingress_idle();
    wait_cycles(80);
    eg_mode = READY_HIGH;
    wait_drained();
    ring_read(ADDRESS_STALE_DISCARDS, value);
    if (value != 0) begin
      model.error($sformatf("STALE_DISCARDS read %0d after flushes of sessions with no message, expected 0", value));
    end
  endtask

  // A session flushed between the first and the last beat of a message: the
  // message is stale, its commit is discarded and the port goes on with the
  // next one. One local session of every port a round.
  task automatic flush_in_arrival();
    int        ids[$];
    bit        executed;
    bit [7:0]  value;
    stimulus_t beat;
    for (int user = 0; user < S; user++) begin
      for (int p = 0; p < PORTS; p++) begin
        for (int b = 0; b < 4; b++) begin
          beat.data = random64();
          beat.keep = 8'hff;
          beat.user = 4'(user);
          beat.last = (b == 3);
          beat.gap  = (b == 3) ? 500 : 0;
          stimulus[p].push_back(beat);
        end
      end
      wait_cycles(20);
      ids.delete();
      for (int p = 0; p < PORTS; p++) begin
        ids.push_back(ring_post(1, session_address(p * S + user, SESSION_CONTROL), 4));
      end
      foreach (ids[i]) begin
        ring_result(ids[i], 0, executed, value);
      end
      wait_ingress_idle();
      for (int p = 0; p < PORTS; p++) begin
        queue_message(p, user, random_bytes());
      end
      wait_drained();
    end
  endtask

  // A message of a session flushed four times while it arrives is stale,
  // although its epoch has come round again; the next one leaves.
  // An epoch register with one bit stuck would still change at every flush,
  // and the port marks a message stale whenever the epoch changes, so such
  // a fault cannot be seen at the ports.
  task automatic flush_sticky_stale();
    int       ids[$];
    int       user[PORTS];
    bit       executed;
    bit [7:0] value;
    stimulus_t beat;
    for (int p = 0; p < PORTS; p++) begin
      user[p] = (p == PORTS - 1) ? 0 : (p + 2) % S;
      for (int b = 0; b < 4; b++) begin
        beat.data = random64();
        beat.keep = 8'hff;
        beat.user = 4'(user[p]);
        beat.last = (b == 3);
        beat.gap  = (b == 3) ? 1400 : 0;
        stimulus[p].push_back(beat);
      end
    end
    wait_cycles(20);
    for (int f = 0; f < 4; f++) begin
      for (int p = 0; p < PORTS; p++) begin
        ids.push_back(ring_post(1, session_address(p * S + user[p], SESSION_CONTROL), 4));
      end
    end
    foreach (ids[i]) begin
      ring_result(ids[i], 0, executed, value);
    end
    wait_ingress_idle();
    for (int p = 0; p < PORTS; p++) begin
      queue_message(p, user[p], random_bytes());
    end
    wait_drained();
  endtask

  // Heads held for tokens keep their arrival time: released by the walker
  // behind a stalled egress, they leave ahead of every later message
  task automatic held_release_order();
    int       held_serial[$];
    int       later_serial[$];
    int       first_index;
    int       last_held;
    int       first_later;
    for (int p = 0; p < PORTS; p++) begin
      ring_write(session_address(p * S + 1, SESSION_CONTROL), 1);
    end
    settle_config();
    eg_mode = READY_LOW;
    wait_cycles(2);
    queue_message(6, 4, 64);
    queue_message(6, 5, 64);
    queue_message(7, 4, 64);
    wait_ingress_idle();
    wait_cycles(40);
    for (int p = 0; p < PORTS; p++) begin
      held_serial.push_back(sent_serial);
      queue_message(p, 1, 16);
    end
    for (int p = 0; p < PORTS; p++) begin
      for (int s = 2; s < 4; s++) begin
        later_serial.push_back(sent_serial);
        queue_message(p, s, 16);
      end
    end
    wait_ingress_idle();
    wait_cycles(20);
    for (int p = 0; p < PORTS; p++) begin
      ring_write(session_address(p * S + 1, SESSION_CONTROL), 0);
    end
    wait_cycles(WALKER_PERIOD + config_latency + 20);
    first_index = model.departures.size();
    eg_mode = READY_HIGH;
    wait_drained();
    last_held   = -1;
    first_later = 1 << 30;
    for (int i = first_index; i < model.departures.size(); i++) begin
      foreach (held_serial[j]) begin
        if (model.departures[i].words[0][63:48] == 16'(held_serial[j])) begin
          last_held = i;
        end
      end
      foreach (later_serial[j]) begin
        if (model.departures[i].words[0][63:48] == 16'(later_serial[j]) && i < first_later) begin
          first_later = i;
        end
      end
    end
    if (last_held < 0 || last_held > first_later) begin
      model.error($sformatf("a head released by the walker left in place %0d, behind a later message in place %0d",
                            last_held - first_index + 1, first_later - first_index + 1));
    end
  endtask

  // Heads removed from the sorter by a mask keep their keys: unmasked
  // behind a stalled egress, they leave ahead of every later message
  task automatic masked_release_order();
    int       held_serial[$];
    int       later_serial[$];
    int       first_index;
    int       last_held;
    int       first_later;
    eg_mode = READY_LOW;
    wait_cycles(2);
    queue_message(6, 4, 64);
    queue_message(6, 5, 64);
    queue_message(7, 4, 64);
    wait_ingress_idle();
    wait_cycles(40);
    for (int p = 0; p < PORTS; p++) begin
      held_serial.push_back(sent_serial);
      queue_message(p, 1, 16);
    end
    for (int p = 0; p < PORTS; p++) begin
      for (int s = 2; s < 4; s++) begin
        later_serial.push_back(sent_serial);
        queue_message(p, s, 16);
      end
    end
    wait_ingress_idle();
    wait_cycles(60);
    for (int p = 0; p < PORTS; p++) begin
      ring_write(session_address(p * S + 1, SESSION_CONTROL), 2);
      model.expect_stale_discard();
    end
    wait_cycles(60);
    for (int p = 0; p < PORTS; p++) begin
      ring_write(session_address(p * S + 1, SESSION_CONTROL), 0);
    end
    wait_cycles(WALKER_PERIOD + config_latency + 20);
    first_index = model.departures.size();
    eg_mode = READY_HIGH;
    wait_drained();
    last_held   = -1;
    first_later = 1 << 30;
    for (int i = first_index; i < model.departures.size(); i++) begin
      foreach (held_serial[j]) begin
        if (model.departures[i].words[0][63:48] == 16'(held_serial[j])) begin
          last_held = i;
        end
      end
      foreach (later_serial[j]) begin
        if (model.departures[i].words[0][63:48] == 16'(later_serial[j]) && i < first_later) begin
          first_later = i;
        end
      end
    end
    if (last_held < 0 || last_held > first_later) begin
      model.error($sformatf("a head unmasked behind a stalled egress left in place %0d, behind a later message in place %0d",
                            last_held - first_index + 1, first_later - first_index + 1));
    end
  endtask

  // Masking a congested session frees its port (S2)
  task automatic mask_congested_session();
    int session;
    int waited;
    int first_count;
    bit [7:0] value;
    session = 0 * S + 3;
    ring_write(session_address(session, SESSION_THRESHOLD), 4);
    settle_config();
    stall_egress_full(1);
    for (int i = 0; i < 4; i++) begin
      queue_message(0, 3, 48);
    end
    wait_cycles(120);
    check_register(session_address(session, SESSION_STATUS), "STATUS of the congested session");
    check_register(ADDRESS_ALERT_PORTS, "ALERT_PORTS with a congested session");
    wait_ring_cycles(4);
    if (ring_alert !== 1'b1) begin
      model.error("ring_alert is low with a session at its threshold");
    end
    first_count = model.messages.size();
    queue_message(0, 5, 32);
    wait_cycles(120);
    if (model.messages.size() != first_count || !presenting[0]) begin
      model.error("in0 took a message while one of its sessions was at its threshold");
    end

    // Mask: the port must take the other session's message at once
    ring_write(session_address(session, SESSION_CONTROL), 2);
    model.expect_stale_discard();
    waited = 0;
    while (port_busy(0) && waited < 200) begin
      @(posedge clk);
      waited++;
    end
    if (port_busy(0)) begin
      model.error("in0 stayed blocked after its congested session was masked");
    end
    queue_message(0, 3, 16);
    wait_ingress_idle();
    wait_cycles(20);
    check_register(session_address(session, SESSION_STATUS), "STATUS of the masked session");
    check_register(ADDRESS_ALERT_PORTS, "ALERT_PORTS with the session masked");
    wait_ring_cycles(4);
    if (ring_alert !== 1'b0) begin
      model.error("ring_alert is high although the only congested session is masked");
    end
    eg_mode = READY_HIGH;
    wait_drained();
    if (model.pending() != 0) begin
      model.error("messages of unmasked sessions waited behind a masked session");
    end
    ring_write(session_address(session, SESSION_CONTROL), 0);
    ring_write(session_address(session, SESSION_THRESHOLD), K - 1);
    settle_config();
    wait_drained();
  endtask

  // No free slot with the threshold disabled. Then the full session keeps
  // receiving while the egress drains it: each pop frees a slot for a first
  // beat within 4 cycles, and the model holds every message to that.
  task automatic no_slot_case();
    int       session;
    bit [7:0] drops_before;
    bit [7:0] drops_after;
    bit [7:0] status;
    session = 7 * S + 2;
    ring_write(session_address(session, SESSION_THRESHOLD), 0);
    settle_config();

    // The fillers hold every egress credit, so nothing is popped meanwhile
    stall_egress_full(6);
    ring_read(PORT_BASE + 16 * 7 + PORT_NO_SLOT, drops_before);
    for (int i = 0; i < K + 2; i++) begin
      queue_message(7, 2, 16);
    end
    wait_ingress_idle();
    wait_cycles(30);
    ring_read(session_address(session, SESSION_STATUS), status);
    check_register_value(session_address(session, SESSION_STATUS), "STATUS of a full session", status);
    ring_read(PORT_BASE + 16 * 7 + PORT_NO_SLOT, drops_after);
    if (status[7:4] != K || drops_after != drops_before + 2) begin
      model.error($sformatf("a full session of %0d slots took %0d messages of %0d and counted %0d DROP_NO_SLOT",
                            K, status[7:4], K + 2, drops_after - drops_before));
    end
    for (int i = 0; i < 40; i++) begin
      queue_message(7, 2, 16);
    end
    wait_cycles(6);
    eg_mode = READY_HIGH;
    wait_drained();
    ring_write(session_address(session, SESSION_THRESHOLD), K - 1);
    settle_config();
  endtask

  // Background random traffic with caps, masks, thresholds and flushes
  task automatic mix_background();
    int capped[3] = '{3, 17, 40};
    int flushed[3] = '{20, 21, 44};
    eg_mode    = READY_RANDOM;
    eg_percent = 85;
    start_feeders(0, 8'hff, 40, 12, 10);
    foreach (capped[i]) begin
      ring_write(session_address(capped[i], SESSION_RATE), 6);
      ring_write(session_address(capped[i], SESSION_BURST_LO), 24);
      ring_write(session_address(capped[i], SESSION_BURST_HI), 0);
      ring_write(session_address(capped[i], SESSION_CONTROL), 1);
    end
    ring_write(session_address(9, SESSION_THRESHOLD), 3);
    ring_write(session_address(SESSIONS - 1, SESSION_THRESHOLD), 0);
    for (int round = 0; round < 6; round++) begin
      wait_cycles(random_range(200, 500));
      ring_write(session_address(flushed[round % 3], SESSION_CONTROL), 4);
      if (round == 1) begin
        ring_write(session_address(12, SESSION_CONTROL), 2);
      end
      if (round == 4) begin
        ring_write(session_address(12, SESSION_CONTROL), 0);
      end
      if (round == 2) begin
        ring_write(session_address(33, SESSION_CONTROL), 2);
        wait_cycles(random_range(30, 90));
        ring_write(session_address(33, SESSION_CONTROL), 0);
      end
    end
    foreach (capped[i]) begin
      ring_write(session_address(capped[i], SESSION_CONTROL), 0);
      ring_write(session_address(capped[i], SESSION_RATE), 0);
    end
    ring_write(session_address(9, SESSION_THRESHOLD), K - 1);
    ring_write(session_address(SESSIONS - 1, SESSION_THRESHOLD), K - 1);
    stop_feeders();
    eg_mode = READY_HIGH;
    wait_drained();
  endtask

  task automatic test_mix();
    mix_background();
    check_counters(1);
    malformed_cases();
    flush_loop_phases();
    mask_loop_phases();
    flush_backpressure();
    flush_held_heads();
    flush_full_sorter();
    flush_every_session();
    flush_sticky_stale();
    flush_in_arrival();
    held_release_order();
    masked_release_order();
    mask_congested_session();
    no_slot_case();
    end_of_test();
  endtask

  // ---------------------------------------------------------------------------
  // Run: ageing (R6, S1)
  // ---------------------------------------------------------------------------

  // Advances chip time by a total in steps below 2^21, so that every
  // boundary of 2^21 ticks is seen by the age strobe.
  task automatic advance_time(longint unsigned total);
    longint unsigned step;
    step = (64'd1 << AGE_STROBE_BIT) - 64'd4099;
    while (total > step) begin
      @(posedge clk);
      time_step <= step;
      total -= step;
    end
    @(posedge clk);
    time_step <= total;
    @(posedge clk);
    time_step <= 1;
  endtask

  // Moves chip time just past the next multiple of 2^21 ticks, so that the
  // age strobe fires once
  task automatic cross_age_boundary();
    longint unsigned now_time;
    longint unsigned step;
    @(posedge clk);
    now_time = time_in + time_step;
    step     = (((now_time >> AGE_STROBE_BIT) + 1) << AGE_STROBE_BIT) - now_time;
    time_step <= step;
    @(posedge clk);
    time_step <= 1;
  endtask

  // Every session's head arrives within a few cycles behind a stalled
  // egress, and a boundary is crossed while the insertions still travel
  // down the sorter, at a different offset in each round; then boundaries
  // are crossed while pops move the entries up
  task automatic ageing_transit();
    for (int round = 0; round < 3; round++) begin
      stall_egress_full(round);
      for (int p = 0; p < PORTS; p++) begin
        for (int s = 0; s < S; s++) begin
          queue_message(p, s, 16);
        end
      end
      wait_cycles(40 + 9 * round);
      cross_age_boundary();
      wait_cycles(80);
      eg_mode = READY_HIGH;
      wait_drained();
    end

    // The same with the boundaries crossed while pops move the entries up
    for (int round = 0; round < 2; round++) begin
      stall_egress_full(round + 3);
      for (int p = 0; p < PORTS; p++) begin
        for (int s = 0; s < S; s++) begin
          queue_message(p, s, 16);
        end
      end
      wait_cycles(100);
      eg_mode = READY_HIGH;
      wait_cycles(30 + round);
      for (int i = 0; i < 3; i++) begin
        cross_age_boundary();
      end
      wait_drained();
    end
  endtask

  // Every session holds messages behind a stalled egress when a boundary is
  // crossed, first eight with the sorter at rest, then two while pops move
  // holes down the sorter, at each phase of the pop slots in turn, before
  // and after every age has reached 3. The messages behind each head,
  // re-inserted with the age they took in the meta store, must not pass an
  // earlier message that a cell, a moving hole or a slot aged wrongly.
  task automatic ageing_reinsertion();
    int waited;
    for (int round = 0; round < 5; round++) begin
      stall_egress_full(round);
      for (int n = 0; n < ((round == 0) ? 8 : 2); n++) begin
        for (int p = 0; p < PORTS; p++) begin
          for (int s = 0; s < S; s++) begin
            queue_message(p, s, 16);
          end
        end
      end
      wait_ingress_idle();
      wait_cycles(60);
      // A message of a younger age reaches every port after the boundary,
      // so that each meta store holds ages 1 and 0 side by side
      if (round == 0) begin
        cross_age_boundary();
        wait_cycles(20);
        for (int p = 0; p < PORTS; p++) begin
          queue_message(p, (p + 3) % S, 16);
        end
        wait_ingress_idle();
        wait_cycles(20);
      end
      eg_mode = READY_HIGH;

      // 16-byte messages leave one beat a pop, so a beat marks the phase.
      // The second boundary at that phase comes with every age at 3.
      if (round > 0) begin
        for (int crossing = 0; crossing < 2; crossing++) begin
          wait_cycles(20);
          waited = 0;
          while (eg_tvalid !== 1'b1 && waited < 100) begin
            @(posedge clk);
            waited++;
          end
          wait_cycles(round - 1);
          cross_age_boundary();
          if (crossing == 0) begin
            wait_cycles(60);
            cross_age_boundary();
            wait_cycles(3);
            cross_age_boundary();
          end
        end
      end
      wait_drained();
    end
  endtask

  task automatic ageing_case_table();
    string           line;
    string           label;
    string           labels[$];
    int              port[$];
    int              user[$];
    int              offset[$];
    int              bytes[$];
    int              order[$];
    int              value_port;
    int              value_user;
    int              value_offset;
    int              value_bytes;
    int              value_order;
    longint unsigned stall_ticks;
    longint unsigned arrival_first;
    int              first_serial;
    int              first_departure;
    int              position;
    stall_ticks = 0;
    if (!open_case("ageing_order.txt")) begin
      return;
    end
    while (case_line(line)) begin
      if ($sscanf(line, "stall %d", stall_ticks) == 1) begin
        continue;
      end
      if ($sscanf(line, "%s %d %d %d %d %d", label, value_port, value_user, value_offset, value_bytes, value_order) != 6) begin
        model.error($sformatf("unreadable line in ageing_order.txt: %s", line));
        continue;
      end
      labels.push_back(label);
      port.push_back(value_port);
      user.push_back(value_user);
      offset.push_back(value_offset);
      bytes.push_back(value_bytes);
      order.push_back(value_order);
    end
    if (labels.size() == 0 || stall_ticks == 0) begin
      model.error("ageing_order.txt holds no case");
      return;
    end

    // Fill the egress FIFO, then send the case with its arrival offsets
    stall_egress_full(0);
    first_serial = model.messages.size();
    foreach (labels[i]) begin
      if (i > 0 && offset[i] < offset[i - 1]) begin
        model.error("ageing_order.txt rows must be in arrival order");
      end
      wait_cycles((i == 0) ? 1 : offset[i] - offset[i - 1]);
      queue_message(port[i], user[i], bytes[i]);
    end
    wait_ingress_idle();
    wait_cycles(40);
    arrival_first = model.messages[first_serial].arrival;
    foreach (labels[i]) begin
      $display("INFO ageing case %s: arrival %0d ticks after the first", labels[i],
               model.messages[first_serial + i].arrival - arrival_first);
    end
    advance_time(arrival_first + stall_ticks - model.time_at(edge_index));
    first_departure = model.departures.size();
    eg_mode = READY_HIGH;
    wait_drained();

    // Exact order of the case after the FIFO's three fillers
    foreach (labels[i]) begin
      position = model.messages[first_serial + i].depart_index - first_departure - 3;
      if (position != order[i] - 1) begin
        model.error($sformatf("ageing case %s left in place %0d, expected %0d", labels[i], position + 1, order[i]));
      end
    end
  endtask

  task automatic ageing_stall();
    stall_egress_full(2);
    for (int p = 0; p < PORTS; p++) begin
      for (int s = 0; s < 4; s++) begin
        queue_message(p, s, random_bytes());
        queue_message(p, s, 64);
      end
    end
    wait_ingress_idle();
    wait_cycles(40);
    advance_time((64'd1 << 23) + (64'd1 << 21) + 12345);
    for (int p = 0; p < PORTS; p++) begin
      for (int s = 0; s < S; s++) begin
        queue_message(p, s, random_bytes());
      end
    end
    wait_cycles(30);
    eg_mode = READY_HIGH;
    wait_drained();
  endtask

  task automatic ageing_mask();
    int session;
    int first_departure;
    int seen;
    session = 2 * S + 4;
    stall_egress_full(5);
    for (int i = 0; i < 3; i++) begin
      queue_message(2, 4, random_bytes());
    end
    wait_ingress_idle();
    wait_cycles(20);
    ring_write(session_address(session, SESSION_CONTROL), 2);
    model.expect_stale_discard();
    settle_config();
    eg_mode = READY_HIGH;
    start_feeders(0, 8'b1110_1111, 50, 20, 0, 8'b1111_1011);
    wait_cycles(200);
    advance_time((64'd1 << 23) + 777);
    wait_cycles(400);
    stop_feeders();
    wait_drained();

    // Unmask with younger messages waiting behind a full FIFO
    stall_egress_full(5);
    for (int p = 0; p < PORTS; p++) begin
      if (p != 2) begin
        queue_message(p, 5, random_bytes());
      end
    end
    wait_ingress_idle();
    ring_write(session_address(session, SESSION_CONTROL), 0);
    wait_cycles(WALKER_PERIOD + config_latency + 40);
    first_departure = model.departures.size();
    eg_mode = READY_HIGH;
    wait_drained();
    seen = 0;
    for (int i = first_departure; i < first_departure + 6 && i < model.departures.size(); i++) begin
      if (model.departures[i].session == session) begin
        seen++;
      end
    end
    if (seen != 3) begin
      model.error($sformatf("after unmasking, %0d of the session's 3 old messages left right behind the FIFO", seen));
    end
  endtask

  // Two groups on either side of a wrap of the 24-bit time, 2^21 ticks
  // apart, both aged to 3: only the wrapped compare of their times orders them.
  task automatic ageing_saturated_wrap();
    longint unsigned now_time;
    longint unsigned target;
    stall_egress_full(3);
    now_time = model.time_at(edge_index);
    target   = ((now_time >> TIME_BITS) + 1) << TIME_BITS;
    advance_time(target - (64'd1 << (AGE_STROBE_BIT - 1)) - now_time);
    for (int p = 0; p < PORTS; p++) begin
      queue_message(p, 1, random_bytes());
    end
    wait_ingress_idle();
    advance_time(64'd1 << AGE_STROBE_BIT);
    for (int p = 0; p < PORTS; p++) begin
      queue_message(p, 2, random_bytes());
      queue_message(p, 3, random_bytes());
    end
    wait_ingress_idle();
    wait_cycles(30);
    advance_time((64'd1 << 23) + (64'd1 << 22));
    eg_mode = READY_HIGH;
    wait_drained();
  endtask

  task automatic test_ageing();
    ageing_case_table();
    ageing_transit();
    ageing_reinsertion();
    ageing_stall();
    ageing_saturated_wrap();
    ageing_mask();
    end_of_test();
  endtask

  // ---------------------------------------------------------------------------
  // Run: backpressure
  // ---------------------------------------------------------------------------

  task automatic test_backpressure();
    start_feeders(0, 8'hff, 70, 30, 15);
    eg_mode = READY_LOW;
    wait_cycles(800);
    eg_mode = READY_HIGH;
    wait_cycles(300);
    eg_mode    = READY_RANDOM;
    eg_percent = 50;
    wait_cycles(2000);
    eg_percent = 10;
    wait_cycles(1000);
    eg_mode = READY_TOGGLE;
    wait_cycles(800);
    for (int i = 0; i < 60; i++) begin
      eg_mode = READY_LOW;
      wait_cycles(random_range(1, 30));
      eg_mode = READY_HIGH;
      wait_cycles(random_range(1, 20));
    end
    stop_feeders();
    end_of_test();
  endtask

  // ---------------------------------------------------------------------------
  // Run: core_reset (R7)
  // ---------------------------------------------------------------------------

  // Asserts rst_n mid-traffic, on an edge where no port offers a last beat,
  // so that no message ends in the cycle the reset arrives.
  // rst_n stays low across the given number of clk edges; a reset shorter
  // than 40 of them skips the frames sent while it lasts.
  task automatic core_reset_pulse(int cycles, int valid_delay, int lead_ring_cycles = 6);
    int       ids[$];
    int       write_frames[$];
    bit       write_late[$];
    bit       executed;
    bit [7:0] value;
    int       search;

    // Reads back to back across the fall of rst_n: the ring monitor holds
    // each to NOT_EXECUTED from the third ring edge after the fall
    for (int i = 0; i < 3; i++) begin
      ids.push_back(ring_post(0, ADDRESS_ID, 0));
      ids.push_back(ring_post(1, session_address(14 + i, SESSION_RATE), 8'h5c + i));
    end
    wait_ring_cycles(lead_ring_cycles);
    search = 0;
    while (search < 200) begin
      bit clean;
      @(posedge clk);
      #(period_ns / 4.0);
      clean = 1;
      for (int p = 0; p < PORTS; p++) begin
        if (drive_in_tvalid[p] === 1'b1 && drive_in_tlast[p] === 1'b1) begin
          clean = 0;
        end
      end
      if (clean) begin
        break;
      end
      search++;
    end
    rst_n = 0;
    if (valid_delay > 0) begin
      dut_time_in_valid = 0;
    end
    if (cycles < 40) begin
      repeat (cycles) @(posedge clk);
      #(period_ns / 4.0);
      rst_n = 1;
    end
    foreach (ids[i]) begin
      ring_result(ids[i], -1, executed, value);
      if (i % 2 == 0 && value != 8'h51 && value != 8'h00) begin
        model.error($sformatf("ID read across the start of a core reset gave 0x%02h", value));
      end
      if (i % 2 == 1) begin
        write_frames.push_back(ids[i]);
        write_late.push_back(executed && frame_header_edge[ids[i]] + 3 >= core_fall_ring[core_fall_ring.size() - 1]);
      end
    end

    // Frames during the reset come back NOT_EXECUTED, the write not applied
    if (cycles >= 40) begin
      ids.delete();
      wait_ring_cycles(3);
      ids.push_back(ring_post(0, ADDRESS_ID, 0));
      ids.push_back(ring_post(1, session_address(12, SESSION_RATE), 7));
      ids.push_back(ring_post(0, session_address(10, SESSION_RATE), 0));
      ids.push_back(ring_post(0, ADDRESS_SENT, 0));
      foreach (ids[i]) begin
        ring_result(ids[i], 1, executed, value);
      end
      wait_cycles(cycles);
      @(posedge clk);
      #(period_ns / 4.0);
      rst_n = 1;
    end
    shadow_reset();

    // Frames back to back from the first ring cycle after the reset ends:
    // the first may go either way, and from the seventh ring edge on they
    // are executed, a read behind a write seeing the written value
    @(posedge ring_clk);
    ids.delete();
    ids.push_back(ring_post(0, ADDRESS_ID, 0));
    ids.push_back(ring_post(1, session_address(13, SESSION_RATE), 8'h33));
    ids.push_back(ring_post(0, session_address(13, SESSION_RATE), 0));
    ids.push_back(ring_post(1, session_address(13, SESSION_RATE), 0));
    ring_result(ids[0], -1, executed, value);
    if (executed && value != 8'h51) begin
      model.error($sformatf("ID read right after the core reset gave 0x%02h", value));
    end
    $display("INFO ring read in the first ring cycle after the core reset: %s", executed ? "executed" : "not executed");
    ring_result(ids[1], -1, executed, value);
    ring_result(ids[2], -1, executed, value);
    if (executed && value != 8'h33) begin
      model.error($sformatf("RATE read behind its write right after the core reset gave 0x%02h", value));
    end
    ring_result(ids[3], -1, executed, value);
    if (valid_delay > 0) begin
      wait_cycles(valid_delay - 1);
      #(period_ns / 4.0);
      dut_time_in_valid = 1;
      @(posedge clk);
    end
    wait_ring_cycles(6);
    check_register(ADDRESS_ID, "ID after the core reset");
    check_register(session_address(10, SESSION_RATE), "RATE after the core reset");
    check_register(session_address(11, SESSION_THRESHOLD), "THRESHOLD after the core reset");
    check_register(session_address(12, SESSION_RATE), "RATE written during the core reset");

    // A write answered before the fall of rst_n is never applied after the
    // reset; one answered executed after it may be
    foreach (write_frames[i]) begin
      ring_read(session_address(14 + i, SESSION_RATE), value);
      if (value != 8'h00 && !(write_late[i] && value == 8'h5c + i)) begin
        model.error($sformatf("RATE written %0s the start of a core reset read 0x%02h after it",
                              write_late[i] ? "after" : "before", value));
      end
      if (value != 8'h00) begin
        ring_write(session_address(14 + i, SESSION_RATE), 0);
      end
    end
  endtask

  // A core reset while capped sessions keep the walker's request at the
  // insert arbiter busy: each holds at most one token, refilled at every
  // walker visit, so that each of its messages waits as a held head for the
  // walker. Nothing of before may leave.
  task automatic reset_during_walker_release();
    int       ids[$];
    bit       executed;
    bit [7:0] value;
    for (int round = 0; round < 2; round++) begin
      ids.delete();
      for (int g = 0; g < SESSIONS; g += 4) begin
        ids.push_back(ring_post(1, session_address(g, SESSION_RATE), 1));
        ids.push_back(ring_post(1, session_address(g, SESSION_BURST_LO), 1));
        ids.push_back(ring_post(1, session_address(g, SESSION_BURST_HI), 0));
        ids.push_back(ring_post(1, session_address(g, SESSION_CONTROL), 1));
      end
      foreach (ids[i]) begin
        ring_result(ids[i], 0, executed, value);
      end
      settle_config();
      for (int n = 0; n < 6; n++) begin
        for (int g = 0; g < SESSIONS; g += 4) begin
          queue_message(g / S, g % S, 16);
        end
      end
      wait_cycles(200 + 17 * round);
      core_reset_pulse(3, 0, 0);
      wait_drained();
      for (int p = 0; p < PORTS; p++) begin
        for (int s = 0; s < S; s++) begin
          queue_message(p, s, random_bytes());
        end
      end
      wait_drained();
    end
  endtask

  // With scan_mode high the reset follows rst_n without the synchronizer:
  // a reset of three cycles, while every session's head enters a stalled
  // sorter, empties the core
  task automatic scan_mode_resets();
    @(posedge clk);
    #(period_ns / 4.0);
    scan_mode = 1;
    for (int round = 0; round < 3; round++) begin
      eg_mode = READY_LOW;
      for (int p = 0; p < PORTS; p++) begin
        for (int s = 0; s < S; s++) begin
          queue_message(p, s, 16);
        end
      end
      wait_cycles(26 + 7 * round);
      @(posedge clk);
      #(period_ns / 4.0);
      rst_n = 0;
      repeat (3) @(posedge clk);
      #(period_ns / 4.0);
      rst_n = 1;
      shadow_reset();
      eg_mode = READY_HIGH;
      wait_drained();
      for (int p = 0; p < PORTS; p++) begin
        for (int s = 0; s < S; s++) begin
          queue_message(p, s, random_bytes());
        end
      end
      wait_drained();
    end
    @(posedge clk);
    #(period_ns / 4.0);
    scan_mode = 0;
  endtask

  // Each port drops the first message after a core reset, and counts it once
  task automatic check_reset_drops();
    for (int p = 0; p < PORTS; p++) begin
      check_register(PORT_BASE + 16 * p + PORT_RESET, $sformatf("DROP_RESET of port %0d", p));
    end
  endtask

  task automatic test_core_reset();
    ring_write(session_address(10, SESSION_RATE), 5);
    ring_write(session_address(11, SESSION_THRESHOLD), 3);
    settle_config();
    start_feeders(0, 8'hff, 20, 6, 0);
    wait_cycles(1500);
    core_reset_pulse(300, 0);
    wait_cycles(600);
    check_reset_drops();

    // chip time invalid for a while after the release
    core_reset_pulse(100, 60);
    wait_cycles(600);
    check_reset_drops();

    // reset with the egress stalling inside a message
    eg_mode    = READY_RANDOM;
    eg_percent = 40;
    wait_cycles(600);
    core_reset_pulse(50, 0);
    eg_mode = READY_HIGH;
    wait_cycles(800);
    stop_feeders();
    wait_drained();

    // Resets while every session's head enters a stalled sorter: one of 20
    // cycles, then one of the shortest length allowed, early in the
    // insertions; then two while insertions still travel behind twenty or
    // more entries. Nothing of before may leave.
    // A sorter cell whose entry in transit kept its valid through reset would
    // still lose it on the second reset edge, when the emptied cell before it
    // passes nothing on. Resets last at least three cycles, so that fault
    // cannot be seen at the ports, and no run looks for it.
    for (int pulse = 0; pulse < 4; pulse++) begin
      eg_mode = READY_LOW;
      for (int p = 0; p < PORTS; p++) begin
        for (int s = 0; s < S; s++) begin
          queue_message(p, s, 16);
        end
      end
      core_reset_pulse((pulse % 3 == 0) ? 20 : 3, 0, (pulse < 2) ? 2 : 2 * pulse + 1);
      eg_mode = READY_HIGH;
      wait_drained();
      for (int p = 0; p < PORTS; p++) begin
        for (int s = 0; s < S; s++) begin
          queue_message(p, s, random_bytes());
        end
      end
      wait_drained();
    end
    reset_during_walker_release();
    scan_mode_resets();
    end_of_test();
  endtask

  // ---------------------------------------------------------------------------
  // Run: ring (R8)
  // ---------------------------------------------------------------------------

  // A register in tests/cases/registers.txt: a hex address, or pN+OFF and
  // gN+OFF for port and session registers, where N may be last or end (one
  // beyond the last); values are hex, or k (slots per session), k-1 or s
  // (sessions per port).
  function automatic int case_address(string text);
    int    base;
    int    stride;
    int    count;
    int    index;
    int    offset;
    int    plus;
    string name;
    if (text[0] != "p" && text[0] != "g") begin
      return text.atohex();
    end
    base   = (text[0] == "p") ? PORT_BASE : SESSION_BASE;
    stride = (text[0] == "p") ? 16 : 8;
    count  = (text[0] == "p") ? PORTS : SESSIONS;
    plus   = 0;
    for (int i = 1; i < text.len(); i++) begin
      if (text[i] == "+") begin
        plus = i;
      end
    end
    name   = text.substr(1, plus - 1);
    offset = text.substr(plus + 1, text.len() - 1).atohex();
    if (name == "last") begin
      index = count - 1;
    end
    else if (name == "end") begin
      index = count;
    end
    else begin
      index = name.atoi();
    end
    return base + stride * index + offset;
  endfunction

  function automatic int case_value(string text);
    if (text == "k") begin
      return K;
    end
    if (text == "k-1") begin
      return K - 1;
    end
    if (text == "s") begin
      return S;
    end
    return text.atohex();
  endfunction

  // Rows go in batches of distinct addresses: reads of the values after
  // reset, writes, reads back once the writes are done, and restores, each
  // batch as back-to-back frames.
  task automatic register_cases();
    string    line;
    string    address_text;
    string    access_text;
    string    reset_text;
    string    write_text;
    string    read_text;
    string    names[$];
    string    access[$];
    int       address[$];
    int       reset_value[$];
    int       write_value[$];
    int       read_back[$];
    int       ids[$];
    int       first;
    int       last;
    bit       repeated;
    bit       executed;
    bit [7:0] value;
    if (!open_case("registers.txt")) begin
      return;
    end
    while (case_line(line)) begin
      if ($sscanf(line, "%s %s %s %s %s", address_text, access_text, reset_text, write_text, read_text) != 5) begin
        model.error($sformatf("unreadable line in registers.txt: %s", line));
        continue;
      end
      names.push_back($sformatf("register %s (0x%04h)", address_text, case_address(address_text)));
      access.push_back(access_text);
      address.push_back(case_address(address_text));
      reset_value.push_back(case_value(reset_text));
      write_value.push_back(case_value(write_text));
      read_back.push_back(case_value(read_text));
    end
    first = 0;
    while (first < address.size()) begin
      last = first;
      repeated = 0;
      while (last + 1 < address.size() && !repeated) begin
        for (int i = first; i <= last; i++) begin
          if (address[i] == address[last + 1]) begin
            repeated = 1;
          end
        end
        if (!repeated) begin
          last++;
        end
      end

      // Values after reset
      ids.delete();
      for (int i = first; i <= last; i++) begin
        ids.push_back(ring_post(0, address[i], 8'(random64())));
      end
      for (int i = first; i <= last; i++) begin
        ring_result(ids[i - first], 0, executed, value);
        if (access[i] == "rc" || access[i] == "ro") begin
          check_register_value(address[i], names[i], value);
        end
        else if (value != 8'(reset_value[i])) begin
          model.error($sformatf("%s read 0x%02h after reset, expected 0x%02h", names[i], value, reset_value[i]));
        end
      end

      // Writes, then reads back
      ids.delete();
      for (int i = first; i <= last; i++) begin
        ids.push_back(ring_post(1, address[i], write_value[i]));
      end
      for (int i = first; i <= last; i++) begin
        ring_result(ids[i - first], 0, executed, value);
      end
      settle_config();
      ids.delete();
      for (int i = first; i <= last; i++) begin
        ids.push_back(ring_post(0, address[i], 8'(random64())));
      end
      for (int i = first; i <= last; i++) begin
        ring_result(ids[i - first], 0, executed, value);
        if (access[i] == "rc" || access[i] == "ro") begin
          check_register_value(address[i], {names[i], " after a write"}, value);
        end
        else if (value != 8'(read_back[i])) begin
          model.error($sformatf("%s read 0x%02h after writing 0x%02h, expected 0x%02h", names[i], value,
                                write_value[i], read_back[i]));
        end
      end

      // Restores
      ids.delete();
      for (int i = first; i <= last; i++) begin
        if (access[i] == "rw") begin
          ids.push_back(ring_post(1, address[i], reset_value[i]));
        end
      end
      foreach (ids[i]) begin
        ring_result(ids[i], 0, executed, value);
      end
      settle_config();
      first = last + 1;
    end
    $display("INFO %0d register cases", address.size());
  endtask

  // Back-to-back writes, then back-to-back reads of the same registers
  task automatic ring_back_to_back();
    int       ids[$];
    int       addresses[$];
    int       values[$];
    bit       executed;
    bit [7:0] value;
    for (int i = 0; i < 24; i++) begin
      addresses.push_back(session_address(random_range(0, SESSIONS - 1), (i % 2 == 0) ? SESSION_RATE : SESSION_BURST_LO));
      values.push_back(random_range(1, 255));
    end
    foreach (addresses[i]) begin
      ids.push_back(ring_post(1, addresses[i], values[i]));
    end
    foreach (ids[i]) begin
      ring_result(ids[i], 0, executed, value);
    end
    wait_ring_cycles(4);
    ids.delete();
    foreach (addresses[i]) begin
      ids.push_back(ring_post(0, addresses[i], 0));
    end
    foreach (ids[i]) begin
      ring_result(ids[i], 0, executed, value);
      if (value != 8'(shadow_value(addresses[i]))) begin
        model.error($sformatf("back-to-back write %0d to 0x%04h: read back 0x%02h, expected 0x%02h", i, addresses[i],
                              value, shadow_value(addresses[i])));
      end
    end

    // A read right behind a write to the same register
    ids.delete();
    ids.push_back(ring_post(1, session_address(SESSIONS - 1, SESSION_RATE), 8'h3c));
    ids.push_back(ring_post(0, session_address(SESSIONS - 1, SESSION_RATE), 0));
    ring_result(ids[0], 0, executed, value);
    ring_result(ids[1], 0, executed, value);
    if (value != 8'h3c) begin
      model.error($sformatf("a read right behind a write of 0x3c to the same register returned 0x%02h", value));
    end

    // Restore the rates and bursts
    ids.delete();
    foreach (addresses[i]) begin
      ids.push_back(ring_post(1, addresses[i], register_reset_value(addresses[i])));
    end
    ids.push_back(ring_post(1, session_address(SESSIONS - 1, SESSION_RATE), 0));
    foreach (ids[i]) begin
      ring_result(ids[i], 0, executed, value);
    end
  endtask

  // Frames for other nodes and frames already executed pass unchanged
  task automatic ring_hops();
    int       ids[$];
    bit       executed;
    bit [7:0] value;
    for (int hop = 1; hop < 16; hop++) begin
      ids.push_back(ring_post(hop % 2, session_address(hop, SESSION_RATE), 8'h40 + hop, hop));
    end
    ids.push_back(ring_post(1, session_address(20, SESSION_RATE), 8'h77, 0, 1));
    ids.push_back(ring_post(0, ADDRESS_ID, 8'h99, 0, 1));
    foreach (ids[i]) begin
      ring_wait(ids[i]);
      if (frame_status[ids[i]] != FRAME_DONE) begin
        model.error($sformatf("passing ring frame %0d did not come out", i));
      end
    end
    for (int hop = 1; hop < 16; hop += 2) begin
      check_register(session_address(hop, SESSION_RATE), "RATE after a frame for another node");
    end
    check_register(session_address(20, SESSION_RATE), "RATE after a frame already executed");

    // A write cut short by the next frame's sof leaves with DONE and is not
    // applied; the read behind it sees the old value
    ids.delete();
    ids.push_back(ring_post(1, session_address(35, SESSION_RATE), 8'h6b));
    void'(ring_stimulus.pop_back());
    ids.push_back(ring_post(0, session_address(35, SESSION_RATE), 0));
    ring_result(ids[1], 0, executed, value);
    if (!frame_out_header.exists(ids[0]) || !frame_out_header[ids[0]][6]) begin
      model.error("a write cut short before its data byte did not leave with DONE");
    end
    if (value != 8'(shadow_value(session_address(35, SESSION_RATE)))) begin
      model.error($sformatf("a write cut short before its data byte was applied (read 0x%02h)", value));
    end
    frame_status[ids[0]] = FRAME_DONE;

    // Stray bytes after a frame pass unchanged, and the frame behind them
    // is read as usual
    ids.delete();
    ids.push_back(ring_post(0, ADDRESS_ID, 0));
    for (int i = 0; i < 2; i++) begin
      ring_byte_t stray;
      stray.valid = 1;
      stray.sof   = 0;
      stray.data  = 8'h80 + 8'(i);
      stray.frame = -1;
      ring_stimulus.push_back(stray);
    end
    ids.push_back(ring_post(0, ADDRESS_SESSIONS, 0));
    ring_result(ids[0], 0, executed, value);
    ring_result(ids[1], 0, executed, value);
    if (value != 8'(S)) begin
      model.error($sformatf("SESSIONS read 0x%02h behind stray ring bytes", value));
    end
  endtask

  task automatic ring_reset_pulse(int low_cycles);
    @(posedge ring_clk);
    #(2.0);
    ring_rst_n = 0;
    wait_ring_cycles(low_cycles);
    @(posedge ring_clk);
    #(2.0);
    ring_rst_n = 1;
  endtask

  task automatic ring_resets();
    int       ids[$];
    int       broken;
    bit       executed;
    bit [7:0] value;
    bit [7:0] value_before;

    // Reset in the middle of a frame; the rest of the frame follows without
    // sof after the release, then frames back to back
    ring_read(session_address(30, SESSION_RATE), value_before);
    broken = ring_post(1, session_address(30, SESSION_RATE), 8'h5a);
    for (int i = 0; i < 7; i++) begin
      ring_byte_t idle;
      idle.valid = 0;
      idle.sof   = 0;
      idle.data  = 0;
      idle.frame = -1;
      ring_stimulus.insert(ring_stimulus.size() - 2, idle);
    end
    ids.push_back(ring_post(0, ADDRESS_ID, 0));
    ids.push_back(ring_post(1, session_address(31, SESSION_RATE), 8'h21));
    ids.push_back(ring_post(0, session_address(31, SESSION_RATE), 0));
    ids.push_back(ring_post(0, ADDRESS_SESSIONS, 0));
    while (ring_stimulus.size() > 16 + 9) begin
      @(posedge ring_clk);
    end
    @(posedge ring_clk);
    #(2.0);
    ring_rst_n = 0;
    wait_ring_cycles(2);
    @(posedge ring_clk);
    #(2.0);
    ring_rst_n = 1;
    ring_wait(broken);
    foreach (ids[i]) begin
      ring_result(ids[i], 0, executed, value);
    end
    if (frame_out_data.exists(ids[0]) && frame_out_data[ids[0]] != 8'h51) begin
      model.error($sformatf("ID read after a ring reset gave 0x%02h", frame_out_data[ids[0]]));
    end
    if (frame_out_data.exists(ids[3]) && frame_out_data[ids[3]] != 8'(S)) begin
      model.error($sformatf("SESSIONS read after a ring reset gave 0x%02h", frame_out_data[ids[3]]));
    end
    ring_read(session_address(30, SESSION_RATE), value);
    if (value != value_before) begin
      model.error($sformatf("a write cut by a ring reset was applied (read 0x%02h)", value));
    end
    check_register(session_address(31, SESSION_RATE), "RATE written after a ring reset");

    // A frame whose first byte is sampled on the first ring edge after the
    // reset pin rises (either outcome), and one on the second (taken)
    for (int start = 0; start <= 1; start++) begin
      @(posedge ring_clk);
      #(2.0);
      ring_rst_n = 0;
      wait_ring_cycles(2);
      @(posedge ring_clk);
      #(2.0);
      ids.delete();
      ring_idle(start);
      ids.push_back(ring_post(0, ADDRESS_ID, 0));
      ids.push_back(ring_post(0, ADDRESS_SESSIONS, 0));
      @(posedge ring_clk);
      #(2.0);
      ring_rst_n = 1;
      ring_wait(ids[0]);
      ring_wait(ids[1]);
      if (start == 1 && frame_status[ids[0]] != FRAME_DONE) begin
        model.error("a ring frame starting on the second ring edge after the ring reset was lost");
      end
      if (frame_status[ids[0]] == FRAME_DONE && frame_out_data[ids[0]] != 8'h51) begin
        model.error($sformatf("ID read right after a ring reset gave 0x%02h", frame_out_data[ids[0]]));
      end
      if (frame_status[ids[1]] != FRAME_DONE || frame_out_data[ids[1]] != 8'(S)) begin
        model.error("the second ring frame after a ring reset failed");
      end
    end

    // A write in the crossing when the ring resets: done once or not at all
    ring_writes_uncertain = 1;
    ids.delete();
    ids.push_back(ring_post(1, session_address(32, SESSION_RATE), 8'h11));
    while (ring_stimulus.size() > 0) begin
      @(posedge ring_clk);
    end
    @(posedge ring_clk);
    #(2.0);
    ring_rst_n = 0;
    wait_ring_cycles(2);
    @(posedge ring_clk);
    #(2.0);
    ring_rst_n = 1;
    ring_wait(ids[0]);
    ring_writes_uncertain = 0;
    wait_ring_cycles(4);
    ring_read(session_address(32, SESSION_RATE), value);
    if (value != 8'h11 && value != 8'h00) begin
      model.error($sformatf("write cut by a ring reset left 0x%02h", value));
    end
    ring_write(session_address(32, SESSION_RATE), 0);
    shadow_loose.delete(session_address(32, SESSION_RATE));

    // A ring reset replays none of the writes that the crossing has already
    // delivered: two registers take turns, so that every entry of the last
    // round of the crossing holds a value since overwritten.
    // The crossing's words have no reset. A write pointer that stepped past
    // words no push has written would apply their power-up contents, zero or
    // random here, which mostly address ID or unmapped space and are
    // ignored, so no run can rely on seeing such a fault.
    for (int extra = 0; extra < 4; extra++) begin
      ids.delete();
      for (int i = 0; i < 4 + extra; i++) begin
        ids.push_back(ring_post(1, session_address(36 + i % 2, SESSION_RATE), 16 * extra + i + 1));
      end
      foreach (ids[i]) begin
        ring_result(ids[i], 0, executed, value);
      end
      wait_ring_cycles(4);
      ring_reset_pulse(2);
      wait_ring_cycles(4);
      check_register(session_address(36, SESSION_RATE), "RATE after a ring reset behind back-to-back writes");
      check_register(session_address(37, SESSION_RATE), "RATE after a ring reset behind back-to-back writes");
    end
    ring_write(session_address(36, SESSION_RATE), 0);
    ring_write(session_address(37, SESSION_RATE), 0);
    ring_scan_mode_reset();
  endtask

  // With scan_mode high the ring reset follows ring_rst_n without the
  // synchronizer, so a frame whose first byte is sampled on the first ring
  // edge after the pin rises is taken, and the next one behind it too
  task automatic ring_scan_mode_reset();
    int ids[$];
    while (ring_stimulus.size() > 0) begin
      @(posedge ring_clk);
    end
    wait_ring_cycles(8);
    @(posedge clk);
    #(period_ns / 4.0);
    scan_mode = 1;
    for (int round = 0; round < 2; round++) begin
      wait_ring_cycles(2);
      @(posedge ring_clk);
      #(2.0);
      ring_rst_n = 0;
      wait_ring_cycles(2 + round);
      @(posedge ring_clk);
      #(2.0);
      ids.delete();
      ids.push_back(ring_post(0, ADDRESS_ID, 0));
      ids.push_back(ring_post(0, ADDRESS_SESSIONS, 0));
      @(posedge ring_clk);
      #(2.0);
      ring_rst_n = 1;
      ring_wait(ids[0]);
      ring_wait(ids[1]);
      if (frame_status[ids[0]] != FRAME_DONE || frame_out_data[ids[0]] != 8'h51) begin
        model.error("in scan mode, a ring frame starting on the first ring edge after the ring reset was lost");
      end
      if (frame_status[ids[1]] != FRAME_DONE || frame_out_data[ids[1]] != 8'(S)) begin
        model.error("in scan mode, the second ring frame after a ring reset failed");
      end
      wait_ring_cycles(4);
    end
    @(posedge clk);
    #(period_ns / 4.0);
    scan_mode = 0;
    wait_ring_cycles(4);
  endtask

  // Frames while the core clock runs at a given period, which begins and
  // ends on a core edge; a write to RATE of session 38 and reads behind it
  task automatic ring_clock_period_case(real period, bit slow);
    int       ids[$];
    bit       executed;
    bit [7:0] value;
    real      nominal;
    nominal = period_ns;
    @(posedge clk);
    period_ns = period;
    if (slow) begin
      slow_start_ring.push_back(ring_edge_index);
    end
    wait_ring_cycles(SLOW_CLOCK_SEEN);
    ids.push_back(ring_post(0, ADDRESS_ID, 0));
    ids.push_back(ring_post(1, session_address(38, SESSION_RATE), 8'h4d));
    ids.push_back(ring_post(0, session_address(38, SESSION_RATE), 0));
    ids.push_back(ring_post(0, ADDRESS_SESSIONS, 0));
    foreach (ids[i]) begin
      ring_result(ids[i], slow ? 1 : 0, executed, value);
    end
    if (!slow && value != 8'(S)) begin
      model.error($sformatf("SESSIONS read 0x%02h with the core clock at %0.3f ns", value, period));
    end
    @(posedge clk);
    period_ns = nominal;
    if (slow) begin
      slow_end_ring.push_back(ring_edge_index);
    end
    wait_ring_cycles(FAST_CLOCK_SEEN);
    check_register(session_address(38, SESSION_RATE), $sformatf("RATE written with the core clock at %0.3f ns", period));
    ring_write(session_address(38, SESSION_RATE), 0);
  endtask

  task automatic ring_alert_case();
    int session;
    session = 6 * S + 5;
    ring_write(session_address(session, SESSION_THRESHOLD), 2);
    settle_config();
    stall_egress_full(4);
    queue_message(6, 5, 16);
    queue_message(6, 5, 16);
    wait_cycles(60);
    wait_ring_cycles(4);
    if (ring_alert !== 1'b1) begin
      model.error("ring_alert is low with a session at its threshold");
    end
    check_register(ADDRESS_ALERT_PORTS, "ALERT_PORTS");
    check_register(session_address(session, SESSION_STATUS), "STATUS at the threshold");
    eg_mode = READY_HIGH;
    wait_drained();
    wait_ring_cycles(4);
    if (ring_alert !== 1'b0) begin
      model.error("ring_alert stays high after the session drained");
    end
    check_register(ADDRESS_ALERT_PORTS, "ALERT_PORTS after the drain");
    ring_write(session_address(session, SESSION_THRESHOLD), K - 1);
  endtask

  // A CONTROL write lands while one session streams 16-byte messages back
  // to back. The model holds each message to the write's window, and the
  // first message that the write reached is reported: for a mask the first
  // one dropped, for a flush the first one that its flush spared.
  task automatic write_timing_case(int port, int user, int value);
    int       session;
    int       id;
    int       first_serial;
    bit       executed;
    bit [7:0] data;
    longint   landing;
    session      = port * S + user;
    first_serial = model.messages.size();
    for (int i = 0; i < 40; i++) begin
      queue_message(port, user, 16);
    end
    wait_cycles(30);
    id = ring_post(1, session_address(session, SESSION_CONTROL), value);
    ring_result(id, 0, executed, data);
    landing = frame_core_edge[id];
    wait_ingress_idle();
    if (value[1]) begin
      ring_write(session_address(session, SESSION_CONTROL), 0);
      settle_config();
    end
    wait_drained();
    // Messages the write finds after it takes effect: dropped by a mask,
    // spared by a flush
    for (int i = first_serial + 1; i < model.messages.size(); i++) begin
      if (model.left_egress(model.messages[i]) == value[2] && model.left_egress(model.messages[i - 1]) != value[2]) begin
        $display("INFO CONTROL write 0x%02h (data byte before core edge %0d) took effect between first beats %0d and %0d core cycles after it",
                 value, landing, model.messages[i - 1].first_edge - landing, model.messages[i].first_edge - landing);
        break;
      end
    end
  endtask

  // Every session's configuration registers are written with values of
  // their own and read back, so that no session's register, clock gate or
  // decode is left out; invert complements the values. At the threshold of
  // 1 that the first values set, every session sends two messages before
  // CONTROL is written, and its own open message must not stop its port.
  task automatic register_sweep(bit invert);
    int       ids[$];
    int       addresses[$];
    bit       executed;
    bit [7:0] value;
    bit [7:0] data;
    for (int g = 0; g < SESSIONS; g++) begin
      for (int kind = SESSION_RATE; kind <= SESSION_THRESHOLD; kind++) begin
        case (kind)
          SESSION_RATE:      data = 8'(37 * g + 5);
          SESSION_BURST_LO:  data = 8'(91 * g + 66);
          SESSION_BURST_HI:  data = 8'(23 * g + 130);
          SESSION_CONTROL:   data = 8'(g % 4);
          default:           data = 8'h01;
        endcase
        if (invert) begin
          data = ~data;
        end
        if (kind == SESSION_CONTROL) begin
          data[2] = 1'b0;
        end
        addresses.push_back(session_address(g, kind));
        if (kind != SESSION_CONTROL) begin
          ids.push_back(ring_post(1, session_address(g, kind), data));
        end
      end
    end
    foreach (ids[i]) begin
      ring_result(ids[i], 0, executed, value);
    end
    settle_config();
    if (!invert) begin
      for (int p = 0; p < PORTS; p++) begin
        for (int n = 0; n < 2; n++) begin
          for (int s = 0; s < S; s++) begin
            queue_message(p, s, 64);
          end
        end
      end
      wait_drained();
    end

    ids.delete();
    for (int g = 0; g < SESSIONS; g++) begin
      ids.push_back(ring_post(1, session_address(g, SESSION_CONTROL), invert ? (~(g % 4) & 8'hfb) : (g % 4)));
    end
    foreach (ids[i]) begin
      ring_result(ids[i], 0, executed, value);
    end
    settle_config();
    ids.delete();
    foreach (addresses[i]) begin
      ids.push_back(ring_post(0, addresses[i], 0));
    end
    foreach (ids[i]) begin
      ring_result(ids[i], 0, executed, value);
      check_register_value(addresses[i], $sformatf("register 0x%04h after the sweep", addresses[i]), value);
    end
  endtask

  task automatic test_ring();
    bit [7:0] value;
    register_cases();
    ring_back_to_back();
    ring_hops();
    start_feeders(0, 8'hff, 60, 20, 0);
    ring_resets();
    stop_feeders();
    wait_drained();
    ring_alert_case();

    // Frames execute at a core period of 1.25 ns, and at 1.45 ns none does
    ring_clock_period_case(1.25, 0);
    ring_clock_period_case(1.45, 1);
    write_timing_case(2, 1, 2);
    write_timing_case(5, 4, 4);

    // Counters count, clear on a write, and count again
    for (int i = 0; i < 10; i++) begin
      queue_message(i % PORTS, i % S, random_bytes());
    end
    wait_drained();
    check_counters(1);
    wait_ring_cycles(4);
    check_counters(0);
    register_sweep(0);
    register_sweep(1);
    end_of_test();
  endtask

  // ---------------------------------------------------------------------------
  // Main
  // ---------------------------------------------------------------------------

  int     cycle_limit;
  longint run_seed;
  int     run_index = 0;

  initial begin
    model = new();
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.176;
    end
    if (!$value$plusargs("cases=%s", cases_dir)) begin
      cases_dir = "tests/cases";
    end
    model.trace = $test$plusargs("trace");
    if (!$value$plusargs("seed=%d", run_seed)) begin
      run_seed = 1;
    end
    seed = 64'h9e37_79b9_7f4a_7c15 ^ longint'(run_seed);
    for (int i = 0; i < test_name.len(); i++) begin
      seed = (seed ^ longint'(test_name[i])) * 64'h0000_0100_0000_01b3;
    end
    if (seed == 0) begin
      seed = 1;
    end
    config_latency = CONFIG_CYCLES;
    cycle_limit    = (test_name == "ring") ? 90000 : 60000;
    $display("INFO test %s, clk period %0.3f ns, seed %0d", test_name, period_ns, run_seed);
    start_up();
    case (test_name)
      "workload":       run_index = 1;
      "single_session": run_index = 2;
      "latency":        run_index = 3;
      "burst":          run_index = 4;
      "drain_stream":   run_index = 5;
      "mix":            run_index = 6;
      "ageing":         run_index = 7;
      "backpressure":   run_index = 8;
      "core_reset":     run_index = 9;
      "ring":           run_index = 10;
      default: begin
        model.error($sformatf("unknown test %s", test_name));
        finish_run();
      end
    endcase
  end

  // Each run has a process of its own. In one process, with every loop
  // unrolled and every task inlined, the runs made a function of over
  // 40,000 lambdas in the coverage build, whose C++ no longer assembled.
  initial begin
    wait (run_index == 1);
    test_workload();
    finish_run();
  end

  initial begin
    wait (run_index == 2);
    test_single_session();
    finish_run();
  end

  initial begin
    wait (run_index == 3);
    test_latency();
    finish_run();
  end

  initial begin
    wait (run_index == 4);
    test_burst();
    finish_run();
  end

  initial begin
    wait (run_index == 5);
    test_drain_stream();
    finish_run();
  end

  initial begin
    wait (run_index == 6);
    test_mix();
    finish_run();
  end

  initial begin
    wait (run_index == 7);
    test_ageing();
    finish_run();
  end

  initial begin
    wait (run_index == 8);
    test_backpressure();
    finish_run();
  end

  initial begin
    wait (run_index == 9);
    test_core_reset();
    finish_run();
  end

  initial begin
    wait (run_index == 10);
    test_ring();
    finish_run();
  end

  // Watchdog
  initial begin
    wait (clocks_running);
    forever begin
      @(posedge clk);
      if (model.errors > 200) begin
        $display("ERROR: too many errors, run stopped");
        finish_run();
      end
      if (edge_index > cycle_limit) begin
        model.error($sformatf("watchdog: the run passed %0d cycles", cycle_limit));
        report_waiting();
        finish_run();
      end
    end
  end

endmodule
