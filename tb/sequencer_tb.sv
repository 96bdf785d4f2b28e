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
  localparam int              FAST_CLOCK_SEEN   = 13;
  localparam int              STOP_SEEN         = 10;
  localparam int              STOP_SEEN_RING    = 11;
  localparam int              STOP_APPLY_EDGES  = 8;
  localparam real             FAST_PERIOD_NS    = 1.25;
  localparam real             SLOW_PERIOD_NS    = 1.38;
  localparam real             READ_PERIOD_NS    = 1.43;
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
    dut_time_in   = time_replaced ? replacement_time : drive_time_in;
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
    // changes period_ns at that edge changes the cycles after it. A hold
    // stops clk low after its falling edge.
    fork
      forever begin
        if (clock_held) begin
          clock_stopped = 1;
          clock_stop_begins();
          wait (!clock_held);
          clock_stopped = 0;
        end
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

  // ---------------------------------------------------------------------------
  // Core clock as the ring node sees it
  // ---------------------------------------------------------------------------

  // Each change of the core clock is kept with the number of the first ring
  // edge after it: a stop after the last rising edge of clk, and a period
  // after the first rising edge at that period. Times with clk stopped or
  // slower than READ_PERIOD_NS are kept in ns for the reads that they spoil.
  localparam int CLOCK_FAST    = 0;
  localparam int CLOCK_EITHER  = 1;
  localparam int CLOCK_SLOW    = 2;
  localparam int CLOCK_STOPPED = 3;

  typedef struct {
    longint ring_edge;
    int     kind;
  } clock_change_t;

  typedef struct {
    real first_ns;
    real last_ns;
  } clock_spell_t;

  bit            clock_held       = 0;
  bit            clock_stopped    = 0;
  bit            period_pending   = 0;
  bit            restart_pending  = 0;
  real           last_rise_ns     = 0.0;
  longint        last_rise_ring   = 0;
  longint        restart_ring     = -100;
  longint        ring_release_ring = 0;
  clock_change_t clock_changes[$];
  clock_spell_t  read_spoilers[$];
  real           spoil_since_ns   = -1.0;

  function automatic int clock_kind(real period);
    if (period <= FAST_PERIOD_NS) begin
      return CLOCK_FAST;
    end
    return (period < SLOW_PERIOD_NS) ? CLOCK_EITHER : CLOCK_SLOW;
  endfunction

  function automatic void clock_change(int kind, longint ring_edge);
    if (clock_changes.size() == 0 || clock_changes[clock_changes.size() - 1].kind != kind) begin
      clock_changes.push_back('{ring_edge: ring_edge, kind: kind});
    end
  endfunction

  function automatic void spoil_begin(real since_ns);
    if (spoil_since_ns < 0.0) begin
      spoil_since_ns = since_ns;
    end
  endfunction

  function automatic void spoil_end(real until_ns);
    if (spoil_since_ns >= 0.0) begin
      read_spoilers.push_back('{first_ns: spoil_since_ns, last_ns: until_ns});
      spoil_since_ns = -1.0;
    end
  endfunction

  function automatic void clock_stop_begins();
    clock_change(CLOCK_STOPPED, last_rise_ring);
    spoil_begin(last_rise_ns);
    restart_pending = 1;
  endfunction

  always @(posedge clk) begin
    if (restart_pending || period_pending) begin
      if (restart_pending) begin
        restart_ring = ring_edge_index;
      end
      clock_change(clock_kind(period_ns), ring_edge_index);
      if (period_ns <= READ_PERIOD_NS) begin
        spoil_end($realtime);
      end
      else begin
        spoil_begin(last_rise_ns);
      end
      restart_pending = 0;
      period_pending  = 0;
    end
    last_rise_ns   = $realtime;
    last_rise_ring = ring_edge_index;
  end

  always @(posedge ring_rst_n) begin
    ring_release_ring = ring_edge_index;
  end

  // Last changes of the core clock, for error reports
  function automatic string clock_notes();
    string text;
    string names[4];
    names = '{"fast", "either", "slow", "stopped"};
    text  = "core clock";
    for (int i = (clock_changes.size() > 3) ? clock_changes.size() - 3 : 0; i < clock_changes.size(); i++) begin
      text = {text, $sformatf(" %s before ring edge %0d", names[clock_changes[i].kind], clock_changes[i].ring_edge)};
    end
    return text;
  endfunction

  // Holds clk low after its next falling edge, and lets it run again
  task automatic stop_core_clock();
    clock_held = 1;
    wait (clock_stopped);
  endtask

  function automatic void start_core_clock();
    clock_held = 0;
  endfunction

  // A new period from the next rising edge of clk
  task automatic set_core_period(real period);
    @(posedge clk);
    period_ns      = period;
    period_pending = 1;
  endtask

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

  // A run may drive other values on time_in while time_in_valid is low. The
  // running time goes on behind them, and no message may leave with one.
  bit              time_replaced = 0;
  longint unsigned replacement_time;
  bit              invalid_times [bit [TIME_BITS-1:0]];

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
  bit              ready_exact [PORTS]           = '{default: 0};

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

  // tready follows the chip-time copies: it is never high where a copy of
  // this cycle or the next is invalid, and on a port marked exact it is high
  // wherever both are valid, as nothing else holds that port
  function automatic void monitor_ingress();
    for (int p = 0; p < PORTS; p++) begin
      if (in_tready[p] === 1'b1 && !model.ready_allowed(edge_index)) begin
        model.error($sformatf("in%0d_tready is high, but the chip-time copy of this cycle or the next is invalid", p));
      end
      else if (ready_exact[p] && in_tready[p] !== 1'b1 && model.ready_allowed(edge_index)) begin
        model.error($sformatf("in%0d_tready is %b with the chip-time copies of this cycle and the next valid", p,
                              in_tready[p]));
      end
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
        if (invalid_times.exists(eg_tuser[TIME_BITS-1:0])) begin
          model.error($sformatf("an egress beat carries the arrival time 0x%06h, which time_in held while time_in_valid was low",
                                eg_tuser[TIME_BITS-1:0]));
        end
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
  int         result_frame = -1;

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
    result_frame = id;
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
  longint      frame_header_core [int];
  longint      frame_data_core [int];
  longint      frame_launch [int];
  real         frame_out_ns [int];
  bit          read_value_seen [256] = '{default: 0};
  ring_write_t ring_write_pending [int];

  // Core reset pin edges, and the times with a slow core clock, as the
  // number of the first ring edge after each change
  longint      core_fall_ring[$];
  longint      core_rise_ring[$];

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
  // The core clock is counted from its last change that the edge may see:
  // NOT_EXECUTED from SLOW_CLOCK_SEEN ring cycles after it slowed, and from
  // STOP_SEEN after its last rising edge (STOP_SEEN_RING after a ring
  // reset); executed from FAST_CLOCK_SEEN after it is fast again, or from
  // the start of the run.
  function automatic int ring_core_expect(longint launch);
    longint fall;
    longint rise;
    longint start;
    longint settled;
    int     result;
    result = 0;
    for (int i = clock_changes.size() - 1; i >= 0; i--) begin
      if (clock_changes[i].ring_edge - 1 > launch) begin
        continue;
      end
      start = clock_changes[i].ring_edge;
      case (clock_changes[i].kind)
        CLOCK_FAST: begin
          if (i > 0 && launch < start + FAST_CLOCK_SEEN) begin
            result = UNKNOWN;
          end
        end
        CLOCK_SLOW: begin
          if (launch >= start + SLOW_CLOCK_SEEN) begin
            return 1;
          end
          result = UNKNOWN;
        end
        CLOCK_STOPPED: begin
          settled = start + STOP_SEEN;
          if (ring_release_ring + STOP_SEEN_RING > settled) begin
            settled = ring_release_ring + STOP_SEEN_RING;
          end
          if (launch >= settled) begin
            return 1;
          end
          result = UNKNOWN;
        end
        default: begin
          result = UNKNOWN;
        end
      endcase
      break;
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
            frame_header_core[ring_rx_frame] = edge_index;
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
        if (source.frame >= 0) begin
          frame_launch[source.frame] = ring_edge_index - 1;
          frame_out_ns[source.frame] = $realtime;
        end
        if (ring_tx !== expected) begin
          model.error($sformatf("ring header out 0x%02h, expected 0x%02h for header in 0x%02h (launched on ring edge %0d; rst_n fell before ring edges %p, rose before %p; %s)",
                                ring_tx, expected, source.data, ring_edge_index - 1, core_fall_ring, core_rise_ring,
                                clock_notes()));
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
          if (!ring_out_header_seen[5] && !$isunknown(ring_tx)) begin
            read_value_seen[ring_tx] = 1;
          end
          expected = ring_tx;
        end
        if (ring_tx !== expected) begin
          model.error($sformatf("ring data byte out 0x%02h, expected 0x%02h", ring_tx, expected));
        end
        if (source.frame >= 0) begin
          frame_out_data[source.frame] = ring_tx;
          frame_data_core[source.frame] = edge_index;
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

  // Values that each register held before a write, with the ring edge of
  // the write's data byte
  typedef struct {
    longint ring_edge;
    int     value;
  } shadow_old_t;

  shadow_old_t shadow_log [int][$];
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
    shadow_log[address].push_back('{ring_edge: ring_edge_index, value: shadow_value(address)});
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
    else if (address == ADDRESS_ALERT_SEEN) begin
      model.seen_clear(data, lo, hi, !ring_writes_uncertain);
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
      model.seen_point(8'(low), edge_index);
      return;
    end
    if (address == ADDRESS_ALERT_SEEN) begin
      check_seen_value(name, result_frame, value);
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

  // ALERT_SEEN as the read of the given frame found it, against the bits
  // that the model requires and allows over the cycles in which the read
  // may have sampled it
  function automatic void check_seen_value(string name, int frame, bit [7:0] value);
    bit [7:0] must;
    bit [7:0] may;
    model.seen_range(frame_header_core[frame], frame_data_core[frame], must, may);
    if ((value & must) != must || (value & ~may) != 0) begin
      model.error($sformatf("%s (0x%04h) read 0x%02h, bits 0x%02h must be set and only 0x%02h may be",
                            name, ADDRESS_ALERT_SEEN, value, must, may));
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
    clock_change(CLOCK_FAST, 0);
    clocks_running = 1;
    wait_cycles(12);
    release_resets();
  endtask

  // Ring reset released first, then the core reset, with chip time invalid
  task automatic release_resets();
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

  // Both resets between the parts of a joined run, from a drained state
  task automatic restart();
    @(posedge clk);
    #(period_ns / 4.0);
    rst_n             = 0;
    dut_time_in_valid = 0;
    @(posedge ring_clk);
    #(2.0);
    ring_rst_n = 0;
    shadow_reset();
    eg_mode    = READY_HIGH;
    eg_percent = 100;
    time_step  = 1;
    wait_ring_cycles(3);
    release_resets();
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

    // ALERT_SEEN keeps the alert of before the mask until it is cleared, and
    // the masked session, still at its threshold, sets no bit again
    check_register(ADDRESS_ALERT_SEEN, "ALERT_SEEN with the session masked");
    ring_write(ADDRESS_ALERT_SEEN, 8'hff);
    settle_config();
    check_register(ADDRESS_ALERT_SEEN, "ALERT_SEEN cleared with the session masked");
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

  // Advances chip time by a total in steps shorter than the spacing of the
  // age boundaries, so that the age strobe sees every boundary.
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

  // Moves chip time onto the next age boundary, so that the age strobe
  // fires once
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
  // and after every age has saturated. The messages behind each head,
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
      // The second boundary at that phase comes with every age saturated.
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
            for (int extra = 2; extra < AGE_LIMIT; extra++) begin
              wait_cycles(3);
              cross_age_boundary();
            end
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

  // Two groups on either side of a wrap of the 24-bit time, one boundary
  // period apart, both saturated. Their order is free, but the wrapped
  // compare among saturated keys must neither lose nor stall any of them.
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
    advance_time(64'(AGE_LIMIT + 3) << AGE_STROBE_BIT);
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

  // Capped sessions spend a full bucket behind a congested egress, so that
  // their pops and charges fall in every cycle of the walker's round, and
  // then live on their refills. The model holds each session to its burst
  // plus one rate a visit, so a charge that the walker's refill drops shows
  // as beats sent ahead of the tokens. Messages of 32 and 48 bytes cost 2
  // and 3 beats.
  task automatic cap_charge_refill();
    localparam int BURST   = 16;
    localparam int CAPPED  = 16;
    localparam int CYCLES  = 3600;
    int       ids[$];
    int       capped[$];
    bit       executed;
    bit [7:0] value;
    longint   stop_edge;

    // Buckets filled at a rate of one burst a visit, then capped at 1
    for (int i = 0; i < CAPPED; i++) begin
      capped.push_back(3 * i);
    end
    foreach (capped[i]) begin
      ids.push_back(ring_post(1, session_address(capped[i], SESSION_BURST_LO), BURST));
      ids.push_back(ring_post(1, session_address(capped[i], SESSION_BURST_HI), 0));
      ids.push_back(ring_post(1, session_address(capped[i], SESSION_RATE), BURST));
    end
    foreach (ids[i]) begin
      ring_result(ids[i], 0, executed, value);
    end
    wait_cycles(2 * WALKER_PERIOD + config_latency);
    ids.delete();
    foreach (capped[i]) begin
      ids.push_back(ring_post(1, session_address(capped[i], SESSION_RATE), 1));
      ids.push_back(ring_post(1, session_address(capped[i], SESSION_CONTROL), 1));
    end
    foreach (ids[i]) begin
      ring_result(ids[i], 0, executed, value);
    end
    settle_config();

    // Every capped session kept backlogged
    eg_mode    = READY_RANDOM;
    eg_percent = 90;
    stop_edge  = edge_index + CYCLES;
    while (edge_index < stop_edge) begin
      @(posedge clk);
      for (int p = 0; p < PORTS; p++) begin
        if (stimulus[p].size() < 8) begin
          queue_message(p, (random_range(0, 1) == 0) ? 0 : 3, 16 * random_range(2, 3));
        end
      end
    end

    // Caps off, buckets back to their reset values
    ids.delete();
    foreach (capped[i]) begin
      ids.push_back(ring_post(1, session_address(capped[i], SESSION_CONTROL), 0));
      ids.push_back(ring_post(1, session_address(capped[i], SESSION_RATE), 0));
      ids.push_back(ring_post(1, session_address(capped[i], SESSION_BURST_LO), 8'hff));
      ids.push_back(ring_post(1, session_address(capped[i], SESSION_BURST_HI), 8'h0f));
    end
    foreach (ids[i]) begin
      ring_result(ids[i], 0, executed, value);
    end
    eg_mode = READY_HIGH;
    wait_drained();
  endtask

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
    wait_drained();
    cap_charge_refill();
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
    // passes nothing on. rst_n must stay low for two rising edges of clk,
    // and the synchronized reset then lasts two cycles or more, so that
    // fault cannot be seen at the ports, and no run looks for it. A run with
    // a reset of one cycle would test outside the interface.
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
  // batch as back-to-back frames. The table lists 0x0009 as unmapped, as it
  // was before ALERT_SEEN, so reads there are held to the model instead.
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
        if (access[i] == "rc" || access[i] == "ro" || address[i] == ADDRESS_ALERT_SEEN) begin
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
        if (access[i] == "rc" || access[i] == "ro" || address[i] == ADDRESS_ALERT_SEEN) begin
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
    set_core_period(period);
    @(posedge clk);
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
    set_core_period(nominal);
    @(posedge clk);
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

    // ALERT_SEEN keeps the alert, and the pin with it, until it is cleared
    if (ring_alert !== 1'b1) begin
      model.error("ring_alert fell after the drain while ALERT_SEEN still held the alert");
    end
    check_register(ADDRESS_ALERT_SEEN, "ALERT_SEEN after the drain");
    ring_write(ADDRESS_ALERT_SEEN, 8'hff);
    settle_config();
    wait_ring_cycles(4);
    if (ring_alert !== 1'b0) begin
      model.error("ring_alert stays high after the session drained and ALERT_SEEN was cleared");
    end
    check_register(ADDRESS_ALERT_PORTS, "ALERT_PORTS after the drain");
    check_register(ADDRESS_ALERT_SEEN, "ALERT_SEEN after its clear");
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
  // Run: core_clock
  // ---------------------------------------------------------------------------

  // An executed read carries its register's value, written frames ahead of
  // it included. Where clk stopped or ran slower than READ_PERIOD_NS in the
  // ring cycle after the header left, 0x00 or the value of an earlier read
  // may come instead, and a header that left in the first ring cycle after
  // clk ran again may still see the value from before the writes that
  // waited in the crossing.
  function automatic bit read_may_return(int id, int address, bit [7:0] value, longint stop_ring);
    real    out_ns;
    longint launch;
    bit     spoiled;
    if (value == 8'(shadow_value(address))) begin
      return 1;
    end
    out_ns  = frame_out_ns[id];
    launch  = frame_launch[id];
    spoiled = (spoil_since_ns >= 0.0 && spoil_since_ns <= out_ns + PIN_SKEW_NS);
    foreach (read_spoilers[i]) begin
      if (read_spoilers[i].first_ns <= out_ns + PIN_SKEW_NS &&
          read_spoilers[i].last_ns >= out_ns - RING_PERIOD_NS - PIN_SKEW_NS) begin
        spoiled = 1;
      end
    end
    if (spoiled && (value == 8'h00 || read_value_seen[value])) begin
      return 1;
    end
    if (launch >= restart_ring - 1 && launch <= restart_ring + 1 && shadow_log.exists(address)) begin
      foreach (shadow_log[address][i]) begin
        if (shadow_log[address][i].ring_edge >= stop_ring - 2 && 8'(shadow_log[address][i].value) == value) begin
          return 1;
        end
      end
    end
    return 0;
  endfunction

  // Results of a stream of frames: each answer is held to the interface by
  // the ring monitor, and each executed read to its register here
  task automatic stream_results(int ids[$], int addresses[$], bit writes[$], longint stop_ring, string label);
    bit       executed;
    bit [7:0] value;
    int       done;
    int       refused;
    done    = 0;
    refused = 0;
    foreach (ids[i]) begin
      ring_result(ids[i], -1, executed, value);
      if (frame_status[ids[i]] != FRAME_DONE) begin
        continue;
      end
      if (executed) begin
        done++;
      end
      else begin
        refused++;
      end
      if (!writes[i] && executed && !read_may_return(ids[i], addresses[i], value, stop_ring)) begin
        model.error($sformatf("%s: read of 0x%04h (header out at ring edge %0d) returned 0x%02h, expected 0x%02h",
                              label, addresses[i], frame_launch[ids[i]], value, shadow_value(addresses[i])));
      end
    end
    $display("INFO %s: %0d frames executed, %0d NOT_EXECUTED", label, done, refused);
  endtask

  // Every register of the stream read back once clk has run fast for long
  // enough: an executed write is applied once, and a refused one never
  task automatic stream_read_back(int addresses[$], string label);
    int checked [int];
    wait_ring_cycles(FAST_CLOCK_SEEN + 4);
    wait_cycles(STOP_APPLY_EDGES + config_latency);
    foreach (addresses[i]) begin
      if (!checked.exists(addresses[i])) begin
        checked[addresses[i]] = 1;
        check_register(addresses[i], $sformatf("register written %s", label));
      end
    end
  endtask

  // A write and a read behind it to each of a run of registers, back to back
  function automatic void post_stream(int frames, int first_session, ref int ids[$], ref int addresses[$],
                                      ref bit writes[$]);
    int address;
    for (int i = 0; i < frames / 2; i++) begin
      address = session_address((first_session + i) % SESSIONS, (i % 2 == 0) ? SESSION_RATE : SESSION_BURST_LO);
      ids.push_back(ring_post(1, address, random_range(1, 254)));
      addresses.push_back(address);
      writes.push_back(1);
      ids.push_back(ring_post(0, address, 0));
      addresses.push_back(address);
      writes.push_back(0);
    end
  endfunction

  // clk stops inside a frame of a stream and runs again after the given
  // number of ring cycles. With restart_frames, the stream ends during the
  // stop, and a second stream to the same registers has its first header
  // sampled by the node restart_lag ring cycles before the first ring edge
  // after clk runs again (0: on that edge, 3: sent out on it). A write that
  // waited in the crossing must land ahead of the second stream's.
  task automatic clock_stop_case(int frames, int lead_ring_cycles, real lead_ns, int stop_ring_cycles,
                                 int restart_frames, int restart_lag, int first_session);
    int     ids[$];
    int     addresses[$];
    bit     writes[$];
    longint stop_ring;
    string  label;
    label = $sformatf("stop of %0d ring cycles, %0d ring cycles and %0.1f ns into the stream", stop_ring_cycles,
                      lead_ring_cycles, lead_ns);

    // Messages in flight across the stop
    for (int p = 0; p < PORTS; p++) begin
      queue_message(p, (p + first_session) % S, random_bytes());
    end
    post_stream(frames, first_session, ids, addresses, writes);
    wait_ring_cycles(lead_ring_cycles);
    #(lead_ns);
    stop_core_clock();
    stop_ring = last_rise_ring;
    if (restart_frames > 0) begin
      wait_ring_cycles(stop_ring_cycles - restart_lag - 2);
      while (ring_stimulus.size() > 0) begin
        @(posedge ring_clk);
      end
      #(1.0);

      // The first byte posted here leaves the driver on the next ring edge
      // and is sampled on the one after it
      post_stream(restart_frames, first_session, ids, addresses, writes);
      repeat (restart_lag + 1) @(posedge ring_clk);
      #(1.0);
    end
    else begin
      wait_ring_cycles(stop_ring_cycles);
      #(lead_ns);
    end
    start_core_clock();
    @(posedge clk);
    stream_results(ids, addresses, writes, stop_ring, label);
    foreach (ids[i]) begin
      if (frame_status[ids[i]] != FRAME_DONE) begin
        continue;
      end
      if (frame_header_edge[ids[i]] == restart_ring || frame_launch[ids[i]] == restart_ring) begin
        $display("INFO %0s: %0s whose header was %0s the first ring edge after clk ran again: %0s", label,
                 writes[i] ? "write" : "read", (frame_launch[ids[i]] == restart_ring) ? "sent out on" : "taken on",
                 frame_out_header[ids[i]][5] ? "NOT_EXECUTED" : "executed");
      end
    end
    stream_read_back(addresses, label);
  endtask

  // clk runs at the given period from inside a frame of a stream for the
  // given number of ring cycles, then at its own period again
  task automatic clock_period_case(real period, int frames, int lead_ring_cycles, int slow_ring_cycles,
                                   int first_session);
    int     ids[$];
    int     addresses[$];
    bit     writes[$];
    real    nominal;
    string  label;
    label   = $sformatf("clk at %0.3f ns for %0d ring cycles", period, slow_ring_cycles);
    nominal = period_ns;
    for (int p = 0; p < PORTS; p++) begin
      queue_message(p, (p + first_session) % S, random_bytes());
    end
    post_stream(frames, first_session, ids, addresses, writes);
    wait_ring_cycles(lead_ring_cycles);
    set_core_period(period);
    wait_ring_cycles(slow_ring_cycles);
    set_core_period(nominal);
    stream_results(ids, addresses, writes, 0, label);
    stream_read_back(addresses, label);
  endtask

  task automatic restore_streams();
    int       ids[$];
    bit       executed;
    bit [7:0] value;
    for (int g = 0; g < SESSIONS; g++) begin
      ids.push_back(ring_post(1, session_address(g, SESSION_RATE), 0));
      ids.push_back(ring_post(1, session_address(g, SESSION_BURST_LO), 8'hff));
    end
    foreach (ids[i]) begin
      ring_result(ids[i], 0, executed, value);
    end
  endtask


  // Waits until the given clk edge has passed, and a quarter period more
  task automatic wait_edge(longint edge_number);
    while (edge_index < edge_number) begin
      @(posedge clk);
    end
    #(period_ns / 4.0);
  endtask

  // Queues a message queued now so that its first beat transfers on the
  // given edge: the driver presents a beat queued after edge m on edge m + 1
  // and it transfers on edge m + 2, after the gap.
  function automatic void queue_message_at(int port, int user, int bytes, longint first_edge);
    queue_message(port, user, bytes, int'(first_edge - edge_index - 1));
  endfunction

  // Two writes that waited in the crossing while clk was stopped land in
  // consecutive cycles when it runs again: a MASK of session R, whose
  // re-insertion request loses the pop slot T in which the mask lands, then
  // a MASK of session M, whose long message commits late with an early
  // arrival. Message A is granted in the cycle after T, and M's request
  // overtakes it at the arbiter just as M's mask lands, so the grant offered
  // to the next pop decision is masked and dropped. A must still leave in
  // that pop, ahead of the later head H2. Each trial stops clk one cycle
  // earlier against T, so that the writes land at some trial on T.
  task automatic waiting_writes_meet_pop(int trial, int lead_cycles);
    int       user;
    int       ids[$];
    bit       executed;
    bit [7:0] value;
    longint   pop_slot;
    longint   slot;
    longint   stop_edge;
    int       serial_a;
    int       serial_h2;
    int       position_a;
    int       position_h2;
    user = trial % S;

    // Pop slots from the first beat of a lone message
    queue_message(7, user, 16);
    wait_drained();
    pop_slot = model.departures[model.departures.size() - 1].valid_edge - POP_TO_VALID;
    slot     = pop_slot + 4 * ((edge_index + 80 - pop_slot) / 4 + 1);

    // R1 < H1 < R2 < M < A < H2 by arrival; R1 pops in slot T - 4, H1 in T
    wait_edge(slot - 60);
    queue_message_at(0, user, 16, slot - 13);
    queue_message(0, user, 16);
    queue_message_at(1, user, 16, slot - 12);
    queue_message(1, user, 16, 6);
    serial_h2 = sent_serial - 1;
    queue_message_at(3, user, 64, slot - 9);
    queue_message_at(2, user, 16, slot - 5);
    serial_a  = sent_serial - 1;

    // The writes go out about three ring cycles before the stop, so that the
    // node answers them while clk is stopped
    stop_edge = slot - trial;
    wait_edge(stop_edge - lead_cycles);
    ids.push_back(ring_post(1, session_address(0 * S + user, SESSION_CONTROL), 2));
    ids.push_back(ring_post(1, session_address(3 * S + user, SESSION_CONTROL), 2));
    wait_edge(stop_edge);
    stop_core_clock();
    wait_ring_cycles(12);
    start_core_clock();
    foreach (ids[i]) begin
      ring_result(ids[i], -1, executed, value);
    end
    if (frame_out_header[ids[0]][5] || frame_out_header[ids[1]][5]) begin
      $display("INFO waiting writes: a write came back NOT_EXECUTED");
    end
    wait_drained();
    ring_write(session_address(0 * S + user, SESSION_CONTROL), 0);
    ring_write(session_address(3 * S + user, SESSION_CONTROL), 0);
    settle_config();
    wait_drained();
    position_a  = -1;
    position_h2 = -1;
    foreach (model.departures[i]) begin
      if (model.departures[i].words[0][63:48] == 16'(serial_a)) begin
        position_a = i;
      end
      if (model.departures[i].words[0][63:48] == 16'(serial_h2)) begin
        position_h2 = i;
      end
    end
    $display("INFO waiting writes: stop %0d cycles before slot %0d, writes out %0d cycles before it, A left %0s H2",
             slot - stop_edge, slot, lead_cycles, (position_a < position_h2) ? "ahead of" : "behind");
  endtask

  // A crossing that took itself for full after a single waiting write would
  // answer NOT_EXECUTED only inside the bounds of a stop, where either
  // answer may come, and would still apply every write that it answered as
  // executed, so no run can see it.
  task automatic test_core_clock();
    // Stops inside a stream, at every byte of a frame and both phases of a
    // ring cycle, short and long
    clock_stop_case(16, 5, 2.0, 24, 0, 0, 0);
    clock_stop_case(16, 10, 7.0, 40, 0, 0, 8);
    clock_stop_case(16, 15, 4.5, 14, 0, 0, 16);
    clock_stop_case(16, 20, 9.0, 60, 0, 0, 24);

    // Stops with frames that meet the first ring cycle after clk returns,
    // long enough to be seen, and too short to be seen
    for (int lag = 0; lag < 6; lag++) begin
      clock_stop_case(4, 3 + lag, 1.0 + 1.5 * lag, 30, 6, lag, 4 * lag);
    end
    for (int lag = 0; lag < 6; lag++) begin
      clock_stop_case(6, 2 + lag, 8.5 - 1.5 * lag, 5 + lag, 4, lag, 4 * lag + 2);
    end

    // Slowed inside a stream: to either answer, to NOT_EXECUTED with good
    // reads, and below the read limit
    clock_period_case(1.31, 16, 6, 40, 32);
    clock_period_case(1.40, 16, 9, 40, 36);
    clock_period_case(1.70, 16, 13, 40, 40);
    clock_period_case(2.50, 12, 2, 24, 44);
    restore_streams();
    for (int trial = 0; trial < 20; trial++) begin
      waiting_writes_meet_pop(trial % 10, (trial < 10) ? 30 : 25);
    end
    end_of_test();
  endtask

  // ---------------------------------------------------------------------------
  // Run: slots_and_grants
  // ---------------------------------------------------------------------------

  // A threshold that lets a session reach all of its slots: off, or a value
  // above the slot count
  function automatic int open_threshold(int session);
    return (session % 2 == 0) ? 0 : K + 1 + (session / 2) % (16 - K - 1);
  endfunction

  // Every session fills its slots behind a stalled egress, so that only the
  // full compare stops it, and takes two messages more, which are dropped.
  // The fillers hold every egress credit, so nothing is popped meanwhile.
  // The fillers' own sessions are left out, because their slots come back
  // while their messages still wait in the egress FIFO.
  task automatic full_sessions();
    localparam int FILLER_PORT = PORTS - 1;
    int       ids[$];
    int       addresses[$];
    bit       executed;
    bit [7:0] value;
    bit [7:0] drops_before [PORTS];
    int       filled [PORTS];

    for (int p = 0; p < PORTS; p++) begin
      ids.push_back(ring_post(0, PORT_BASE + 16 * p + PORT_NO_SLOT, 0));
    end
    foreach (ids[i]) begin
      ring_result(ids[i], 0, executed, drops_before[i]);
    end
    ids.delete();
    for (int g = 0; g < SESSIONS; g++) begin
      ids.push_back(ring_post(1, session_address(g, SESSION_THRESHOLD), open_threshold(g)));
    end
    foreach (ids[i]) begin
      ring_result(ids[i], 0, executed, value);
    end
    settle_config();
    stall_egress_full(FILLER_PORT);

    for (int p = 0; p < PORTS; p++) begin
      filled[p] = (p == FILLER_PORT) ? S - 3 : S;
    end
    for (int n = 0; n < K + 2; n++) begin
      for (int p = 0; p < PORTS; p++) begin
        for (int s = S - filled[p]; s < S; s++) begin
          queue_message(p, s, (n % 3 == 2) ? 24 : 16);
        end
      end
    end
    wait_ingress_idle();
    wait_cycles(30);

    // Slots held and drops counted
    ids.delete();
    for (int p = 0; p < PORTS; p++) begin
      for (int s = S - filled[p]; s < S; s++) begin
        addresses.push_back(session_address(p * S + s, SESSION_STATUS));
        ids.push_back(ring_post(0, session_address(p * S + s, SESSION_STATUS), 0));
      end
    end
    foreach (ids[i]) begin
      ring_result(ids[i], 0, executed, value);
      check_register_value(addresses[i], "STATUS of a full session", value);
      if (value[7:4] != K) begin
        model.error($sformatf("session %0d holds %0d slots after %0d messages, expected all %0d",
                              (addresses[i] - SESSION_BASE) / 8, value[7:4], K + 2, K));
      end
    end
    ids.delete();
    for (int p = 0; p < PORTS; p++) begin
      ids.push_back(ring_post(0, PORT_BASE + 16 * p + PORT_NO_SLOT, 0));
    end
    foreach (ids[i]) begin
      ring_result(ids[i], 0, executed, value);
      if (value != 8'(drops_before[i] + 2 * filled[i])) begin
        model.error($sformatf("DROP_NO_SLOT of port %0d went from %0d to %0d, expected %0d drops",
                              i, drops_before[i], value, 2 * filled[i]));
      end
    end

    // Port 0 keeps offering while the egress drains the full sessions
    for (int n = 0; n < 4; n++) begin
      for (int s = 0; s < S; s++) begin
        queue_message(0, s, 16);
      end
    end
    wait_cycles(6);
    eg_mode = READY_HIGH;
    wait_drained();

    ids.delete();
    for (int g = 0; g < SESSIONS; g++) begin
      ids.push_back(ring_post(1, session_address(g, SESSION_THRESHOLD), K - 1));
    end
    foreach (ids[i]) begin
      ring_result(ids[i], 0, executed, value);
    end
    settle_config();
  endtask

  // Caps a session at one token a visit and finds the walker's visits to
  // it: of two messages back to back, the second waits for a visit, and its
  // pop follows that visit by 4 to 7 cycles. The result lies 0 to 3 cycles
  // after a visit.
  task automatic find_visit(int session, output longint visit);
    int       ids[$];
    bit       executed;
    bit [7:0] value;
    ids.push_back(ring_post(1, session_address(session, SESSION_RATE), 1));
    ids.push_back(ring_post(1, session_address(session, SESSION_BURST_LO), 1));
    ids.push_back(ring_post(1, session_address(session, SESSION_BURST_HI), 0));
    ids.push_back(ring_post(1, session_address(session, SESSION_CONTROL), 1));
    foreach (ids[i]) begin
      ring_result(ids[i], 0, executed, value);
    end
    settle_config();
    wait_cycles(WALKER_PERIOD + 8);
    queue_message(session / S, session % S, 16);
    queue_message(session / S, session % S, 16);
    wait_drained();
    visit = model.departures[model.departures.size() - 1].valid_edge - POP_TO_VALID - 4;
  endtask

  // The walker releases a held head in the cycle in which a 64-byte message
  // of port 1, which arrived two cycles before the head, commits, so that
  // the walker's request and the port's meet at the insert arbiter with
  // different times and equal ages. The model holds the egress to arrival
  // order whatever ranks the two drew. The capped session spends the token
  // of the visit before on a message of its own, so that the head is held
  // until the visit.
  task automatic walker_meets_commit(int session, longint visit_phase, int offset);
    longint visit;
    longint first;
    visit = visit_phase + WALKER_PERIOD * ((edge_index + 60 - visit_phase) / WALKER_PERIOD + 1);
    wait_edge(visit - 44);
    queue_message(session / S, session % S, 16);
    first = visit - 11 + offset;
    queue_message_at(1, 0, 64, first);
    queue_message_at(session / S, session % S, 16, first + 2);
    wait_drained();
  endtask

  // The walker visits four consecutive sessions in consecutive cycles, so
  // that they take the four phases of the pop slots in turn, and the offsets
  // cover the 0 to 3 cycles by which a visit is known. The two requests
  // thus meet in every phase, and with new ranks in each round.
  task automatic walker_release_order();
    longint   visit;
    int       ids[$];
    bit       executed;
    bit [7:0] value;
    for (int session = 2 * S; session < 2 * S + 4; session++) begin
      find_visit(session, visit);
      for (int round = 0; round < 4; round++) begin
        for (int offset = -2; offset < 4; offset++) begin
          walker_meets_commit(session, visit, offset);
        end
      end
      ids.delete();
      ids.push_back(ring_post(1, session_address(session, SESSION_CONTROL), 0));
      ids.push_back(ring_post(1, session_address(session, SESSION_RATE), 0));
      ids.push_back(ring_post(1, session_address(session, SESSION_BURST_LO), 'hff));
      ids.push_back(ring_post(1, session_address(session, SESSION_BURST_HI), 'h0f));
      foreach (ids[i]) begin
        ring_result(ids[i], 0, executed, value);
      end
      settle_config();
    end
  endtask

  task automatic test_slots_and_grants();
    full_sessions();
    walker_release_order();
    end_of_test();
  endtask

  // ---------------------------------------------------------------------------
  // Run: alert_seen
  // ---------------------------------------------------------------------------

  // ring_alert is held to the model at every ring edge while the run checks
  // it: high while ALERT_SEEN surely holds a bit, low while no alert may be
  // up and no bit may be set. The pin at a ring edge shows alert_any as the
  // first flop of its synchronizer took it two edges earlier, so the model
  // is asked about the core cycles of the three ring cycles before the edge.
  // The pin is not held for eight ring edges after a ring reset.
  bit     alert_pin_checks = 0;
  bit     alert_pin_rose   = 0;
  int     alert_pin_high   = 0;
  int     alert_pin_low    = 0;
  longint ring_core_edge [16] = '{default: 0};

  always @(posedge ring_clk) begin
    if (clocks_running) begin
      ring_core_edge[ring_edge_index & 15] = edge_index;
      if (ring_alert === 1'b1) begin
        alert_pin_rose = 1;
      end
      if (alert_pin_checks && ring_edge_index > 8 && ring_rst_n === 1'b1 && !ring_reset_in(1, 8)) begin
        check_alert_pin();
      end
    end
  end

  function automatic void check_alert_pin();
    longint   first;
    longint   last;
    bit [7:0] must;
    bit [7:0] may;
    bit [7:0] unused;
    first = ring_core_edge[(ring_edge_index - 3) & 15];
    last  = ring_core_edge[(ring_edge_index - 1) & 15] + 1;
    model.seen_range(first, last, must, unused);
    model.seen_range(first - 2, last, unused, may);
    if (must != 0) begin
      alert_pin_high++;
      if (ring_alert !== 1'b1) begin
        model.error($sformatf("ring_alert is %b while ALERT_SEEN surely holds 0x%02h (core edges %0d to %0d)",
                              ring_alert, must, first, last));
      end
    end
    else if (may == 0) begin
      alert_pin_low++;
      if (ring_alert !== 1'b0) begin
        model.error($sformatf("ring_alert is %b with no alert up and ALERT_SEEN clear (core edges %0d to %0d)",
                              ring_alert, first - 2, last));
      end
    end
  endfunction

  // ALERT_SEEN read and held to the model. The scenario's own value must be
  // the only one that the model allows, so that no check goes soft unseen.
  task automatic seen_read(bit [7:0] expected, string name, output bit [7:0] value);
    bit [7:0] must;
    bit [7:0] may;
    ring_read(ADDRESS_ALERT_SEEN, value);
    check_register_value(ADDRESS_ALERT_SEEN, name, value);
    model.seen_range(frame_header_core[result_frame], frame_data_core[result_frame], must, may);
    if (must != expected || may != expected) begin
      model.error($sformatf("%s: the run expects ALERT_SEEN 0x%02h, and the model requires 0x%02h and allows 0x%02h",
                            name, expected, must, may));
    end
  endtask

  task automatic seen_expect(bit [7:0] expected, string name);
    bit [7:0] value;
    seen_read(expected, name, value);
  endtask

  task automatic clear_seen(bit [7:0] bits);
    ring_write(ADDRESS_ALERT_SEEN, bits);
    settle_config();
  endtask

  task automatic set_threshold(int session, int value);
    ring_write(session_address(session, SESSION_THRESHOLD), value);
    settle_config();
  endtask

  // A 16-byte message of a session whose threshold is one, with the egress
  // free: its alert lasts from its commit to its pop
  task automatic short_alert(int port, int user);
    queue_message(port, user, 16);
    wait_drained();
  endtask

  // Sessions p * S + p % S keep a threshold of one from here on. The egress
  // stalls take their fillers from sessions 0 to 2 of ports 3 to 5, none of
  // which is among them.
  task automatic seen_each_port();
    int       ids[$];
    bit       executed;
    bit [7:0] value;
    bit [7:0] expected;
    for (int p = 0; p < PORTS; p++) begin
      ids.push_back(ring_post(1, session_address(p * S + p % S, SESSION_THRESHOLD), 1));
    end
    foreach (ids[i]) begin
      ring_result(ids[i], 0, executed, value);
    end
    settle_config();
    seen_expect(8'h00, "ALERT_SEEN before any alert");

    // One short alert of each port in turn, read between them
    expected = 0;
    for (int p = 0; p < PORTS; p++) begin
      short_alert(p, p % S);
      expected[p] = 1;
      seen_expect(expected, $sformatf("ALERT_SEEN after a short alert of port %0d", p));
      check_register(ADDRESS_ALERT_PORTS, $sformatf("ALERT_PORTS after a short alert of port %0d", p));
    end
  endtask

  // Writes of 0 leave bits set and writes of 1 clear them, bit by bit, and
  // writes to every address one bit away from 0x0009 leave the register
  task automatic seen_write_bits();
    int       neighbours[$];
    int       ids[$];
    bit       executed;
    bit [7:0] value;
    bit [7:0] written[6];
    bit [7:0] left[6];
    for (int b = 0; b < 16; b++) begin
      neighbours.push_back(ADDRESS_ALERT_SEEN ^ (1 << b));
    end
    foreach (neighbours[i]) begin
      ids.push_back(ring_post(1, neighbours[i], 8'hff));
    end
    foreach (ids[i]) begin
      ring_result(ids[i], 0, executed, value);
    end
    settle_config();
    seen_expect(8'hff, "ALERT_SEEN after writes to its neighbours");
    ids.delete();
    foreach (neighbours[i]) begin
      ids.push_back(ring_post(0, neighbours[i], 0));
    end
    foreach (ids[i]) begin
      ring_result(ids[i], 0, executed, value);
      check_register_value(neighbours[i], $sformatf("register 0x%04h beside ALERT_SEEN", neighbours[i]), value);
    end

    written = '{8'h00, 8'h01, 8'h12, 8'h24, 8'h48, 8'h80};
    left    = '{8'hff, 8'hfe, 8'hec, 8'hc8, 8'h80, 8'h00};
    foreach (written[i]) begin
      clear_seen(written[i]);
      seen_expect(left[i], $sformatf("ALERT_SEEN after a write of 0x%02h", written[i]));
    end
  endtask

  // Alerts shorter than a ring cycle. Session 1 * S + 4 has a threshold of
  // two, and of two 16-byte messages the second completes about when the
  // first is popped, so that the alert lasts from no cycle to a few. Each
  // gap is tried from every core cycle of a ring cycle, so that some alerts
  // fall between two ring edges. An alert, however short, must set bit 1,
  // and ring_alert must rise and stay high until the bit is cleared; without
  // an alert the pin stays low.
  task automatic seen_short_pulse(int first_gap, int last_gap);
    int       set_trials;
    int       open_trials;
    bit [7:0] value;
    bit [7:0] must;
    bit [7:0] may;
    set_threshold(1 * S + 4, 2);
    set_trials  = 0;
    open_trials = 0;
    for (int gap = first_gap; gap <= last_gap; gap++) begin
      for (int phase = 0; phase < 9; phase++) begin
        @(posedge ring_clk);
        wait_cycles(phase);
        alert_pin_rose = 0;
        queue_message(1, 4, 16);
        queue_message(1, 4, 16, gap);
        wait_drained();
        wait_ring_cycles(4);
        ring_read(ADDRESS_ALERT_SEEN, value);
        check_register_value(ADDRESS_ALERT_SEEN, $sformatf("ALERT_SEEN after two messages with a gap of %0d cycles", gap), value);
        model.seen_range(frame_header_core[result_frame], frame_data_core[result_frame], must, may);
        if ((may & ~8'h02) != 0) begin
          model.error($sformatf("the run expects only bit 1 of ALERT_SEEN to be open, and the model allows 0x%02h", may));
        end
        open_trials += (must != may);
        if (value[1] != alert_pin_rose) begin
          model.error($sformatf("ALERT_SEEN bit 1 is %0d after two messages with a gap of %0d cycles, but ring_alert %s",
                                value[1], gap, alert_pin_rose ? "rose" : "stayed low"));
        end
        if (value[1]) begin
          set_trials++;
          if (ring_alert !== 1'b1) begin
            model.error("ring_alert fell before ALERT_SEEN was cleared");
          end
          clear_seen(8'h02);
          wait_ring_cycles(4);
          if (ring_alert !== 1'b0) begin
            model.error("ring_alert stays high after ALERT_SEEN was cleared");
          end
        end
      end
    end
    $display("INFO short alerts: bit 1 set in %0d of %0d trials, %0d of them open in the model", set_trials,
             9 * (last_gap - first_gap + 1), open_trials);
    set_threshold(1 * S + 4, K - 1);
    seen_expect(8'h00, "ALERT_SEEN after the short alerts");
  endtask

  // Write-back of a value read. A bit read as 1 is cleared, and a later
  // alert of its port that has ended by then is merged into the one read.
  // A bit read as 0 stays set by an alert that rises before the write-back,
  // or while it is under way.
  task automatic seen_write_back();
    int       id;
    bit       executed;
    bit [7:0] value;
    bit [7:0] first_read;

    short_alert(5, 5);
    seen_read(8'h20, "ALERT_SEEN after a first alert of port 5", first_read);
    short_alert(5, 5);
    clear_seen(first_read);
    seen_expect(8'h00, "ALERT_SEEN after a write-back that merges a second alert of port 5");

    short_alert(2, 2);
    seen_read(8'h04, "ALERT_SEEN with port 2 read as set", first_read);
    short_alert(6, 0);
    clear_seen(first_read);
    seen_expect(8'h40, "ALERT_SEEN after a write-back with port 6 read as clear");

    // The message of port 7 completes about ten core cycles after the ring
    // edge that samples the write-back's data byte, inside its window
    short_alert(2, 2);
    seen_read(8'h44, "ALERT_SEEN with ports 2 and 6 read as set", first_read);
    id = ring_post(1, ADDRESS_ALERT_SEEN, first_read);
    while (!frame_header_edge.exists(id)) begin
      @(posedge clk);
    end
    queue_message(7, 7 % S, 16, 33);
    ring_result(id, 0, executed, value);
    wait_drained();
    settle_config();
    seen_expect(8'h80, "ALERT_SEEN after a write-back with port 7 read as clear while its alert rose");
    clear_seen(8'h80);
    seen_expect(8'h00, "ALERT_SEEN after the write-backs");
  endtask

  // A clear while an alert stays up leaves the bit set: a persistent alert
  // sets its bit in every cycle, so its clear meets a set in the same cycle.
  // Then alerts that rise while a clear of their own bit is under way, one
  // port each, from the start of the clear's window to its middle. A set that
  // meets the clear in its last cycle, which alone shows which one wins,
  // cannot be aimed at from the ports.
  task automatic seen_clear_while_up();
    int       ports[6];
    int       ids[$];
    bit       executed;
    bit [7:0] value;
    set_threshold(3 * S + 2, 2);
    stall_egress_full(5);
    queue_message(3, 2, 16);
    queue_message(3, 2, 16);
    wait_ingress_idle();
    wait_cycles(40);
    check_register(ADDRESS_ALERT_PORTS, "ALERT_PORTS with port 3 at its threshold");
    seen_expect(8'h08, "ALERT_SEEN with port 3 at its threshold");
    clear_seen(8'hff);
    check_register(ADDRESS_ALERT_PORTS, "ALERT_PORTS after the clear");
    seen_expect(8'h08, "ALERT_SEEN cleared while the alert of port 3 stays up");

    ports = '{0, 1, 2, 4, 6, 7};
    foreach (ports[i]) begin
      ids.delete();
      ids.push_back(ring_post(1, ADDRESS_ALERT_SEEN, 1 << ports[i]));
      while (!frame_header_edge.exists(ids[0])) begin
        @(posedge clk);
      end
      queue_message(ports[i], ports[i] % S, 16, 24 + 2 * i);
      ring_result(ids[0], 0, executed, value);
      wait_ingress_idle();
      settle_config();
    end
    wait_cycles(20);
    check_register(ADDRESS_ALERT_PORTS, "ALERT_PORTS with seven ports at their thresholds");
    seen_expect(8'hdf, "ALERT_SEEN after clears that met rising alerts");

    eg_mode = READY_HIGH;
    wait_drained();
    set_threshold(3 * S + 2, K - 1);
    clear_seen(8'hff);
    seen_expect(8'h00, "ALERT_SEEN after the drain");
  endtask

  // A bit set before a mask stays until cleared, and a masked session at
  // its threshold raises no alert and sets no bit, also when a message of it
  // is offered and dropped. Unmasked, it sets the bit again.
  task automatic seen_masked();
    int session;
    session = 0 * S + 3;
    set_threshold(session, 2);
    stall_egress_full(4);
    queue_message(0, 3, 16);
    queue_message(0, 3, 16);
    wait_ingress_idle();
    wait_cycles(40);
    check_register(ADDRESS_ALERT_PORTS, "ALERT_PORTS with port 0 at its threshold");
    seen_expect(8'h01, "ALERT_SEEN with port 0 at its threshold");

    ring_write(session_address(session, SESSION_CONTROL), 2);
    settle_config();
    wait_cycles(20);
    check_register(ADDRESS_ALERT_PORTS, "ALERT_PORTS with the session masked");
    seen_expect(8'h01, "ALERT_SEEN set before the mask");
    queue_message(0, 3, 16);
    wait_ingress_idle();
    wait_cycles(20);
    clear_seen(8'h01);
    seen_expect(8'h00, "ALERT_SEEN cleared with the session masked at its threshold");
    wait_ring_cycles(4);
    if (ring_alert !== 1'b0) begin
      model.error("ring_alert is high with the only session at its threshold masked and ALERT_SEEN clear");
    end

    ring_write(session_address(session, SESSION_CONTROL), 0);
    settle_config();
    wait_cycles(20);
    check_register(ADDRESS_ALERT_PORTS, "ALERT_PORTS with the session unmasked");
    seen_expect(8'h01, "ALERT_SEEN with the session unmasked");
    eg_mode = READY_HIGH;
    wait_drained();
    set_threshold(session, K - 1);
    clear_seen(8'h01);
    seen_expect(8'h00, "ALERT_SEEN after the unmasked session drained");
  endtask

  // A core reset in mid-traffic, with reads of ALERT_SEEN across its start
  // and frames from the first ring cycle after it ends. The reads that
  // overlap the start may return the old value, the reset value or 0x00,
  // which the model allows; the later ones find the register cleared, but
  // for new alerts. The reset is asserted on an edge on which no port offers
  // a last beat.
  task automatic seen_core_reset(int cycles);
    int       ids[$];
    int       search;
    bit       executed;
    bit [7:0] value;
    for (int i = 0; i < 3; i++) begin
      ids.push_back(ring_post(0, ADDRESS_ALERT_SEEN, 0));
    end
    wait_ring_cycles(5);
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
    repeat (cycles) @(posedge clk);
    #(period_ns / 4.0);
    rst_n = 1;
    foreach (ids[i]) begin
      ring_result(ids[i], -1, executed, value);
      if (executed) begin
        check_register_value(ADDRESS_ALERT_SEEN, "ALERT_SEEN read across the start of a core reset", value);
      end
    end
    shadow_reset();

    @(posedge ring_clk);
    ids.delete();
    ids.push_back(ring_post(0, ADDRESS_ALERT_SEEN, 0));
    ids.push_back(ring_post(0, ADDRESS_ALERT_PORTS, 0));
    ids.push_back(ring_post(0, ADDRESS_ALERT_SEEN, 0));
    foreach (ids[i]) begin
      ring_result(ids[i], -1, executed, value);
      if (i == 0) begin
        $display("INFO ALERT_SEEN read in the first ring cycle after the core reset: %s",
                 executed ? "executed" : "not executed");
      end
      if (executed && i != 1) begin
        check_register_value(ADDRESS_ALERT_SEEN, "ALERT_SEEN read right after the core reset", value);
      end
    end
  endtask

  // A ring reset alone keeps ALERT_SEEN and, once its synchronizer runs
  // again, ring_alert; a core reset in mid-traffic clears it
  task automatic seen_resets();
    short_alert(1, 1);
    short_alert(4, 4);
    seen_expect(8'h12, "ALERT_SEEN before a ring reset");
    ring_reset_pulse(2);
    wait_ring_cycles(8);
    seen_expect(8'h12, "ALERT_SEEN after a ring reset alone");
    if (ring_alert !== 1'b1) begin
      model.error("ring_alert is low after a ring reset while ALERT_SEEN holds bits");
    end

    start_feeders(0, 8'hff, 100, 40, 0, 8'h55);
    wait_cycles(400);
    seen_core_reset(20);
    wait_cycles(400);
    stop_feeders();
    wait_drained();
    wait_ring_cycles(6);
    seen_expect(8'h00, "ALERT_SEEN after a core reset in mid-traffic");
    if (ring_alert !== 1'b0) begin
      model.error("ring_alert is high after a core reset with no alert since");
    end
  endtask

  task automatic test_alert_seen();
    alert_pin_checks = 1;
    seen_each_port();
    seen_write_bits();
    seen_short_pulse(3, 7);
    seen_write_back();
    seen_clear_while_up();
    seen_masked();
    seen_resets();
    $display("INFO ring_alert held high at %0d ring edges and low at %0d", alert_pin_high, alert_pin_low);
    if (alert_pin_high == 0 || alert_pin_low == 0) begin
      model.error("ring_alert was never held to a level");
    end
    end_of_test();
  endtask

  // ---------------------------------------------------------------------------
  // Run: stamp_gaps
  // ---------------------------------------------------------------------------

  bit stamp_heads [PORTS] = '{default: 0};

  // Three ports stream 24-byte messages one beat out of step with each
  // other, so that one of them offers a first beat in every cycle, and
  // time_in_valid is low for the given number of cycles. The run keeps the
  // egress stalled full, so that no bank read holds a write buffer, and every
  // session of the three ports gets its head first, so that the stream's
  // commits are only counted and never wait for the insert arbiter. tready
  // then follows the chip-time copies alone. While time_in_valid is low,
  // time_in is half a strobe period away from the running time. Its bits
  // from AGE_STROBE_BIT up are those of the running time, so that the hub's
  // copy keeps its age boundaries.
  task automatic stamp_gap(int cycles, int base);
    longint unsigned running;
    longint          gap_edge;
    longint          ready_edge;
    longint          first_after;
    int              to_boundary;
    bit              loading;

    // Heads first, which wait for the insert arbiter
    loading = 0;
    for (int q = 0; q < 3; q++) begin
      if (!stamp_heads[base + q]) begin
        stamp_heads[base + q] = 1;
        loading               = 1;
        for (int s = 0; s < S; s++) begin
          queue_message(base + q, s, 16);
        end
      end
    end
    if (loading) begin
      wait_ingress_idle();
      wait_cycles(60);
    end

    // Spells stay clear of age boundaries, which gap_boundary covers
    to_boundary = (1 << AGE_STROBE_BIT) - int'(drive_time_in[AGE_STROBE_BIT-1:0]);
    if (to_boundary < 256) begin
      wait_cycles(to_boundary + 16);
    end

    for (int q = 0; q < 3; q++) begin
      ready_exact[base + q] = 1;
      for (int n = 0; n < 6; n++) begin
        queue_message(base + q, n % S, 24, (n == 0) ? q : 0);
      end
    end
    wait_cycles(4);

    @(posedge clk);
    running  = drive_time_in;
    gap_edge = edge_index;
    for (int k = 0; k < cycles; k++) begin
      if (k > 0) begin
        @(posedge clk);
      end
      replacement_time = (running + longint'(k)) ^ (64'd1 << (AGE_STROBE_BIT - 1));
      invalid_times[TIME_BITS'(replacement_time)] = 1;
      time_replaced = 1;
      if (k == 0) begin
        #(period_ns / 4.0);
        dut_time_in_valid = 0;
      end
    end
    @(posedge clk);
    time_replaced = 0;
    #(period_ns / 4.0);
    dut_time_in_valid = 1;
    wait_ingress_idle();
    wait_cycles(8);
    for (int q = 0; q < 3; q++) begin
      ready_exact[base + q] = 0;
    end

    // The three ports wait with a beat from the cycle in which tready falls,
    // so the one holding a first beat must transfer it on the first edge at
    // which tready may be high again
    while (model.valid_at(gap_edge)) begin
      gap_edge++;
    end
    ready_edge = gap_edge + STAMP_DEPTH + cycles;
    while (!model.ready_allowed(ready_edge)) begin
      ready_edge++;
    end
    first_after = -1;
    foreach (model.messages[i]) begin
      if (model.messages[i].port >= base && model.messages[i].port < base + 3 &&
          model.messages[i].first_edge >= gap_edge + STAMP_DEPTH - 1 &&
          (first_after < 0 || model.messages[i].first_edge < first_after)) begin
        first_after = model.messages[i].first_edge;
      end
    end
    $display("INFO time_in_valid low for %0d cycles from edge %0d: next first beat on in%0d to in%0d at edge %0d, copies valid for edge %0d on",
             cycles, gap_edge, base, base + 2, first_after, ready_edge);
    if (first_after != ready_edge) begin
      model.error($sformatf("after %0d cycles of invalid chip time, in%0d to in%0d took their next first beat at edge %0d, expected edge %0d",
                            cycles, base, base + 2, first_after, ready_edge));
    end
  endtask

  // Ports 3 to 5 and 5 to 7 share port 5, whose sessions thus hold at most
  // seven messages each, below the threshold of K - 1 left at reset
  task automatic test_stamp_gaps();
    int bases[3] = '{0, 3, 5};
    stall_egress_full(0);
    for (int cycles = 3; cycles <= 12; cycles++) begin
      stamp_gap(cycles, bases[cycles % 3]);
    end
    $display("INFO %0d times driven on time_in while time_in_valid was low", invalid_times.num());
    end_of_test();
  endtask

  // ---------------------------------------------------------------------------
  // Run: drop_precedence
  // ---------------------------------------------------------------------------

  int       drop_kinds [3] = '{PORT_MALFORMED, PORT_MASKED, PORT_NO_SLOT};
  bit [7:0] drop_counts [3];

  // The three drop counters of a port, read back to back and held to the
  // model as well
  task automatic read_drops(int port, string label);
    int       ids[3];
    bit       executed;
    bit [7:0] value;
    foreach (drop_kinds[i]) begin
      ids[i] = ring_post(0, PORT_BASE + 16 * port + drop_kinds[i], 0);
    end
    foreach (drop_kinds[i]) begin
      ring_result(ids[i], 0, executed, value);
      check_register_value(PORT_BASE + 16 * port + drop_kinds[i],
                           $sformatf("%s of port %0d %s", counter_name(drop_kinds[i]), port, label), value);
      drop_counts[i] = value;
    end
  endtask

  // Each kind of tests/cases/malformed_precedence.txt is sent alone to the
  // session, with the port idle before and after it, and must count as
  // malformed only. A well-formed message then counts as the session's own
  // drop, which shows that the session stayed masked or full.
  task automatic malformed_to_dropped(int port, int user, int own_kind, string target);
    string    line;
    string    kind;
    int       beats;
    int       last_keep;
    int       bad_beat;
    int       bad_keep;
    int       user_change;
    int       rows;
    int       first_serial;
    bit [7:0] counts_before [3];
    int       expected [3];
    rows = 0;
    wait_ingress_idle();
    wait_cycles(12);
    read_drops(port, $sformatf("before the messages to the %s session", target));
    if (!open_case("malformed_precedence.txt")) begin
      return;
    end
    while (case_line(line)) begin
      if ($sscanf(line, "%s %d %h %d %h %d", kind, beats, last_keep, bad_beat, bad_keep, user_change) != 6) begin
        model.error($sformatf("unreadable line in malformed_precedence.txt: %s", line));
        continue;
      end
      counts_before = drop_counts;
      first_serial  = model.messages.size();
      queue_malformed(port, user, beats, 8'(last_keep), bad_beat, 8'(bad_keep), user_change);
      wait_ingress_idle();
      wait_cycles(12);
      if (model.messages.size() != first_serial + 1 || !model.messages[first_serial].malformed) begin
        model.error($sformatf("%s to the %s session of port %0d was not taken as one malformed message", kind, target,
                              port));
      end
      read_drops(port, $sformatf("after %s to the %s session", kind, target));
      if (drop_counts[0] != counts_before[0] + 8'd1 || drop_counts[1] != counts_before[1] ||
          drop_counts[2] != counts_before[2]) begin
        model.error($sformatf("%s to the %s session of port %0d moved DROP_MALFORMED by %0d, DROP_MASKED by %0d and DROP_NO_SLOT by %0d, expected 1, 0 and 0",
                              kind, target, port, 8'(drop_counts[0] - counts_before[0]),
                              8'(drop_counts[1] - counts_before[1]), 8'(drop_counts[2] - counts_before[2])));
      end
      rows++;
    end

    counts_before = drop_counts;
    queue_message(port, user, 16);
    wait_ingress_idle();
    wait_cycles(12);
    read_drops(port, $sformatf("after a well-formed message to the %s session", target));
    foreach (drop_kinds[i]) begin
      expected[i] = int'(counts_before[i]) + ((drop_kinds[i] == own_kind) ? 1 : 0);
      if (drop_counts[i] != 8'(expected[i])) begin
        model.error($sformatf("a well-formed message to the %s session of port %0d moved %s from %0d to %0d, expected %0d",
                              target, port, counter_name(drop_kinds[i]), counts_before[i], drop_counts[i], expected[i]));
      end
    end
    $display("INFO %0d malformed kinds sent to the %s session of port %0d", rows, target, port);
  endtask

  // Session 2 of port 1 is masked, and session 1 of port 2 holds all of its
  // slots behind a stalled egress with its threshold off
  task automatic test_drop_precedence();
    int       masked;
    int       full;
    bit [7:0] status;
    masked = 1 * S + 2;
    full   = 2 * S + 1;
    ring_write(session_address(masked, SESSION_CONTROL), 2);
    ring_write(session_address(full, SESSION_THRESHOLD), 0);
    settle_config();
    stall_egress_full(5);
    for (int i = 0; i < K; i++) begin
      queue_message(2, 1, 16);
    end
    wait_ingress_idle();
    wait_cycles(30);
    ring_read(session_address(full, SESSION_STATUS), status);
    check_register_value(session_address(full, SESSION_STATUS), "STATUS of the full session", status);
    if (status[7:4] != K) begin
      model.error($sformatf("the full session holds %0d slots, expected %0d", status[7:4], K));
    end

    malformed_to_dropped(1, 2, PORT_MASKED, "masked");
    malformed_to_dropped(2, 1, PORT_NO_SLOT, "full");

    ring_write(session_address(masked, SESSION_CONTROL), 0);
    ring_write(session_address(full, SESSION_THRESHOLD), K - 1);
    settle_config();
    end_of_test();
  endtask

  // ---------------------------------------------------------------------------
  // Run: saturated_order
  // ---------------------------------------------------------------------------

  // Chip time advances by a number of equal steps, one a cycle
  task automatic step_time(int steps, longint unsigned step);
    repeat (steps) begin
      @(posedge clk);
      time_step <= step;
    end
    @(posedge clk);
    time_step <= 1;
  endtask

  // Chip time moves about 64 ticks past the next age boundary in steps of
  // at most 2^20 ticks. The steps are planned once, because Verilator can
  // apply a step at the very edge after which the bench writes it, and a
  // loop that reads time_in back then lands off the boundary.
  task automatic step_to_boundary();
    longint unsigned distance;
    int              steps;
    @(posedge clk);
    distance = (((time_in >> AGE_STROBE_BIT) + 1) << AGE_STROBE_BIT) + 64 - time_in;
    steps    = int'((distance - 1) >> 20);
    step_time(steps, 64'd1 << 20);
    step_time(1, distance - (longint'(steps) << 20));
  endtask

  function automatic seq_message message_from(int first_serial, int port, int user);
    for (int i = first_serial; i < model.messages.size(); i++) begin
      if (model.messages[i].port == port && model.messages[i].user == user) begin
        return model.messages[i];
      end
    end
    return null;
  endfunction

  // Message x arrives just after an age boundary and waits in the sorter
  // behind a stalled egress. p follows 0xC00000 ticks later, and e five
  // cycles after p, in a capped session without tokens. Time then moves on
  // by another 0xC00000 ticks, after which x is saturated and p and e hold
  // one age below it, and a refill sends e's head into the sorter. e lies
  // more than 2^23 ticks after x, so by the wrapped compare of their times
  // alone e would stop ahead of x without meeting p. Time never advances by
  // more than 2^20 ticks in a cycle.
  task automatic test_saturated_order();
    int         session;
    int         first_serial;
    int         first_departure;
    int         x_age;
    int         p_age;
    int         e_age;
    seq_message x;
    seq_message p;
    seq_message e;
    session = 2 * S + 2;
    ring_write(session_address(session, SESSION_CONTROL), 1);
    settle_config();

    stall_egress_full(3);
    step_to_boundary();
    wait_cycles(8);
    first_serial = model.messages.size();
    queue_message(0, 0, 16);
    wait_ingress_idle();
    wait_cycles(16);
    step_time(12, 64'd1 << 20);
    wait_cycles(16);
    queue_message(1, 3, 16);
    wait_cycles(5);
    queue_message(2, 2, 16);
    wait_ingress_idle();
    wait_cycles(16);
    step_time(12, 64'd1 << 20);
    wait_cycles(16);

    x = message_from(first_serial, 0, 0);
    p = message_from(first_serial, 1, 3);
    e = message_from(first_serial, 2, 2);
    if (x == null || p == null || e == null) begin
      model.error("saturated order: messages x, p and e were not all taken");
      end_of_test();
      return;
    end
    x_age = model.age_at(x.arrival, edge_index);
    p_age = model.age_at(p.arrival, edge_index);
    e_age = model.age_at(e.arrival, edge_index);
    $display("INFO saturated order: x 0x%06h age %0d, p 0x%06h age %0d, e 0x%06h age %0d before the refill",
             x.arrival[TIME_BITS-1:0], x_age, p.arrival[TIME_BITS-1:0], p_age, e.arrival[TIME_BITS-1:0], e_age);
    if (x_age != AGE_LIMIT || p_age != e_age || p_age == AGE_LIMIT) begin
      model.error($sformatf("saturated order: ages %0d, %0d and %0d, expected x saturated (%0d) and p and e equal below it",
                            x_age, p_age, e_age, AGE_LIMIT));
    end

    // Refill, which the walker turns into e's insertion request
    ring_write(session_address(session, SESSION_RATE), 8);
    wait_cycles(config_latency + WALKER_PERIOD + 40);
    first_departure = model.departures.size();
    eg_mode = READY_HIGH;
    wait_drained();

    if (!x.departed || !p.departed || !e.departed) begin
      model.error("saturated order: x, p or e never left");
    end
    else begin
      $display("INFO saturated order: x, p and e left in places %0d, %0d and %0d after the fillers",
               x.depart_index - first_departure - 2, p.depart_index - first_departure - 2,
               e.depart_index - first_departure - 2);
      if (e.depart_index < p.depart_index) begin
        model.error($sformatf("saturated order: e %s left ahead of p %s, which arrived %0d ticks earlier",
                              e.describe(), p.describe(), e.arrival - p.arrival));
      end
    end
    end_of_test();
  endtask

  // ---------------------------------------------------------------------------
  // Run: cap_alignment
  // ---------------------------------------------------------------------------

  // A capped session of 16-byte messages, always backlogged, is popped every
  // 4 cycles with RATE = BURST = N/4 + 1. The hold decision two cycles after
  // a pop counts every visit up to the cycle after the pop, so the last one
  // counted lies at most N - 2 cycles before the pop. That visit filled the
  // bucket to BURST, less the pops charged from the cycle before it on,
  // which span at most N cycles and so number at most N/4. One token is
  // always left for the next head. With RATE = BURST = N/4 that bound is
  // zero, so the token rule itself breaks the 4-cycle pops in every
  // alignment. Visits and pop slots both run freely from the core reset, so
  // the session number modulo 4 sets their alignment.
  localparam int CAP_TOKENS = WALKER_PERIOD / 4 + 1;

  task automatic cap_alignment_case(int session);
    localparam int PERIODS = 4;
    int     port;
    int     user;
    int     first_index;
    int     reported;
    longint start;
    longint stop;
    longint limit;
    longint pops[$];
    port = session / S;
    user = session % S;

    // Backlog until the window closes, one period after the first pop
    first_index = model.departures.size();
    start       = -1;
    stop        = -1;
    limit       = edge_index + 1000;
    while (stop < 0 || edge_index < stop + 8) begin
      @(posedge clk);
      if (stimulus[port].size() < 8) begin
        queue_message(port, user, 16);
      end
      if (stop < 0 && model.departures.size() > first_index) begin
        start = model.departures[first_index].valid_edge + WALKER_PERIOD;
        stop  = start + PERIODS * WALKER_PERIOD;
      end
      if (stop < 0 && edge_index > limit) begin
        model.error($sformatf("cap alignment: session %0d sent nothing", session));
        break;
      end
    end
    wait_drained();

    for (int i = first_index; i < model.departures.size(); i++) begin
      if (model.departures[i].session == session && model.departures[i].valid_edge >= start &&
          model.departures[i].valid_edge < stop) begin
        pops.push_back(model.departures[i].valid_edge);
      end
    end
    $display("FIGURE cap_alignment_session_%0d_pops_per_period %0.2f", session, real'(pops.size()) / real'(PERIODS));
    $display("INFO cap alignment: session %0d (%0d modulo 4), %0d pops in %0d walker periods from edge %0d",
             session, session % 4, pops.size(), PERIODS, start);
    if (pops.size() != PERIODS * WALKER_PERIOD / 4) begin
      model.error($sformatf("cap alignment: session %0d at rate and burst %0d was popped %0d times in %0d cycles, expected %0d",
                            session, CAP_TOKENS, pops.size(), PERIODS * WALKER_PERIOD, PERIODS * WALKER_PERIOD / 4));
    end
    reported = 0;
    for (int i = 1; i < pops.size(); i++) begin
      if (pops[i] - pops[i - 1] != 4 && reported < 4) begin
        model.error($sformatf("cap alignment: session %0d popped for first beats at edges %0d and %0d, %0d cycles apart",
                              session, pops[i - 1], pops[i], pops[i] - pops[i - 1]));
        reported++;
      end
    end
  endtask

  // Idle capped sessions keep full buckets, so all four are set up at once
  task automatic test_cap_alignment();
    int       ids[$];
    bit       executed;
    bit [7:0] value;
    for (int session = 2 * S; session < 2 * S + 4; session++) begin
      ids.push_back(ring_post(1, session_address(session, SESSION_RATE), CAP_TOKENS));
      ids.push_back(ring_post(1, session_address(session, SESSION_BURST_LO), CAP_TOKENS));
      ids.push_back(ring_post(1, session_address(session, SESSION_BURST_HI), 0));
      ids.push_back(ring_post(1, session_address(session, SESSION_CONTROL), 1));
    end
    foreach (ids[i]) begin
      ring_result(ids[i], 0, executed, value);
    end
    settle_config();
    wait_cycles(WALKER_PERIOD);
    for (int session = 2 * S; session < 2 * S + 4; session++) begin
      cap_alignment_case(session);
    end
    end_of_test();
  endtask

  // ---------------------------------------------------------------------------
  // Run: gap_boundary
  // ---------------------------------------------------------------------------

  localparam longint unsigned GAP_STEP     = 64'd1 << 20;
  localparam longint unsigned TIME_MASK    = (64'd1 << TIME_BITS) - 1;
  localparam longint unsigned A_OFFSET     = 64'h10_0000;
  localparam longint unsigned B_OFFSET     = 64'hf0_0000;
  localparam int              C_LEAD_STEPS = 4;

  // Chip time moves to about 64 ticks past the next time whose low 24 bits
  // equal the offset, in steps of at most 2^20 ticks planned once, as in
  // step_to_boundary
  task automatic step_to_offset(longint unsigned offset);
    longint unsigned distance;
    int              steps;
    @(posedge clk);
    distance = (offset + 64 - time_in) & TIME_MASK;
    if (distance == 0) begin
      return;
    end
    steps = int'((distance - 1) >> 20);
    step_time(steps, GAP_STEP);
    step_time(1, distance - (longint'(steps) << 20));
  endtask

  function automatic bit upper_half(longint unsigned value);
    return value[AGE_STROBE_BIT];
  endfunction

  // Message a arrives early in the lower half of the 2^24-tick circle and
  // waits in the sorter behind a stalled egress, with d of its session
  // behind it in the meta store. Time then advances by 2^20 ticks a cycle,
  // c starts a 64-byte message a few steps before bit 23 rises, and
  // time_in_valid is low for the given number of cycles from the first time
  // past the boundary, so that c's port takes its last beats after the gap.
  // b follows near the top of the circle, more than 2^23 ticks after a, c
  // and d. Every step from one valid time to the next stays below 2^23
  // ticks, so the boundary crossed in the gap must age a, c and d ahead of b.
  // While time_in_valid is low, time_in carries the running time with bit 22
  // inverted. Its bit 23 has already risen, so a design that takes the bit
  // from an invalid time loses the boundary as well.
  task automatic gap_boundary_case(int cycles);
    int              a_serial;
    int              d_serial;
    int              first_serial;
    longint          loop_edge;
    longint          gap_edge;
    longint          after_edge;
    longint unsigned last_valid;
    longint unsigned next_valid;
    longint unsigned running;
    bit              c_queued;
    bit              crossing;
    seq_message      a;
    seq_message      b;
    seq_message      c;
    seq_message      d;
    seq_message      earlier[3];
    string           names[3];

    // a and d wait in the lower half
    stall_egress_full(3);
    step_to_offset(A_OFFSET);
    wait_cycles(8);
    a_serial = model.messages.size();
    queue_message(1, 3, 16);
    wait_ingress_idle();
    d_serial = model.messages.size();
    queue_message(1, 3, 16);
    wait_ingress_idle();
    wait_cycles(16);

    // Steps of 2^20 ticks up to the boundary
    first_serial = model.messages.size();
    @(posedge clk);
    time_step <= GAP_STEP;
    wait_cycles(2);
    loop_edge = edge_index;
    c_queued  = 0;
    crossing  = 0;
    for (int k = 0; k < 16 && !crossing; k++) begin
      @(posedge clk);
      last_valid = time_in;
      if (!c_queued && upper_half(last_valid + C_LEAD_STEPS * GAP_STEP) != upper_half(last_valid)) begin
        queue_message(4, 3, 64);
        c_queued = 1;
      end
      crossing = (upper_half(last_valid + GAP_STEP) != upper_half(last_valid));
    end
    if (!crossing || !c_queued) begin
      model.error($sformatf("gap boundary: chip time 0x%06h did not reach the boundary in steps of 2^20 ticks",
                            last_valid & TIME_MASK));
      time_step <= 1;
      end_of_test();
      return;
    end

    // Gap from the first time past the boundary, with time still running
    running = last_valid + GAP_STEP;
    for (int k = 0; k < cycles; k++) begin
      if (k > 0) begin
        @(posedge clk);
        running += GAP_STEP;
      end
      replacement_time = running ^ (64'd1 << (AGE_STROBE_BIT - 1));
      invalid_times[TIME_BITS'(replacement_time)] = 1;
      time_replaced = 1;
      if (k == 0) begin
        #(period_ns / 4.0);
        dut_time_in_valid = 0;
      end
    end
    @(posedge clk);
    time_replaced = 0;
    #(period_ns / 4.0);
    dut_time_in_valid = 1;
    @(posedge clk);
    time_step <= 1;
    wait_cycles(8);

    // The gap as the pins carried it
    gap_edge = loop_edge;
    while (gap_edge < edge_index && model.valid_at(gap_edge)) begin
      gap_edge++;
    end
    after_edge = gap_edge;
    while (after_edge < edge_index && !model.valid_at(after_edge)) begin
      after_edge++;
    end
    last_valid = model.time_at(gap_edge - 1);
    next_valid = model.time_at(after_edge);
    $display("INFO gap boundary: time_in_valid low at edges %0d to %0d, last valid time 0x%06h, next 0x%06h, step 0x%06h",
             gap_edge, after_edge - 1, last_valid & TIME_MASK, next_valid & TIME_MASK, next_valid - last_valid);
    if (after_edge - gap_edge != cycles || upper_half(last_valid) || !upper_half(next_valid) ||
        next_valid - last_valid >= (64'd1 << AGE_STROBE_BIT)) begin
      model.error($sformatf("gap boundary: expected %0d cycles of invalid time across one boundary in a step below 2^23 ticks",
                            cycles));
    end

    // b near the top of the circle
    @(posedge clk);
    if ((time_in & TIME_MASK) < B_OFFSET) begin
      step_to_offset(B_OFFSET);
    end
    wait_cycles(8);
    queue_message(2, 3, 16);
    wait_ingress_idle();
    wait_cycles(16);

    a = message_from(a_serial, 1, 3);
    d = message_from(d_serial, 1, 3);
    c = message_from(first_serial, 4, 3);
    b = message_from(first_serial, 2, 3);
    if (a == null || b == null || c == null || d == null || a == d) begin
      model.error("gap boundary: messages a, b, c and d were not all taken");
      end_of_test();
      return;
    end
    $display("INFO gap boundary: a 0x%06h age %0d, d 0x%06h age %0d, c 0x%06h age %0d (beats at edges %0d to %0d), b 0x%06h age %0d",
             a.arrival[TIME_BITS-1:0], model.age_at(a.arrival, edge_index), d.arrival[TIME_BITS-1:0],
             model.age_at(d.arrival, edge_index), c.arrival[TIME_BITS-1:0], model.age_at(c.arrival, edge_index),
             c.first_edge, c.last_edge, b.arrival[TIME_BITS-1:0], model.age_at(b.arrival, edge_index));
    if (model.age_at(a.arrival, edge_index) != 1 || model.age_at(d.arrival, edge_index) != 1 ||
        model.age_at(c.arrival, edge_index) != 1 || model.age_at(b.arrival, edge_index) != 0 ||
        b.arrival - c.arrival <= (64'd1 << AGE_STROBE_BIT) || c.first_edge >= gap_edge || c.last_edge < after_edge) begin
      model.error("gap boundary: expected a, c and d of age 1 and more than 2^23 ticks before b of age 0, with c taken across the gap");
    end

    // Egress released
    eg_mode = READY_HIGH;
    wait_drained();

    earlier = '{a, d, c};
    names   = '{"a", "d", "c"};
    if (!b.departed) begin
      model.error("gap boundary: b never left");
      end_of_test();
      return;
    end
    $display("INFO gap boundary: %0d-cycle gap, first egress beats valid at edges %0d (a), %0d (d), %0d (c) and %0d (b)",
             cycles, a.valid_edge, d.valid_edge, c.valid_edge, b.valid_edge);
    $display("FIGURE gap_boundary_gap_%0d_b_after_a_cycles %0d", cycles, b.valid_edge - a.valid_edge);
    foreach (earlier[i]) begin
      if (!earlier[i].departed) begin
        model.error($sformatf("gap boundary: %s %s never left", names[i], earlier[i].describe()));
      end
      else if (b.valid_edge < earlier[i].valid_edge) begin
        model.error($sformatf("gap boundary: after a %0d-cycle gap, b %s left at edge %0d ahead of %s %s at edge %0d, which arrived %0d ticks earlier",
                              cycles, b.describe(), b.valid_edge, names[i], earlier[i].describe(),
                              earlier[i].valid_edge, b.arrival - earlier[i].arrival));
      end
    end
  endtask

  // One gap of a single cycle and one of five, whose step of 6 * 2^20
  // ticks from the last valid time to the next stays below 2^23
  task automatic test_gap_boundary();
    gap_boundary_case(1);
    gap_boundary_case(5);
    end_of_test();
  endtask

  // ---------------------------------------------------------------------------
  // Main
  // ---------------------------------------------------------------------------

  int     cycle_limit;
  real    time_limit_ns;
  longint run_seed;
  int     run_index = 0;

  // A run may join several tests with "+" (+test=burst+drain_stream). They
  // follow each other with both resets between, each with the seed and the
  // watchdog that it has as a run of its own.
  string  run_parts[$];
  int     part_index      = 0;
  longint part_start_edge = 0;
  real    part_start_ns   = 0.0;

  function automatic int run_number(string name);
    case (name)
      "workload":         return 1;
      "single_session":   return 2;
      "latency":          return 3;
      "burst":            return 4;
      "drain_stream":     return 5;
      "mix":              return 6;
      "ageing":           return 7;
      "backpressure":     return 8;
      "core_reset":       return 9;
      "ring":             return 10;
      "core_clock":       return 11;
      "slots_and_grants": return 12;
      "alert_seen":       return 13;
      "stamp_gaps":       return 14;
      "drop_precedence":  return 15;
      "saturated_order":  return 16;
      "cap_alignment":    return 17;
      "gap_boundary":     return 18;
      default:            return 0;
    endcase
  endfunction

  function automatic void start_part(string name);
    seed = 64'h9e37_79b9_7f4a_7c15 ^ longint'(run_seed);
    for (int i = 0; i < name.len(); i++) begin
      seed = (seed ^ longint'(name[i])) * 64'h0000_0100_0000_01b3;
    end
    if (seed == 0) begin
      seed = 1;
    end
    cycle_limit     = (name == "ring") ? 90000 : 60000;
    part_start_edge = edge_index;
    part_start_ns   = $realtime;
  endfunction

  // The next test of a joined run, or the end of the run
  task automatic part_done();
    part_index++;
    if (part_index >= run_parts.size()) begin
      finish_run();
      return;
    end
    model.finish();
    $display("INFO test %s done at edge %0d with %0d errors; both resets, then test %s", run_parts[part_index - 1],
             edge_index, model.errors, run_parts[part_index]);
    restart();
    start_part(run_parts[part_index]);
    run_index = run_number(run_parts[part_index]);
  endtask

  initial begin
    int start;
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
    start = 0;
    for (int i = 0; i <= test_name.len(); i++) begin
      if (i == test_name.len() || test_name[i] == "+") begin
        run_parts.push_back(test_name.substr(start, i - 1));
        start = i + 1;
      end
    end
    config_latency = CONFIG_CYCLES;
    time_limit_ns  = 2.0 * 90000 * 1.25;
    $display("INFO test %s, clk period %0.3f ns, seed %0d", test_name, period_ns, run_seed);
    foreach (run_parts[i]) begin
      for (int j = 0; j < i; j++) begin
        if (run_parts[j] == run_parts[i]) begin
          model.error($sformatf("test %s appears twice in the run", run_parts[i]));
        end
      end
      if (run_number(run_parts[i]) == 0) begin
        model.error($sformatf("unknown test %s", run_parts[i]));
      end
    end
    if (model.errors > 0) begin
      finish_run();
    end
    else begin
      start_part(run_parts[0]);
      start_up();
      run_index = run_number(run_parts[0]);
    end
  end

  // Each run has a process of its own. In one process, with every loop
  // unrolled and every task inlined, the runs made a function of over
  // 40,000 lambdas in the coverage build, whose C++ no longer assembled.
  initial begin
    wait (run_index == 1);
    test_workload();
    part_done();
  end

  initial begin
    wait (run_index == 2);
    test_single_session();
    part_done();
  end

  initial begin
    wait (run_index == 3);
    test_latency();
    part_done();
  end

  initial begin
    wait (run_index == 4);
    test_burst();
    part_done();
  end

  initial begin
    wait (run_index == 5);
    test_drain_stream();
    part_done();
  end

  initial begin
    wait (run_index == 6);
    test_mix();
    part_done();
  end

  initial begin
    wait (run_index == 7);
    test_ageing();
    part_done();
  end

  initial begin
    wait (run_index == 8);
    test_backpressure();
    part_done();
  end

  initial begin
    wait (run_index == 9);
    test_core_reset();
    part_done();
  end

  initial begin
    wait (run_index == 10);
    test_ring();
    part_done();
  end

  initial begin
    wait (run_index == 11);
    test_core_clock();
    part_done();
  end

  initial begin
    wait (run_index == 12);
    test_slots_and_grants();
    part_done();
  end

  initial begin
    wait (run_index == 13);
    test_alert_seen();
    part_done();
  end

  initial begin
    wait (run_index == 14);
    test_stamp_gaps();
    part_done();
  end

  initial begin
    wait (run_index == 15);
    test_drop_precedence();
    part_done();
  end

  initial begin
    wait (run_index == 16);
    test_saturated_order();
    part_done();
  end

  initial begin
    wait (run_index == 17);
    test_cap_alignment();
    part_done();
  end

  initial begin
    wait (run_index == 18);
    test_gap_boundary();
    part_done();
  end

  // Watchdog, also in time, since clk may be held
  initial begin
    wait (clocks_running);
    forever begin
      #(1000.0);
      if ($realtime - part_start_ns > time_limit_ns) begin
        model.error($sformatf("watchdog: the run passed %0.0f ns", time_limit_ns));
        finish_run();
      end
    end
  end

  initial begin
    wait (clocks_running);
    forever begin
      @(posedge clk);
      if (model.errors > 200) begin
        $display("ERROR: too many errors, run stopped");
        finish_run();
      end
      if (edge_index - part_start_edge > cycle_limit) begin
        model.error($sformatf("watchdog: the run passed %0d cycles", cycle_limit));
        report_waiting();
        finish_run();
      end
    end
  end

endmodule
