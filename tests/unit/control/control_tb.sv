// -----------------------------------------------------------------------------
// control_tb.sv: unit testbench of the ring node, crossing and CSR
// -----------------------------------------------------------------------------

module control_tb;

  import seq_pkg::*;

  // ---------------------------------------------------------------------------
  // Clocks and resets
  // ---------------------------------------------------------------------------

  // Delays are in picoseconds, whatever the simulator's time unit
  localparam int CORE_HALF_PS   = 588;
  localparam int MARGIN_HALF_PS = 618;
  localparam int SLOW_HALF_PS   = 5000;
  localparam int RING_HALF_PS = 5000;
  localparam int RING_START   = 1234;

  // NOT_EXECUTED is required this long after the core is down or slow, and
  // forbidden this long after it is up and fast again.
  localparam longint DOWN_SETTLE_PS = 40_000;
  localparam longint SLOW_SETTLE_PS = 300_000;
  localparam longint UP_SETTLE_PS   = 400_000;

  // Bounds of the interface for a stopped, slowed or returning clk
  localparam longint RING_PERIOD_PS     = 2 * RING_HALF_PS;
  localparam longint STOP_BOUND_PS      = 10 * RING_PERIOD_PS;
  localparam longint RING_UP_BOUND_PS   = 11 * RING_PERIOD_PS;
  localparam longint SLOW_BOUND_PS      = 16 * RING_PERIOD_PS;
  localparam longint RETURN_BOUND_PS    = 13 * RING_PERIOD_PS;
  localparam int     WAITING_EDGES      = 8;
  localparam int     READ_LIMIT_HALF_PS = 715;

  bit   core_slow  = 1'b0;
  bit   core_late  = 1'b0;
  logic clk        = 1'b0;
  logic ring_clk   = 1'b0;
  logic rst_n      = 1'b1;
  logic ring_rst_n = 1'b1;
  bit   checks_on  = 1'b0;

  // Both resets fall just after time 0, and the checks start once they have
  // acted on every register
  initial begin
    #1;
    rst_n      = 1'b0;
    ring_rst_n = 1'b0;
    repeat (3) @(negedge ring_clk);
    checks_on = 1'b1;
  end

  // clk stops low after the falling edge that follows core_stop, and rises
  // half a period after core_stop is cleared. core_half_ps, when nonzero,
  // sets the half period in steps of 50 ps.
  bit     core_stop       = 1'b0;
  bit     clk_halted      = 1'b0;
  int     core_half_ps    = 0;
  longint last_clk_rise   = 0;
  longint stop_rise       = -1;
  longint clk_return_time = -1;
  int     return_cycle    = -1;
  longint stop_from [$];
  longint stop_to   [$];
  bit     return_pending  = 1'b0;
  int     halted_writes   = 0;

  always begin
    if (core_half_ps != 0) begin
      repeat (core_half_ps / 50) #50;
    end else if (core_slow) begin
      #(SLOW_HALF_PS);
    end else if (core_late) begin
      #(MARGIN_HALF_PS);
    end else begin
      #(CORE_HALF_PS);
    end
    clk = !clk;
    if (clk) begin
      last_clk_rise = $time;
      if (clk_halted) begin
        clk_halted      = 1'b0;
        clk_return_time = $time;
        return_cycle    = core_cycle + 1;
        return_pending  = 1'b1;
        stop_to[stop_to.size() - 1] = $time;
      end
    end else if (core_stop) begin
      clk_halted    = 1'b1;
      stop_rise     = last_clk_rise;
      halted_writes = 0;
      stop_from.push_back(last_clk_rise);
      stop_to.push_back(64'h7FFF_FFFF_FFFF_FFFF);
      wait (!core_stop);
    end
  end

  initial begin
    #(RING_START);
    forever begin
      #(RING_HALF_PS);
      ring_clk = !ring_clk;
    end
  end

  // ---------------------------------------------------------------------------
  // Control slice as in the top
  // ---------------------------------------------------------------------------

  logic        reset;
  logic        ring_reset;
  logic [7:0]  ring_rx;
  logic        ring_rx_valid;
  logic        ring_rx_sof;
  logic [7:0]  ring_tx;
  logic        ring_tx_valid;
  logic        ring_tx_sof;
  logic        ring_alert;
  logic        ring_write_valid;
  logic [15:0] ring_write_address;
  logic [7:0]  ring_write_data;
  logic        ring_read_request;
  logic [15:0] ring_read_address;
  logic        ring_read_done;
  logic [7:0]  ring_read_data;
  logic        ring_core_in_reset;
  logic        csr_write_valid;
  logic [15:0] csr_write_address;
  logic [7:0]  csr_write_data;
  logic        csr_read_valid;
  logic [15:0] csr_read_address;
  logic [7:0]  csr_read_data;
  logic        csr_read_data_valid;
  logic        alert_any;

  logic [7:0]              rate          [SESSIONS];
  logic [TOKEN_BITS-1:0]   burst         [SESSIONS];
  logic                    cap_enable    [SESSIONS];
  logic                    mask          [SESSIONS];
  logic [3:0]              threshold     [SESSIONS];
  logic                    flush_valid;
  logic [SESSION_BITS-1:0] flush_session;
  logic                    session_alert [SESSIONS];
  logic [3:0]              session_used  [SESSIONS];
  logic                    drop_malformed [PORTS];
  logic                    drop_no_slot   [PORTS];
  logic                    drop_masked    [PORTS];
  logic                    drop_reset     [PORTS];
  logic                    accepted       [PORTS];
  logic                    age_saturated;
  logic                    stale_discard;
  logic                    message_sent;

  seq_reset_sync u_core_reset (
    .clk        (clk),
    .reset_n_in (rst_n),
    .scan_mode  (1'b0),
    .reset      (reset)
  );

  seq_reset_sync u_ring_reset (
    .clk        (ring_clk),
    .reset_n_in (ring_rst_n),
    .scan_mode  (1'b0),
    .reset      (ring_reset)
  );

  seq_ring_node u_ring_node (
    .ring_clk      (ring_clk),
    .ring_reset    (ring_reset),
    .rx_data       (ring_rx),
    .rx_valid      (ring_rx_valid),
    .rx_sof        (ring_rx_sof),
    .tx_data       (ring_tx),
    .tx_valid      (ring_tx_valid),
    .tx_sof        (ring_tx_sof),
    .write_valid   (ring_write_valid),
    .write_address (ring_write_address),
    .write_data    (ring_write_data),
    .read_request  (ring_read_request),
    .read_address  (ring_read_address),
    .read_done     (ring_read_done),
    .read_data     (ring_read_data),
    .core_in_reset (ring_core_in_reset)
  );

  seq_ring_cdc u_ring_cdc (
    .ring_clk           (ring_clk),
    .ring_reset         (ring_reset),
    .ring_write_valid   (ring_write_valid),
    .ring_write_address (ring_write_address),
    .ring_write_data    (ring_write_data),
    .ring_read_request  (ring_read_request),
    .ring_read_address  (ring_read_address),
    .ring_read_done     (ring_read_done),
    .ring_read_data     (ring_read_data),
    .ring_core_in_reset (ring_core_in_reset),
    .ring_alert_sync    (ring_alert),
    .clk                (clk),
    .reset              (reset),
    .write_valid        (csr_write_valid),
    .write_address      (csr_write_address),
    .write_data         (csr_write_data),
    .read_valid         (csr_read_valid),
    .read_address       (csr_read_address),
    .read_data          (csr_read_data),
    .read_data_valid    (csr_read_data_valid),
    .alert_any          (alert_any)
  );

  seq_csr u_csr (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (1'b0),
    .write_valid     (csr_write_valid),
    .write_address   (csr_write_address),
    .write_data      (csr_write_data),
    .read_valid      (csr_read_valid),
    .read_address    (csr_read_address),
    .read_data       (csr_read_data),
    .read_data_valid (csr_read_data_valid),
    .rate            (rate),
    .burst           (burst),
    .cap_enable      (cap_enable),
    .mask            (mask),
    .threshold       (threshold),
    .flush_valid     (flush_valid),
    .flush_session   (flush_session),
    .session_alert   (session_alert),
    .session_used    (session_used),
    .drop_malformed  (drop_malformed),
    .drop_no_slot    (drop_no_slot),
    .drop_masked     (drop_masked),
    .drop_reset      (drop_reset),
    .accepted        (accepted),
    .age_saturated   (age_saturated),
    .stale_discard   (stale_discard),
    .message_sent    (message_sent),
    .alert_any       (alert_any)
  );

  // ---------------------------------------------------------------------------
  // Second CSR, driven directly in every cycle
  // ---------------------------------------------------------------------------

  logic                    direct_write_valid;
  logic [15:0]             direct_write_address;
  logic [7:0]              direct_write_data;
  logic                    direct_read_valid;
  logic [15:0]             direct_read_address;
  logic [7:0]              direct_read_data;
  logic                    direct_read_data_valid;
  logic [7:0]              direct_rate          [SESSIONS];
  logic [TOKEN_BITS-1:0]   direct_burst         [SESSIONS];
  logic                    direct_cap_enable    [SESSIONS];
  logic                    direct_mask          [SESSIONS];
  logic [3:0]              direct_threshold     [SESSIONS];
  logic                    direct_flush_valid;
  logic [SESSION_BITS-1:0] direct_flush_session;
  logic                    direct_event         [PORTS][5];
  logic                    direct_block_event   [3];
  logic                    direct_drop_malformed [PORTS];
  logic                    direct_drop_no_slot   [PORTS];
  logic                    direct_drop_masked    [PORTS];
  logic                    direct_drop_reset     [PORTS];
  logic                    direct_accepted       [PORTS];
  logic                    direct_alert_any;

  for (genvar p = 0; p < PORTS; p++) begin : g_direct_event
    assign direct_drop_malformed[p] = direct_event[p][0];
    assign direct_drop_no_slot[p]   = direct_event[p][1];
    assign direct_drop_masked[p]    = direct_event[p][2];
    assign direct_drop_reset[p]     = direct_event[p][3];
    assign direct_accepted[p]       = direct_event[p][4];
  end

  seq_csr u_direct (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (1'b0),
    .write_valid     (direct_write_valid),
    .write_address   (direct_write_address),
    .write_data      (direct_write_data),
    .read_valid      (direct_read_valid),
    .read_address    (direct_read_address),
    .read_data       (direct_read_data),
    .read_data_valid (direct_read_data_valid),
    .rate            (direct_rate),
    .burst           (direct_burst),
    .cap_enable      (direct_cap_enable),
    .mask            (direct_mask),
    .threshold       (direct_threshold),
    .flush_valid     (direct_flush_valid),
    .flush_session   (direct_flush_session),
    .session_alert   (session_alert),
    .session_used    (session_used),
    .drop_malformed  (direct_drop_malformed),
    .drop_no_slot    (direct_drop_no_slot),
    .drop_masked     (direct_drop_masked),
    .drop_reset      (direct_drop_reset),
    .accepted        (direct_accepted),
    .age_saturated   (direct_block_event[0]),
    .stale_discard   (direct_block_event[1]),
    .message_sent    (direct_block_event[2]),
    .alert_any       (direct_alert_any)
  );

  // ---------------------------------------------------------------------------
  // Errors
  // ---------------------------------------------------------------------------

  int errors = 0;

  function automatic void fail(string message);
    errors++;
    $display("ERROR at %0t: %s", $time, message);
  endfunction

  // ---------------------------------------------------------------------------
  // Register model (0: ring path, 1: direct CSR)
  // ---------------------------------------------------------------------------

  bit [7:0]  model_rate      [2][SESSIONS];
  bit [11:0] model_burst     [2][SESSIONS];
  bit        model_cap       [2][SESSIONS];
  bit        model_mask      [2][SESSIONS];
  bit [3:0]  model_threshold [2][SESSIONS];
  bit [7:0]  model_port      [2][PORTS][5];
  bit [7:0]  model_block     [2][3];
  bit [7:0]  model_seen      [2];
  bit        model_any       [2];

  function automatic void model_reset(int m);
    for (int g = 0; g < SESSIONS; g++) begin
      model_rate[m][g]      = 8'h00;
      model_burst[m][g]     = 12'hFFF;
      model_cap[m][g]       = 1'b0;
      model_mask[m][g]      = 1'b0;
      model_threshold[m][g] = 4'(SLOTS_PER_SESSION - 1);
    end
    for (int p = 0; p < PORTS; p++) begin
      for (int i = 0; i < 5; i++) begin
        model_port[m][p][i] = 8'h00;
      end
    end
    for (int i = 0; i < 3; i++) begin
      model_block[m][i] = 8'h00;
    end
  endfunction

  function automatic bit session_register(bit [15:0] address, output int g, output int offset);
    g      = int'(address[9:3]);
    offset = int'(address[2:0]);
    return address[15:10] == 6'b000100 && g < SESSIONS && offset <= 5;
  endfunction

  // Counter at an address: port p and kind i, or p = -1 and block counter i
  function automatic bit counter_register(bit [15:0] address, output int p, output int i);
    p = -1;
    i = 0;
    if (address >= 16'h0020 && address <= 16'h0022) begin
      i = int'(address[1:0]);
      return 1'b1;
    end
    if (address[15:7] == 9'b0000_0001_0 && !address[3] && address[2:0] <= 3'd4) begin
      p = int'(address[6:4]);
      i = int'(address[2:0]);
      return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic bit counter_wraps(int p, int i);
    return (p < 0) ? (i == 2) : (i == 4);
  endfunction

  function automatic void model_count(int m, int p, int i);
    bit [7:0] value;
    value = (p < 0) ? model_block[m][i] : model_port[m][p][i];
    if (counter_wraps(p, i) || value != 8'hFF) begin
      value = value + 8'd1;
    end
    if (p < 0) begin
      model_block[m][i] = value;
    end else begin
      model_port[m][p][i] = value;
    end
  endfunction

  function automatic void model_write(int m, bit [15:0] address, bit [7:0] data);
    int g;
    int offset;
    int p;
    int i;
    if (session_register(address, g, offset)) begin
      case (offset)
        0: model_rate[m][g] = data;
        1: model_burst[m][g][7:0] = data;
        2: model_burst[m][g][11:8] = data[3:0];
        3: begin
          model_cap[m][g]  = data[0];
          model_mask[m][g] = data[1];
        end
        4: model_threshold[m][g] = data[3:0];
        default: ;
      endcase
    end else if (counter_register(address, p, i)) begin
      if (p < 0) begin
        model_block[m][i] = 8'h00;
      end else begin
        model_port[m][p][i] = 8'h00;
      end
    end
  endfunction

  function automatic bit [7:0] alert_ports_now();
    bit [7:0] ports;
    ports = 8'h00;
    for (int s = 0; s < SESSIONS; s++) begin
      if (session_alert[s] === 1'b1) begin
        ports[s / SESSIONS_PER_PORT] = 1'b1;
      end
    end
    return ports;
  endfunction

  function automatic bit [7:0] model_read(int m, bit [15:0] address);
    int g;
    int offset;
    int p;
    int i;
    if (session_register(address, g, offset)) begin
      case (offset)
        0: return model_rate[m][g];
        1: return model_burst[m][g][7:0];
        2: return {4'd0, model_burst[m][g][11:8]};
        3: return {6'd0, model_mask[m][g], model_cap[m][g]};
        4: return {4'd0, model_threshold[m][g]};
        default: return {session_used[g], 3'd0, session_alert[g]};
      endcase
    end
    if (counter_register(address, p, i)) begin
      return (p < 0) ? model_block[m][i] : model_port[m][p][i];
    end
    case (address)
      16'h0000: return 8'h51;
      16'h0001: return 8'(SESSIONS_PER_PORT);
      16'h0008: return alert_ports_now();
      16'h0009: return model_seen[m];
      default:  return 8'h00;
    endcase
  endfunction

  // ALERT_SEEN and alert_any of both CSRs, at each clk edge. A write to
  // ALERT_SEEN is left to this model, since its effect depends on the alerts
  // in the cycle in which it acts.
  int seen_clears_met  = 0;
  int seen_clears_taken = 0;

  always @(posedge clk) begin
    bit [7:0] ports;
    bit [7:0] clear [2];
    ports    = alert_ports_now();
    clear[0] = (csr_write_valid === 1'b1 && csr_write_address === 16'h0009) ? csr_write_data : 8'h00;
    clear[1] = (direct_write_valid === 1'b1 && direct_write_address === 16'h0009) ? direct_write_data : 8'h00;
    if (reset !== 1'b1 && (clear[1] & ports) != 8'h00) begin
      seen_clears_met++;
    end
    if (reset !== 1'b1 && (clear[1] & model_seen[1] & ~ports) != 8'h00) begin
      seen_clears_taken++;
    end
    for (int m = 0; m < 2; m++) begin
      if (reset === 1'b1) begin
        model_seen[m] = 8'h00;
        model_any[m]  = 1'b0;
      end else begin
        model_any[m]  = ports != 8'h00 || model_seen[m] != 8'h00;
        model_seen[m] = ports | (model_seen[m] & ~clear[m]);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Ring script: bytes and reset actions, one byte per ring cycle
  // ---------------------------------------------------------------------------

  localparam int ACTION_NONE       = 0;
  localparam int ACTION_RING_RESET = 1;
  localparam int ACTION_CORE_RESET = 2;

  typedef struct packed {
    int       action;
    bit       level;
    bit       valid;
    bit       sof;
    bit [7:0] data;
    int       frame;
    int       position;
  } ring_item_t;

  localparam int MAX_FRAMES = 4096;

  ring_item_t script [$];
  bit [7:0]   frame_header  [MAX_FRAMES];
  bit [15:0]  frame_address [MAX_FRAMES];
  bit [7:0]   frame_data    [MAX_FRAMES];
  bit         frame_decided [MAX_FRAMES];
  bit         frame_cut     [MAX_FRAMES];
  bit         frame_ne      [MAX_FRAMES];
  longint     frame_time    [MAX_FRAMES];
  bit [7:0]   frame_alt     [MAX_FRAMES];
  bit [7:0]   frame_value   [MAX_FRAMES];
  int         frame_count = 0;

  function automatic bit [7:0] header_of(bit write, int hop);
    return {write, 3'b000, 4'(hop)};
  endfunction

  // A frame of fewer than 4 bytes stands for one cut short upstream
  function automatic int add_frame(bit [7:0] header, bit [15:0] address, bit [7:0] data, int length = 4);
    int id;
    bit [7:0] bytes [4];
    id                = frame_count;
    frame_count       = frame_count + 1;
    frame_header[id]  = header;
    frame_address[id] = address;
    frame_data[id]    = data;
    frame_decided[id] = 1'b0;
    frame_cut[id]     = length < 4;
    bytes[0] = header;
    bytes[1] = address[15:8];
    bytes[2] = address[7:0];
    bytes[3] = data;
    for (int k = 0; k < length; k++) begin
      script.push_back('{action: ACTION_NONE, level: 1'b0, valid: 1'b1, sof: k == 0, data: bytes[k],
                         frame: id, position: k});
    end
    return id;
  endfunction

  function automatic int add_read(bit [15:0] address);
    return add_frame(header_of(1'b0, 0), address, 8'hA5);
  endfunction

  function automatic int add_write(bit [15:0] address, bit [7:0] data);
    return add_frame(header_of(1'b1, 0), address, data);
  endfunction

  // A byte outside any frame, valid or not
  function automatic void add_byte(bit valid, bit [7:0] data);
    script.push_back('{action: ACTION_NONE, level: 1'b0, valid: valid, sof: 1'b0, data: data,
                       frame: -1, position: -1});
  endfunction

  function automatic void add_idle(int cycles);
    for (int k = 0; k < cycles; k++) begin
      add_byte(1'b0, 8'h00);
    end
  endfunction

  function automatic void insert_action(int index, int action, bit level);
    script.insert(index, '{action: action, level: level, valid: 1'b0, sof: 1'b0, data: 8'h00, frame: -1,
                          position: -1});
  endfunction

  function automatic void add_action(int action, bit level);
    script.push_back('{action: action, level: level, valid: 1'b0, sof: 1'b0, data: 8'h00,
                       frame: -1, position: -1});
  endfunction

  // ---------------------------------------------------------------------------
  // Ring driver
  // ---------------------------------------------------------------------------

  int         ring_cycle = 0;
  ring_item_t sent [int];
  longint     reset_times [$];
  longint     core_down_time = 0;
  longint     core_up_time   = 0;
  longint     ring_down_time = -1_000_000;
  longint     ring_up_time   = 0;
  longint     slow_time      = -1;
  longint     fast_time      = 0;
  int         core_release_cycle = -1;

  // The script only grows, and the driver walks it with an index
  int script_next = 0;

  // In the random phase a reset pin moves at a random point of the ring cycle
  bit jitter_actions = 1'b0;

  function automatic void apply_action(ring_item_t item);
    if (item.action == ACTION_RING_RESET) begin
      ring_rst_n = item.level;
      if (!item.level) begin
        ring_down_time = $time;
        reset_times.push_back($time);
      end else begin
        ring_up_time = $time;
      end
    end else begin
      rst_n = item.level;
      if (!item.level) begin
        core_down_time = $time;
        reset_times.push_back($time);
        model_reset(0);
      end else begin
        core_up_time       = $time;
        core_release_cycle = ring_cycle;
      end
    end
  endfunction

  // Delayed actions keep the order of the script
  ring_item_t pending_item [$];
  longint     pending_due  [$];

  initial begin
    forever begin
      wait (pending_item.size() > 0);
      #100;
      while (pending_item.size() > 0 && pending_due[0] <= longint'($time)) begin
        apply_action(pending_item.pop_front());
        void'(pending_due.pop_front());
      end
    end
  end

  always @(negedge ring_clk) begin
    ring_item_t item;
    while (script_next < script.size() && script[script_next].action != ACTION_NONE) begin
      item        = script[script_next];
      script_next = script_next + 1;
      if (jitter_actions) begin
        pending_item.push_back(item);
        pending_due.push_back(longint'($time) + 100 * longint'($urandom_range(1, 90)));
      end else begin
        apply_action(item);
      end
    end
    if (script_next < script.size()) begin
      item        = script[script_next];
      script_next = script_next + 1;
    end else begin
      item = '{action: ACTION_NONE, level: 1'b0, valid: 1'b0, sof: 1'b0, data: 8'h00, frame: -1,
               position: -1};
    end
    ring_rx       = item.data;
    ring_rx_valid = item.valid;
    ring_rx_sof   = item.sof;
    sent[ring_cycle] = item;
  end

  // ---------------------------------------------------------------------------
  // Ring transport model
  // ---------------------------------------------------------------------------

  // A byte driven in ring cycle j is sampled at edge j+1, taken into the
  // node at edge j+2 if the node is out of reset and has seen a sof, and
  // leaves at edge j+4 unless a reset is sampled at edge j+3 or j+4.
  bit         reset_sampled [int];
  bit         taken         [int];
  bit         model_locked = 1'b0;
  bit         expect_valid = 1'b0;
  ring_item_t expect_item;

  always @(posedge ring_clk) begin
    int j;
    ring_cycle = ring_cycle + 1;
    reset_sampled[ring_cycle] = ring_reset;
    j = ring_cycle - 2;
    taken[j] = 1'b0;
    if (ring_reset) begin
      model_locked = 1'b0;
    end else if (sent.exists(j) && sent[j].valid && (model_locked || sent[j].sof)) begin
      model_locked = 1'b1;
      taken[j]     = 1'b1;
    end
    j = ring_cycle - 4;
    expect_valid = taken.exists(j) && taken[j] && !reset_sampled[ring_cycle - 1] && !ring_reset;
    if (expect_valid) begin
      expect_item = sent[j];
    end
  end

  // ---------------------------------------------------------------------------
  // Expected writes at the CSR
  // ---------------------------------------------------------------------------

  typedef struct packed {
    bit [15:0] address;
    bit [7:0]  data;
    longint    decision;
    int        frame;
  } write_t;

  write_t expected_writes [$];

  // A write decided shortly before or after a reset of either domain
  // began may be lost with it. Any other write must arrive, once, in order.
  localparam longint LOSS_BEFORE_PS = 30_000;
  localparam longint LOSS_AFTER_PS  = 60_000;

  // Writes that wait in the crossing while clk is stopped and a reset
  // begins are lost or applied once, as section 6 of the interface allows
  longint loss_from [$];
  longint loss_to   [$];

  function automatic bit may_be_lost(longint decision);
    foreach (reset_times[k]) begin
      if (decision >= reset_times[k] - LOSS_BEFORE_PS && decision <= reset_times[k] + LOSS_AFTER_PS) begin
        return 1'b1;
      end
    end
    foreach (loss_from[k]) begin
      if (decision >= loss_from[k] && decision <= loss_to[k]) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction
  int     writes_seen    = 0;
  longint stale_limit    = -1;
  int     writes_lost    = 0;

  // ---------------------------------------------------------------------------
  // Ring output check
  // ---------------------------------------------------------------------------

  int  executed_frames      = 0;
  int  not_executed_frames  = 0;
  int  passed_frames        = 0;
  int  ring_reads_checked   = 0;
  int  ring_reads_open      = 0;
  int  first_done_after_up  = -1;
  bit  watch_first_done     = 1'b0;
  int  spoilt_reads         = 0;
  int  early_reads          = 0;
  bit  read_values [bit [7:0]];

  // Set while a period of 1.38 ns or more runs, and when one of 1.25 ns or
  // less follows it
  longint period_slow_since = -1;
  longint period_fast_since = -1_000_000;
  bit     stop_checks       = 1'b1;

  function automatic bit ne_required(longint decision);
    bit down;
    bit slow;
    bit stopped;
    bit slowed;
    down    = !rst_n && decision - core_down_time >= DOWN_SETTLE_PS && !clk_halted
              && (clk_return_time < 0 || decision - clk_return_time >= DOWN_SETTLE_PS);
    slow    = slow_time >= 0 && decision - slow_time >= SLOW_SETTLE_PS;
    stopped = stop_checks && clk_halted && decision - stop_rise >= STOP_BOUND_PS
              && decision - ring_up_time >= RING_UP_BOUND_PS;
    slowed  = period_slow_since >= 0 && decision - period_slow_since >= SLOW_BOUND_PS;
    return down || slow || stopped || slowed;
  endfunction

  // A read that was under way when the core reset began may return the old
  // value, the reset value or 0x00. The data byte leaves 3 ring cycles
  // after the header's decision.
  function automatic bit read_overlaps_core_reset(longint data_time);
    return data_time - core_down_time >= -2 * RING_HALF_PS
           && data_time - core_down_time <= LOSS_AFTER_PS + 4 * 2 * RING_HALF_PS;
  endfunction

  function automatic bit ne_forbidden(longint decision);
    return rst_n && decision - core_up_time >= UP_SETTLE_PS && slow_time < 0
           && decision - fast_time >= UP_SETTLE_PS && stop_checks && !clk_halted
           && (clk_return_time < 0 || decision - clk_return_time >= RETURN_BOUND_PS)
           && period_slow_since < 0 && decision - period_fast_since >= RETURN_BOUND_PS
           && (core_half_ps == 0 || core_half_ps <= CORE_HALF_PS);
  endfunction

  // A read needs clk at 1.43 ns or less throughout the ring cycle after its
  // header leaves
  longint slow_from [$];
  longint slow_to   [$];

  function automatic bit read_spoilt(longint header_time);
    foreach (stop_from[k]) begin
      if (stop_from[k] < header_time + RING_PERIOD_PS && stop_to[k] > header_time) begin
        return 1'b1;
      end
    end
    foreach (slow_from[k]) begin
      if (slow_from[k] < header_time + RING_PERIOD_PS && slow_to[k] > header_time) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit first_cycle_after_return(longint header_time);
    return clk_return_time >= 0 && header_time >= clk_return_time
           && header_time < clk_return_time + RING_PERIOD_PS;
  endfunction

  always @(negedge ring_clk) begin
    longint     decision;
    ring_item_t item;
    bit [7:0]   header;
    bit [7:0]   expected;
    bit         local_frame;
    int         f;
    decision = longint'($time) - longint'(RING_HALF_PS);
    if (!checks_on) begin
    end else if (!expect_valid) begin
      if (ring_tx_valid || ring_tx_sof) begin
        fail($sformatf("ring cycle %0d: unexpected byte %02h on ring_tx", ring_cycle, ring_tx));
      end
    end else begin
      item        = expect_item;
      f           = item.frame;
      if (!ring_tx_valid || ring_tx_sof != item.sof) begin
        fail($sformatf("ring cycle %0d: valid %0b sof %0b, expected 1 %0b", ring_cycle, ring_tx_valid,
                       ring_tx_sof, item.sof));
      end
      if (f < 0) begin
        if (ring_tx != item.data) begin
          fail($sformatf("ring cycle %0d: byte %02h, expected %02h", ring_cycle, ring_tx, item.data));
        end
      end else begin
        header      = frame_header[f];
        local_frame = !header[6] && header[3:0] == 4'd0;
        case (item.position)
          0: begin
            if (header[6]) begin
              expected = header;
              passed_frames++;
            end else if (!local_frame) begin
              expected = {header[7:4], header[3:0] - 4'd1};
              passed_frames++;
            end else begin
              expected = {header[7], 1'b1, ring_tx[5], header[4:0]};
              frame_decided[f] = 1'b1;
              frame_ne[f]      = ring_tx[5];
              frame_time[f]    = decision;
              frame_alt[f]     = model_read(0, frame_address[f]);
              note_decision(f, decision, ring_tx[5], header[7]);
              if (ring_tx[5] && ne_forbidden(decision)) begin
                fail($sformatf("frame %0d: NOT_EXECUTED while the core is up", f));
              end
              if (!ring_tx[5] && ne_required(decision)) begin
                fail($sformatf("frame %0d: executed while the core is down or slow", f));
              end
              if (ring_tx[5]) begin
                not_executed_frames++;
              end else begin
                executed_frames++;
                if (watch_first_done && first_done_after_up < 0 && rst_n && core_release_cycle >= 0) begin
                  first_done_after_up = ring_cycle - core_release_cycle;
                end
                if (header[7] && !frame_cut[f]) begin
                  expected_writes.push_back('{address: frame_address[f], data: frame_data[f],
                                              decision: decision, frame: f});
                end
              end
            end
            if (ring_tx != expected) begin
              fail($sformatf("frame %0d: header %02h, expected %02h", f, ring_tx, expected));
            end
          end
          1: begin
            if (ring_tx != frame_address[f][15:8]) begin
              fail($sformatf("frame %0d: address high %02h", f, ring_tx));
            end
          end
          2: begin
            if (ring_tx != frame_address[f][7:0]) begin
              fail($sformatf("frame %0d: address low %02h", f, ring_tx));
            end
          end
          default: begin
            if (local_frame && !header[7]) begin
              if (!frame_decided[f]) begin
                fail($sformatf("frame %0d: data byte without its header", f));
              end
              expected = frame_ne[f] ? 8'h00 : model_read(0, frame_address[f]);
              if (!frame_ne[f] && read_overlaps_core_reset(decision)) begin
                expected = ring_tx;
                ring_reads_open++;
              end else if (!frame_ne[f] && read_spoilt(frame_time[f]) && ring_tx != expected) begin
                if (ring_tx != 8'h00 && !read_values.exists(ring_tx)) begin
                  fail($sformatf("frame %0d: read with clk stopped or slow gave %02h, neither 0x00 nor an earlier read's value",
                                 f, ring_tx));
                end
                expected = ring_tx;
                spoilt_reads++;
              end else if (!frame_ne[f] && first_cycle_after_return(frame_time[f]) && ring_tx == frame_alt[f]
                           && ring_tx != expected) begin
                expected = ring_tx;
                early_reads++;
              end else if (!frame_ne[f]) begin
                ring_reads_checked++;
              end
              if (!frame_ne[f]) begin
                read_values[ring_tx] = 1'b1;
              end
              frame_value[f] = ring_tx;
            end else begin
              expected = frame_data[f];
            end
            if (ring_tx != expected) begin
              fail($sformatf("frame %0d: data %02h, expected %02h (address %04h)", f, ring_tx, expected,
                             frame_address[f]));
            end
          end
        endcase
      end
    end
  end

  // ---------------------------------------------------------------------------
  // CSR write and flush check
  // ---------------------------------------------------------------------------

  int core_cycle = 0;
  int flush_expected [int];

  // ---------------------------------------------------------------------------
  // Stopped clk: answers and waiting writes
  // ---------------------------------------------------------------------------

  bit     waiting_check     = 1'b1;
  int     waiting_at_return = 0;
  int     seen_at_return    = 0;
  bit     waiting_open      = 1'b0;
  int     waiting_edge_max  = 0;
  int     halted_writes_max = 0;

  // Figures of the stop, ring reset and slow runs (measure 1, 2 and 3)
  int     measure           = 0;
  longint stop_exec_max     = -1;
  longint ring_exec_max     = -1;
  longint return_ne_max     = -1;
  longint slow_exec_max     = -1;
  longint fast_ne_max       = -1;

  always @(posedge clk) begin
    core_cycle = core_cycle + 1;
    if (return_pending) begin
      return_pending    = 1'b0;
      return_cycle      = core_cycle;
      seen_at_return    = writes_seen;
      waiting_at_return = 0;
      foreach (expected_writes[k]) begin
        if (expected_writes[k].decision + RING_PERIOD_PS <= clk_return_time) begin
          waiting_at_return++;
        end
      end
      waiting_open = waiting_check && waiting_at_return > 0;
    end

    // Edge n after the return is core_cycle = return_cycle + n - 1, and it
    // applies the writes seen at the falling edges before it
    if (waiting_open && writes_seen - seen_at_return >= waiting_at_return) begin
      waiting_open = 1'b0;
      if (core_cycle - return_cycle + 1 > waiting_edge_max) begin
        waiting_edge_max = core_cycle - return_cycle + 1;
      end
    end
    if (waiting_open && core_cycle == return_cycle + WAITING_EDGES - 1) begin
      waiting_open = 1'b0;
      fail($sformatf("%0d of %0d writes that waited while clk was stopped applied by clk edge %0d after it returned",
                     writes_seen - seen_at_return, waiting_at_return, WAITING_EDGES));
    end
  end

  function automatic void note_decision(int f, longint decision, bit not_executed, bit write);
    if (measure == 1 && clk_halted && !not_executed && decision - stop_rise > stop_exec_max) begin
      stop_exec_max = decision - stop_rise;
    end
    if (measure == 2 && clk_halted && !not_executed && ring_up_time > stop_rise
        && decision - ring_up_time > ring_exec_max) begin
      ring_exec_max = decision - ring_up_time;
    end
    if (measure == 3 && period_slow_since >= 0 && !not_executed && decision - period_slow_since > slow_exec_max) begin
      slow_exec_max = decision - period_slow_since;
    end
    if (measure == 3 && period_slow_since < 0 && not_executed && decision - period_fast_since > fast_ne_max) begin
      fast_ne_max = decision - period_fast_since;
    end
    if ((measure == 1 || measure == 2) && !clk_halted && clk_return_time >= 0 && not_executed
        && decision - clk_return_time > return_ne_max) begin
      return_ne_max = decision - clk_return_time;
    end
    if (clk_halted && !not_executed) begin
      if (write) begin
        halted_writes++;
        if (halted_writes > halted_writes_max) begin
          halted_writes_max = halted_writes;
        end
      end
    end
  endfunction

  always @(negedge clk) begin
    int g;
    int offset;
    if (!checks_on) begin
    end else if (reset) begin
      // A core reset that begins between a write and its flush takes both.
      // The model follows the synchronized reset too, because a write that
      // reaches the CSR between the pin and the reset is cleared with the rest.
      flush_expected.delete(core_cycle);
      model_reset(0);
    end else if ((flush_valid === 1'b1) != flush_expected.exists(core_cycle)) begin
      fail($sformatf("flush_valid %0b, expected %0b", flush_valid, flush_expected.exists(core_cycle)));
    end else if (flush_valid === 1'b1 && int'(flush_session) != flush_expected[core_cycle]) begin
      fail($sformatf("flush_session %0d, expected %0d", flush_session, flush_expected[core_cycle]));
    end
    if (!checks_on) begin
    end else if (csr_write_valid && reset) begin
      // A write that meets the start of a core reset is lost with it
      if (expected_writes.size() > 0 && may_be_lost(expected_writes[0].decision)) begin
        void'(expected_writes.pop_front());
        writes_lost++;
      end
    end else if (csr_write_valid) begin
      writes_seen++;
      while (expected_writes.size() > 0 && may_be_lost(expected_writes[0].decision)
             && (expected_writes[0].address != csr_write_address || expected_writes[0].data != csr_write_data)) begin
        void'(expected_writes.pop_front());
        writes_lost++;
      end
      if (expected_writes.size() == 0) begin
        fail($sformatf("unexpected CSR write %04h <= %02h", csr_write_address, csr_write_data));
      end else if (expected_writes[0].address != csr_write_address || expected_writes[0].data != csr_write_data) begin
        fail($sformatf("CSR write %04h <= %02h, expected %04h <= %02h", csr_write_address, csr_write_data,
                       expected_writes[0].address, expected_writes[0].data));
        void'(expected_writes.pop_front());
      end else begin
        if (expected_writes[0].decision < stale_limit) begin
          fail($sformatf("write of frame %0d, waiting while clk was stopped, applied after the core reset acted",
                         expected_writes[0].frame));
        end
        if (core_up_time > core_down_time && expected_writes[0].decision >= core_down_time - LOSS_BEFORE_PS
            && expected_writes[0].decision < core_up_time) begin
          fail($sformatf("write of frame %0d, decided before the core reset ended, applied after it",
                         expected_writes[0].frame));
        end
        void'(expected_writes.pop_front());
      end
      model_write(0, csr_write_address, csr_write_data);
      if (session_register(csr_write_address, g, offset) && offset == 3 && csr_write_data[2]) begin
        flush_expected[core_cycle + 1] = g;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // No control output unknown once both resets have acted
  // ---------------------------------------------------------------------------

  bit powered_up = 1'b0;

  always @(negedge ring_clk) begin
    if (powered_up && $isunknown({ring_tx_valid, ring_tx_sof, ring_tx, ring_alert, ring_core_in_reset,
                                   ring_write_valid, ring_read_request, ring_read_done})) begin
      fail("unknown value on a ring-side output");
    end
  end

  always @(negedge clk) begin
    if (powered_up && $isunknown({csr_write_valid, csr_write_address, csr_write_data, csr_read_valid,
                                  csr_read_address, csr_read_data, csr_read_data_valid, flush_valid,
                                  flush_session, alert_any})) begin
      fail("unknown value on a core-side output");
    end
    if (powered_up) begin
      for (int g = 0; g < SESSIONS; g++) begin
        if ($isunknown({rate[g], burst[g], cap_enable[g], mask[g], threshold[g]})) begin
          fail($sformatf("unknown configuration of session %0d", g));
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Alert outputs against the model
  // ---------------------------------------------------------------------------

  int alert_any_errors = 0;

  always @(negedge clk) begin
    if (powered_up && (alert_any !== model_any[0] || direct_alert_any !== model_any[1])) begin
      alert_any_errors++;
      if (alert_any_errors <= 10) begin
        fail($sformatf("alert_any %b and %b, expected %b and %b (ALERT_SEEN model %02h and %02h, ports %02h)",
                       alert_any, direct_alert_any, model_any[0], model_any[1], model_seen[0], model_seen[1],
                       alert_ports_now()));
      end else begin
        errors++;
      end
    end
  end

  // ring_alert is alert_any sampled at the ring edge before the last one. A
  // change of alert_any at the very time of a ring edge allows either value,
  // and so does a ring reset, for which the pin's value is not specified.
  logic   pin_first;
  logic   pin_expected;
  bit     pin_first_loose = 1'b0;
  bit     pin_loose       = 1'b0;
  longint pin_first_time  = -1;
  longint alert_any_moved = -1;
  int     pin_errors      = 0;

  always @(alert_any) begin
    alert_any_moved = $time;
    if (alert_any_moved == pin_first_time) begin
      pin_first_loose = 1'b1;
    end
  end

  always @(posedge ring_clk) begin
    pin_expected    = pin_first;
    pin_loose       = ring_reset !== 1'b0 || pin_first_loose;
    pin_first       = alert_any;
    pin_first_time  = $time;
    pin_first_loose = alert_any_moved == pin_first_time;
  end

  always @(negedge ring_clk) begin
    if (powered_up && !pin_loose && ring_alert !== pin_expected) begin
      pin_errors++;
      if (pin_errors <= 10) begin
        fail($sformatf("ring_alert %b, expected %b from alert_any two ring edges back", ring_alert, pin_expected));
      end else begin
        errors++;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Ring reset: nothing leaves while it is held
  // ---------------------------------------------------------------------------

  always @(negedge ring_clk) begin
    if (checks_on && !ring_rst_n && $time - ring_down_time > 6 * RING_HALF_PS && ring_tx_valid) begin
      fail("ring_tx_valid high while ring_rst_n is low");
    end
  end

  // ---------------------------------------------------------------------------
  // Helpers
  // ---------------------------------------------------------------------------

  task automatic wait_script();
    wait (script_next == script.size());
    repeat (12) @(posedge ring_clk);
  endtask

  // Back-to-back writes and reads on eight registers of the last sessions but
  // eight, closed by a read; returns that read's frame
  function automatic int add_mixed_traffic(int frames);
    bit [15:0] targets [8];
    int        id;
    for (int k = 0; k < 8; k++) begin
      targets[k] = session_address(SESSIONS - 16 + k, $urandom_range(0, 4));
    end
    for (int k = 0; k < frames; k++) begin
      if ($urandom_range(0, 1) == 0) begin
        id = add_read(targets[$urandom_range(0, 7)]);
      end else begin
        id = add_write(targets[$urandom_range(0, 7)], 8'($urandom_range(0, 255)));
      end
    end
    return add_read(targets[0]);
  endfunction

  // Stops clk at a random point of the ring cycle in which the driver
  // reaches the given byte of the script
  task automatic stop_clock_at(int index);
    while (script_next < index) begin
      @(negedge ring_clk);
    end
    wait_ps(int'($urandom_range(0, 9_999)));
    core_stop = 1'b1;
    wait (clk_halted);
  endtask

  // Delays in steps of 100 ps, since a computed delay may be zero
  task automatic wait_ps(int delay);
    repeat (delay / 100) #100;
  endtask

  task automatic start_clock();
    core_stop = 1'b0;
    wait (!clk_halted);
  endtask

  task automatic reset_pin(int action, bit level);
    apply_action('{action: action, level: level, valid: 1'b0, sof: 1'b0, data: 8'h00, frame: -1,
                   position: -1});
  endtask

  // Pulses event i of port p (p = -1: block counter i) in the given number
  // of cycles, each kind on its own input, all at once
  task automatic pulse_events(int p [], int i [], int count []);
    int longest;
    longest = 0;
    foreach (count[k]) begin
      longest = (count[k] > longest) ? count[k] : longest;
    end
    for (int t = 0; t < longest; t++) begin
      @(negedge clk);
      foreach (count[k]) begin
        if (t < count[k]) begin
          set_event(p[k], i[k]);
          model_count(0, p[k], i[k]);
        end
      end
      @(negedge clk);
      clear_events();
    end
  endtask

  function automatic void set_event(int p, int i);
    if (p < 0) begin
      case (i)
        0: age_saturated = 1'b1;
        1: stale_discard = 1'b1;
        default: message_sent = 1'b1;
      endcase
    end else begin
      case (i)
        0: drop_malformed[p] = 1'b1;
        1: drop_no_slot[p]   = 1'b1;
        2: drop_masked[p]    = 1'b1;
        3: drop_reset[p]     = 1'b1;
        default: accepted[p] = 1'b1;
      endcase
    end
  endfunction

  function automatic void clear_events();
    for (int p = 0; p < PORTS; p++) begin
      drop_malformed[p] = 1'b0;
      drop_no_slot[p]   = 1'b0;
      drop_masked[p]    = 1'b0;
      drop_reset[p]     = 1'b0;
      accepted[p]       = 1'b0;
    end
    age_saturated = 1'b0;
    stale_discard = 1'b0;
    message_sent  = 1'b0;
  endfunction

  function automatic void check_outputs(string where);
    for (int g = 0; g < SESSIONS; g++) begin
      if (rate[g] != model_rate[0][g] || burst[g] != model_burst[0][g] || cap_enable[g] != model_cap[0][g]
          || mask[g] != model_mask[0][g] || threshold[g] != model_threshold[0][g]) begin
        fail($sformatf("%s: configuration of session %0d differs from the model", where, g));
      end
    end
  endfunction

  function automatic bit [15:0] session_address(int g, int offset);
    return 16'h1000 + 16'(8 * g + offset);
  endfunction

  function automatic bit [15:0] port_address(int p, int i);
    return 16'h0100 + 16'(16 * p + i);
  endfunction

  function automatic void randomize_status();
    for (int g = 0; g < SESSIONS; g++) begin
      session_alert[g] = ($urandom_range(0, 5) == 0);
      session_used[g]  = 4'($urandom_range(0, 15));
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Direct CSR test: a write and a read in any cycle
  // ---------------------------------------------------------------------------

  typedef struct packed {
    int       due;
    bit [7:0] data;
    bit [15:0] address;
  } read_t;

  read_t direct_reads [$];
  int    direct_flush_expected [int];
  int    direct_reads_checked = 0;

  always @(negedge clk) begin
    if (!checks_on) begin
    end else if (direct_read_data_valid) begin
      if (direct_reads.size() == 0) begin
        fail("direct CSR: read data without a read");
      end else begin
        if (direct_reads[0].due != core_cycle) begin
          fail($sformatf("direct CSR: read data in cycle %0d, expected %0d", core_cycle, direct_reads[0].due));
        end
        if (direct_read_data != direct_reads[0].data) begin
          fail($sformatf("direct CSR: read %04h gave %02h, expected %02h", direct_reads[0].address,
                         direct_read_data, direct_reads[0].data));
        end
        void'(direct_reads.pop_front());
        direct_reads_checked++;
      end
    end
    if ((direct_flush_valid === 1'b1) != direct_flush_expected.exists(core_cycle)) begin
      fail("direct CSR: flush_valid");
    end else if (direct_flush_valid === 1'b1 && int'(direct_flush_session) != direct_flush_expected[core_cycle]) begin
      fail("direct CSR: flush_session");
    end
  end

  function automatic bit [15:0] any_address();
    case ($urandom_range(0, 10))
      0:       return 16'($urandom_range(0, 3) == 0 ? 16'h0008 : 16'($urandom_range(0, 2)));
      10:      return 16'h0009;
      1:       return 16'h0020 + 16'($urandom_range(0, 3));
      2, 3:    return port_address($urandom_range(0, PORTS - 1), $urandom_range(0, 5));
      4:       return 16'($urandom_range(0, 65535));
      default: return session_address($urandom_range(0, SESSIONS), $urandom_range(0, 7));
    endcase
  endfunction

  task automatic direct_test(int cycles);
    bit previous_event [PORTS][5];
    bit previous_block [3];
    int p;
    int i;
    int g;
    int offset;
    for (int q = 0; q < PORTS; q++) begin
      for (int k = 0; k < 5; k++) begin
        previous_event[q][k] = 1'b0;
      end
    end
    for (int k = 0; k < 3; k++) begin
      previous_block[k] = 1'b0;
    end
    for (int t = 0; t < cycles; t++) begin
      @(negedge clk);

      // Alerts of one to a few cycles, so that clears of ALERT_SEEN meet them
      for (int s = 0; s < SESSIONS; s++) begin
        if (session_alert[s] && $urandom_range(0, 1) == 0) begin
          session_alert[s] = 1'b0;
        end
      end
      if ($urandom_range(0, 3) == 0) begin
        session_alert[$urandom_range(0, SESSIONS - 1)] = 1'b1;
      end

      direct_write_valid   = 1'($urandom_range(0, 1));
      direct_write_address = any_address();
      direct_write_data    = 8'($urandom_range(0, 255));
      direct_read_valid    = 1'($urandom_range(0, 1));
      direct_read_address  = ($urandom_range(0, 3) == 0) ? direct_write_address : any_address();

      // A read sees the writes of earlier cycles and the events of two cycles back
      if (direct_read_valid) begin
        direct_reads.push_back('{due: core_cycle + 2, data: model_read(1, direct_read_address),
                                 address: direct_read_address});
      end

      // A clear and an event in one cycle at the counter leave a count of 1
      if (direct_write_valid) begin
        model_write(1, direct_write_address, direct_write_data);
        if (session_register(direct_write_address, g, offset) && offset == 3 && direct_write_data[2]) begin
          direct_flush_expected[core_cycle + 1] = g;
        end
      end
      for (int q = 0; q < PORTS; q++) begin
        for (int k = 0; k < 5; k++) begin
          if (previous_event[q][k]) begin
            if (direct_write_valid && counter_register(direct_write_address, p, i) && p == q && i == k) begin
              model_port[1][q][k] = 8'h01;
            end else begin
              model_count(1, q, k);
            end
          end
          previous_event[q][k] = ($urandom_range(0, 7) == 0) || (q == 1 && k == 0 && t < 300);
          direct_event[q][k]   = previous_event[q][k];
        end
      end
      for (int k = 0; k < 3; k++) begin
        if (previous_block[k]) begin
          if (direct_write_valid && counter_register(direct_write_address, p, i) && p < 0 && i == k) begin
            model_block[1][k] = 8'h01;
          end else begin
            model_count(1, -1, k);
          end
        end
        previous_block[k]     = ($urandom_range(0, 7) == 0);
        direct_block_event[k] = previous_block[k];
      end
    end
    @(negedge clk);
    direct_write_valid = 1'b0;
    direct_read_valid  = 1'b0;

    // Alerts end with the traffic, so that alert_any below rests on
    // ALERT_SEEN alone
    for (int s = 0; s < SESSIONS; s++) begin
      session_alert[s] = 1'b0;
    end

    for (int q = 0; q < PORTS; q++) begin
      for (int k = 0; k < 5; k++) begin
        direct_event[q][k] = 1'b0;
      end
    end
    for (int k = 0; k < 3; k++) begin
      direct_block_event[k] = 1'b0;
    end
    repeat (6) @(negedge clk);
    if (direct_reads.size() != 0) begin
      fail("direct CSR: reads left without data");
    end
    for (int s = 0; s < SESSIONS; s++) begin
      if (direct_rate[s] != model_rate[1][s] || direct_burst[s] != model_burst[1][s]
          || direct_cap_enable[s] != model_cap[1][s] || direct_mask[s] != model_mask[1][s]
          || direct_threshold[s] != model_threshold[1][s]) begin
        fail($sformatf("direct CSR: configuration of session %0d differs from the model", s));
      end
    end
    if (direct_alert_any != (model_read(1, 16'h0008) != 8'h00 || model_read(1, 16'h0009) != 8'h00)) begin
      fail($sformatf("direct CSR: alert_any %b with ALERT_SEEN %02h", direct_alert_any, model_read(1, 16'h0009)));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Direct CSR test: ALERT_SEEN cycle by cycle
  // ---------------------------------------------------------------------------

  // One clk cycle: the alert of the first session of each port in ports, a
  // write of clear to ALERT_SEEN when clear is not negative, and a read of
  // ALERT_SEEN that must return seen when seen is not negative. any, when
  // not negative, is the alert_any expected from the edge before.
  task automatic seen_step(bit [7:0] ports, int clear, int seen, int any, string step);
    @(negedge clk);
    if (any >= 0 && direct_alert_any !== 1'(any)) begin
      fail($sformatf("direct CSR, %s: alert_any %b, expected %0d", step, direct_alert_any, any));
    end
    for (int g = 0; g < SESSIONS; g++) begin
      session_alert[g] = g % SESSIONS_PER_PORT == 0 && ports[g / SESSIONS_PER_PORT];
    end
    direct_write_valid   = clear >= 0;
    direct_write_address = 16'h0009;
    direct_write_data    = 8'(clear);
    direct_read_valid    = seen >= 0;
    direct_read_address  = 16'h0009;
    if (seen >= 0) begin
      direct_reads.push_back('{due: core_cycle + 2, data: 8'(seen), address: 16'h0009});
    end
  endtask

  task automatic direct_seen_test();
    // Clear all, then an alert of one cycle is kept until a write of 1
    seen_step(8'h00, -1, -1, -1, "settle");
    seen_step(8'h00, 'hFF, -1, -1, "clear all");
    seen_step(8'h00, -1, 'h00, -1, "read after clear all");
    seen_step(8'h08, -1, -1, 0, "alert of port 3");
    seen_step(8'h00, -1, 'h08, 1, "read after the alert");
    seen_step(8'h00, 'h00, 'h08, 1, "write of 0");
    seen_step(8'h00, 'hF7, 'h08, 1, "write of 1 to the other bits");
    seen_step(8'h00, -1, 'h08, 1, "read after the writes");

    // Set wins over a clear in the same cycle
    seen_step(8'h08, 'h08, -1, 1, "clear with the alert up");
    seen_step(8'h00, -1, 'h08, 1, "read after the clear with the alert up");

    // A clear in the cycle after the alert ends takes the bit
    seen_step(8'h08, -1, -1, 1, "alert before the clear");
    seen_step(8'h00, 'h08, 'h08, 1, "clear after the alert");
    seen_step(8'h00, -1, 'h00, 1, "read after the clear");
    seen_step(8'h00, -1, -1, 0, "nothing kept");

    // An alert in the cycle after a clear sets the bit again
    seen_step(8'h01, -1, -1, 0, "alert of port 0");
    seen_step(8'h00, 'h01, -1, 1, "clear of port 0");
    seen_step(8'h01, -1, -1, 1, "alert after the clear");
    seen_step(8'h00, -1, 'h01, 1, "read after the alert after the clear");

    // A write of 0 leaves a bit that an alert sets in the cycle of the write
    seen_step(8'h00, 'h01, -1, 1, "clear of port 0 again");
    seen_step(8'h02, -1, 'h00, 1, "alert of port 1");
    seen_step(8'h20, 'h00, -1, 1, "write of 0 with port 5 alert");
    seen_step(8'h80, 'h02, 'h22, 1, "clear of port 1 with port 7 alert");
    seen_step(8'h00, -1, 'hA0, 1, "read after clear of port 1");
    seen_step(8'h00, 'hA0, -1, 1, "clear of ports 5 and 7");
    seen_step(8'h00, -1, 'h00, 1, "read after clear of ports 5 and 7");
    seen_step(8'h00, -1, -1, 0, "nothing kept at the end");
    seen_step(8'h00, -1, -1, 0, "idle");
    direct_write_valid = 1'b0;
    direct_read_valid  = 1'b0;
    repeat (4) @(negedge clk);
    if (direct_reads.size() != 0) begin
      fail("direct CSR: ALERT_SEEN reads left without data");
    end
  endtask

  // ---------------------------------------------------------------------------
  // Watchdog
  // ---------------------------------------------------------------------------

  initial begin
    #(400_000_000);
    $display("ERROR: watchdog");
    $fatal(1, "control_tb: FAIL (watchdog)");
  end

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  bit [15:0] written [$];
  bit        clear_met = 1'b0;
  bit [15:0] block_reads [28] = '{16'h0000, 16'h0001, 16'h0008, 16'h0020, 16'h0021, 16'h0022, 16'h0002,
                                  16'h0009, 16'h0023, 16'h0100, 16'h0104, 16'h0105, 16'h0108, 16'h0174,
                                  16'h0180, 16'h1000, 16'h1001, 16'h1002, 16'h1003, 16'h1004, 16'h1005,
                                  16'h1006, 16'h1007, 16'h11FD, 16'h1200, 16'h13F8, 16'h2000, 16'hFFFF};

  initial begin
    int id;
    int first_after_reset;
    int cut_frame;
    int dropped;
    int settled;
    int seen_id;
    bit [7:0] kept;
    bit [7:0] lowest;
    bit [15:0] address;

    clear_events();
    randomize_status();
    model_reset(0);
    model_reset(1);
    ring_rx              = 8'h00;
    ring_rx_valid        = 1'b0;
    ring_rx_sof          = 1'b0;
    direct_write_valid   = 1'b0;
    direct_write_address = '0;
    direct_write_data    = '0;
    direct_read_valid    = 1'b0;
    direct_read_address  = '0;
    for (int q = 0; q < PORTS; q++) begin
      for (int k = 0; k < 5; k++) begin
        direct_event[q][k] = 1'b0;
      end
    end
    for (int k = 0; k < 3; k++) begin
      direct_block_event[k] = 1'b0;
    end

    // Power-up: both resets, then release
    wait (checks_on);
    add_action(ACTION_CORE_RESET, 1'b1);
    add_action(ACTION_RING_RESET, 1'b1);
    add_idle(60);
    wait_script();
    powered_up = 1'b1;

    // Direct CSR: writes and reads in every cycle
    direct_test(1500);
    direct_seen_test();
    $display("direct CSR: %0d reads checked; ALERT_SEEN writes: %0d met an alert of a bit written as 1, %0d cleared a kept bit",
             direct_reads_checked, seen_clears_met, seen_clears_taken);
    if (seen_clears_met == 0 || seen_clears_taken == 0) begin
      fail("direct CSR: no write to ALERT_SEEN met an alert, or none cleared a kept bit");
    end
    @(negedge clk);
    randomize_status();

    // Block registers, counters at reset, unmapped addresses
    foreach (block_reads[k]) begin
      id = add_read(block_reads[k]);
    end

    // Frames for other nodes, and frames already done
    for (int hop = 1; hop < 16; hop++) begin
      id = add_frame(header_of(hop[0], hop), 16'h1000 + 16'(hop), 8'(hop * 7));
    end
    id = add_frame(8'h40, 16'h1000, 8'h11);
    id = add_frame(8'hC0, 16'h1008, 8'h22);
    id = add_frame(8'h63, 16'h1010, 8'h33);
    id = add_frame(8'hE5, 16'h1018, 8'h44);
    wait_script();
    check_outputs("after reads");

    // Back-to-back writes to every kind of register, then the reads back
    for (int k = 0; k < 64; k++) begin
      int g;
      int offset;
      g       = $urandom_range(0, SESSIONS - 1);
      offset  = $urandom_range(0, 7);
      address = session_address(g, offset);
      id = add_write(address, 8'($urandom_range(0, 255)));
      written.push_back(address);
      if (k % 16 == 5) begin
        id = add_frame(header_of(1'b1, 2), session_address(g, 0), 8'hEE);
      end
    end
    id = add_write(16'h0000, 8'h00);
    id = add_write(16'h0001, 8'h7F);
    id = add_write(16'h0008, 8'hFF);
    id = add_write(16'h0009, 8'hFF);
    id = add_write(16'h4000, 8'h12);
    written.push_back(16'h0000);
    written.push_back(16'h0001);
    written.push_back(16'h0008);
    written.push_back(16'h0009);
    foreach (written[k]) begin
      id = add_read(written[k]);
    end
    wait_script();
    check_outputs("after writes");

    // Counters: saturating, wrapping, cleared by any write
    pulse_events('{2, 5, 7, -1, -1, -1}, '{0, 4, 3, 0, 1, 2}, '{300, 300, 3, 2, 1, 260});
    repeat (4) @(negedge clk);
    for (int p = 0; p < PORTS; p++) begin
      for (int i = 0; i < 5; i++) begin
        id = add_read(port_address(p, i));
      end
    end
    for (int i = 0; i < 3; i++) begin
      id = add_read(16'h0020 + 16'(i));
    end
    id = add_write(port_address(2, 0), 8'h55);
    id = add_write(16'h0022, 8'h00);
    id = add_read(port_address(2, 0));
    id = add_read(16'h0022);
    id = add_read(port_address(5, 4));
    wait_script();

    // Status and alerts
    @(negedge clk);
    randomize_status();
    session_alert[9] = 1'b1;
    repeat (10) @(negedge ring_clk);
    for (int g = 0; g < SESSIONS; g += 3) begin
      id = add_read(session_address(g, 5));
    end
    id = add_read(16'h0008);
    seen_id = add_read(16'h0009);
    wait_script();
    if (!ring_alert) begin
      fail("ring_alert low with an alert set");
    end
    if (!frame_value[seen_id][1]) begin
      fail($sformatf("ALERT_SEEN read %02h with the alert of port 1 up", frame_value[seen_id]));
    end
    @(negedge clk);
    for (int g = 0; g < SESSIONS; g++) begin
      session_alert[g] = 1'b0;
    end
    repeat (10) @(negedge ring_clk);

    // The alerts have ended, and the pin stays high until every bit kept in
    // ALERT_SEEN is cleared by a write of 1
    if (!ring_alert) begin
      fail("ring_alert low with ALERT_SEEN bits kept");
    end
    id = add_read(16'h0008);
    seen_id = add_read(16'h0009);
    wait_script();
    kept   = frame_value[seen_id];
    lowest = kept & (~kept + 8'd1);
    if (frame_value[id] != 8'h00 || !kept[1]) begin
      fail($sformatf("ALERT_PORTS %02h and ALERT_SEEN %02h after the alerts ended, expected 00 and bit 1 set",
                     frame_value[id], kept));
    end
    id = add_write(16'h0009, lowest);
    seen_id = add_read(16'h0009);
    id = add_write(16'h0009, 8'h00);
    id = add_read(16'h0009);
    wait_script();
    if (frame_value[seen_id] != (kept & ~lowest)) begin
      fail($sformatf("ALERT_SEEN %02h after a write of %02h to %02h, expected %02h", frame_value[seen_id], lowest,
                     kept, kept & ~lowest));
    end
    if (frame_value[id] != (kept & ~lowest)) begin
      fail($sformatf("ALERT_SEEN %02h after a write of 00 to %02h", frame_value[id], kept & ~lowest));
    end
    if (!ring_alert) begin
      fail("ring_alert low with ALERT_SEEN bits kept after a partial clear");
    end
    id = add_write(16'h0009, kept);
    seen_id = add_read(16'h0009);
    wait_script();
    if (frame_value[seen_id] != 8'h00) begin
      fail($sformatf("ALERT_SEEN %02h after a write of %02h, expected 00", frame_value[seen_id], kept));
    end
    if (ring_alert) begin
      fail("ring_alert high with no alert present or kept");
    end

    // An alert of one clk cycle, well inside a ring cycle, raises ring_alert
    // and keeps it high until its bit is cleared
    @(posedge ring_clk);
    repeat (2) @(negedge clk);
    session_alert[2 * SESSIONS_PER_PORT + 1] = 1'b1;
    @(negedge clk);
    session_alert[2 * SESSIONS_PER_PORT + 1] = 1'b0;
    repeat (3) @(negedge ring_clk);
    if (!ring_alert) begin
      fail("ring_alert low after an alert shorter than a ring cycle");
    end
    for (int k = 0; k < 30; k++) begin
      @(negedge ring_clk);
      if (!ring_alert) begin
        fail("ring_alert fell while ALERT_SEEN kept a bit");
        break;
      end
    end
    id = add_read(16'h0008);
    seen_id = add_read(16'h0009);
    wait_script();
    if (frame_value[id] != 8'h00 || frame_value[seen_id] != 8'h04) begin
      fail($sformatf("ALERT_PORTS %02h and ALERT_SEEN %02h after a short alert of port 2, expected 00 and 04",
                     frame_value[id], frame_value[seen_id]));
    end
    if (!ring_alert) begin
      fail("ring_alert low with ALERT_SEEN bits kept after a short alert");
    end

    // A ring clear that meets an alert of its port in the clk cycle in which
    // it acts leaves that bit set, and clears the other bit written as 1
    @(negedge clk);
    session_alert[6 * SESSIONS_PER_PORT] = 1'b1;
    @(negedge clk);
    session_alert[6 * SESSIONS_PER_PORT] = 1'b0;
    clear_met = 1'b0;
    id = add_write(16'h0009, 8'h44);
    fork
      begin
        do begin
          @(negedge clk);
        end while (!(csr_write_valid === 1'b1 && csr_write_address === 16'h0009));
        session_alert[2 * SESSIONS_PER_PORT + 3] = 1'b1;
        @(negedge clk);
        session_alert[2 * SESSIONS_PER_PORT + 3] = 1'b0;
        clear_met = 1'b1;
      end
    join_none
    seen_id = add_read(16'h0009);
    wait_script();
    if (!clear_met) begin
      fail("the write to ALERT_SEEN did not reach the CSR");
    end
    if (frame_value[seen_id] != 8'h04) begin
      fail($sformatf("ALERT_SEEN %02h after a write of 44 that met an alert of port 2, expected 04",
                     frame_value[seen_id]));
    end
    if (!ring_alert) begin
      fail("ring_alert low with ALERT_SEEN bits kept after a clear that met an alert");
    end
    id = add_write(16'h0009, 8'h04);
    seen_id = add_read(16'h0009);
    wait_script();
    if (frame_value[seen_id] != 8'h00) begin
      fail($sformatf("ALERT_SEEN %02h after a write of 04 with no alert, expected 00", frame_value[seen_id]));
    end
    if (ring_alert) begin
      fail("ring_alert high after ALERT_SEEN was cleared");
    end

    // A ring reset alone keeps ALERT_SEEN, and a core reset clears it
    @(negedge clk);
    session_alert[0] = 1'b1;
    session_alert[7 * SESSIONS_PER_PORT + 5] = 1'b1;
    @(negedge clk);
    session_alert[0] = 1'b0;
    session_alert[7 * SESSIONS_PER_PORT + 5] = 1'b0;
    seen_id = add_read(16'h0009);
    add_idle(8);
    add_action(ACTION_RING_RESET, 1'b0);
    add_idle(4);
    add_action(ACTION_RING_RESET, 1'b1);
    add_idle(20);
    id = add_read(16'h0009);
    wait_script();
    if (frame_value[seen_id] != 8'h81 || frame_ne[id] || frame_value[id] != 8'h81) begin
      fail($sformatf("ALERT_SEEN %02h before a ring reset alone and %02h after it, expected 81",
                     frame_value[seen_id], frame_value[id]));
    end
    if (!ring_alert) begin
      fail("ring_alert low after a ring reset alone with ALERT_SEEN bits kept");
    end
    add_action(ACTION_CORE_RESET, 1'b0);
    add_idle(10);
    add_action(ACTION_CORE_RESET, 1'b1);
    add_idle(60);
    id = add_read(16'h0009);
    wait_script();
    if (frame_ne[id] || frame_value[id] != 8'h00) begin
      fail($sformatf("ALERT_SEEN %02h after a core reset, expected 00", frame_value[id]));
    end
    if (ring_alert || direct_alert_any) begin
      fail($sformatf("ring_alert %b and alert_any %b after a core reset with no alert present", ring_alert,
                     direct_alert_any));
    end

    // Ring reset in mid-frame, the first frame in the first cycle that the
    // node takes after the release, then frames back to back
    for (int k = 0; k < 4; k++) begin
      id = add_write(session_address(10 + k, 0), 8'(8'h30 + k));
    end
    cut_frame = script.size();
    id = add_write(session_address(20, 0), 8'h99);
    insert_action(cut_frame + 2, ACTION_RING_RESET, 1'b0);
    id = add_write(session_address(21, 0), 8'h77);
    add_action(ACTION_RING_RESET, 1'b1);
    add_byte(1'b1, 8'h0C);
    first_after_reset = add_write(session_address(22, 0), 8'h5A);
    id = add_read(session_address(22, 0));
    id = add_write(session_address(23, 1), 8'h6B);
    id = add_read(session_address(23, 1));
    id = add_frame(header_of(1'b0, 3), session_address(24, 0), 8'h00);
    for (int k = 0; k < 4; k++) begin
      id = add_read(session_address(10 + k, 0));
    end
    id = add_read(session_address(21, 0));
    wait_script();
    if (!frame_decided[first_after_reset] || frame_ne[first_after_reset]) begin
      fail("the write right after the ring reset was not executed");
    end

    // Ring reset released in the cycle of a sof: that frame is dropped
    id = add_write(session_address(25, 0), 8'h01);
    add_action(ACTION_RING_RESET, 1'b0);
    add_idle(3);
    add_action(ACTION_RING_RESET, 1'b1);
    dropped = add_write(session_address(25, 0), 8'h02);
    first_after_reset = add_write(session_address(25, 0), 8'h03);
    id = add_read(session_address(25, 0));
    wait_script();
    if (frame_decided[dropped]) begin
      fail("a frame whose sof came with the ring reset release was taken");
    end
    if (!frame_decided[first_after_reset] || frame_ne[first_after_reset]) begin
      fail("the write after the dropped frame was not executed");
    end
    check_outputs("after ring resets");

    // Frames cut short upstream: a read and a write without their data byte,
    // each followed at once by a complete frame
    id = add_write(session_address(26, 0), 8'h26);
    id = add_frame(header_of(1'b0, 0), session_address(26, 0), 8'h00, 3);
    id = add_read(session_address(26, 1));
    id = add_frame(header_of(1'b1, 0), session_address(26, 0), 8'hEE, 3);
    id = add_read(session_address(26, 0));
    id = add_frame(header_of(1'b0, 0), session_address(26, 4), 8'h00, 2);
    id = add_read(16'h0000);
    wait_script();

    // Core reset alone in mid-traffic, and a write in the first ring cycle
    // after it ends
    for (int k = 0; k < 6; k++) begin
      id = add_write(session_address(30, 0), 8'(8'h40 + k));
      id = add_read(session_address(30, 0));
    end
    core_release_cycle = -1;
    add_action(ACTION_CORE_RESET, 1'b0);
    for (int k = 0; k < 6; k++) begin
      id = add_write(session_address(31, 0), 8'(8'h50 + k));
      id = add_read(session_address(31, 0));
    end
    add_action(ACTION_CORE_RESET, 1'b1);
    first_after_reset = add_write(session_address(32, 0), 8'h60);
    for (int k = 1; k < 24; k++) begin
      id = add_write(session_address(32, 0), 8'(8'h60 + k));
    end
    settled = add_read(session_address(32, 0));
    for (int k = 0; k < 4; k++) begin
      id = add_read(session_address(30 + k, 0));
    end
    id = add_read(16'h0022);
    watch_first_done = 1'b1;
    wait_script();
    watch_first_done = 1'b0;
    // Either answer is allowed for that write, and the checks above hold it
    // to its answer
    if (!frame_decided[first_after_reset]) begin
      fail("the write in the first ring cycle after the core reset was not answered");
    end
    if (frame_ne[settled]) begin
      fail("the core did not come back after its reset");
    end
    begin
      bit done_seen;
      done_seen = 1'b0;
      for (int f = first_after_reset; f < settled; f++) begin
        if (done_seen && frame_ne[f]) begin
          fail($sformatf("frame %0d: NOT_EXECUTED after the core had come back", f));
        end
        done_seen |= !frame_ne[f];
      end
    end
    $display("core reset: the write in the first ring cycle after it was %0s; first executed header %0d ring cycles after rst_n rose",
             frame_ne[first_after_reset] ? "not executed" : "executed", first_done_after_up);
    check_outputs("after the core reset");

    // Slow core clock: frames are answered NOT_EXECUTED until it is fast again
    @(negedge clk);
    core_slow = 1'b1;
    slow_time = $time;
    add_idle(40);
    for (int k = 0; k < 4; k++) begin
      id = add_write(session_address(40, 0), 8'(8'h70 + k));
      id = add_read(session_address(40, 0));
      id = add_read(16'h0000);
    end
    wait_script();
    @(negedge clk);
    core_slow = 1'b0;
    slow_time = -1;
    fast_time = $time;
    add_idle(60);
    id = add_read(16'h0000);
    id = add_read(session_address(40, 0));
    id = add_write(session_address(40, 0), 8'h7E);
    id = add_read(session_address(40, 0));
    wait_script();
    if (frame_ne[id]) begin
      fail("reads did not return after the core clock came back");
    end

    // Core clock 5% slower than its period: reads must still be answered
    @(negedge clk);
    core_late = 1'b1;
    add_idle(30);
    for (int k = 0; k < 30; k++) begin
      id = add_write(session_address(41, 0), 8'(k));
      id = add_read(session_address(41, 0));
    end
    wait_script();
    @(negedge clk);
    core_late = 1'b0;
    for (int f = id - 59; f <= id; f++) begin
      if (frame_ne[f]) begin
        fail($sformatf("frame %0d: NOT_EXECUTED with clk 5%% slow", f));
      end
    end

    // Resets of either domain at random bytes of back-to-back traffic
    jitter_actions = 1'b1;
    for (int round = 0; round < 24; round++) begin
      int        base;
      int        cut;
      int        length;
      bit        ring_side;
      bit [15:0] targets [6];
      for (int k = 0; k < 6; k++) begin
        targets[k] = (k == 5) ? port_address($urandom_range(0, PORTS - 1), 4)
                              : session_address(SESSIONS - 8 + $urandom_range(0, 7), $urandom_range(0, 4));
      end
      base = script.size();
      for (int k = 0; k < 12; k++) begin
        if ($urandom_range(0, 2) == 0) begin
          id = add_read(targets[$urandom_range(0, 5)]);
        end else begin
          id = add_write(targets[$urandom_range(0, 5)], 8'($urandom_range(0, 255)));
        end
      end
      add_idle(50);
      ring_side = 1'($urandom_range(0, 1));
      cut       = $urandom_range(0, 40);
      length    = ring_side ? $urandom_range(1, 8) : $urandom_range(1, 30);
      insert_action(base + cut, ring_side ? ACTION_RING_RESET : ACTION_CORE_RESET, 1'b0);
      insert_action(base + cut + 1 + length, ring_side ? ACTION_RING_RESET : ACTION_CORE_RESET, 1'b1);

      // A second reset of either domain soon after the first
      if ($urandom_range(0, 2) == 0) begin
        cut       = base + cut + 2 + length + $urandom_range(0, 6);
        ring_side = 1'($urandom_range(0, 1));
        length    = $urandom_range(1, 4);
        if (cut + 1 + length <= script.size()) begin
          insert_action(cut, ring_side ? ACTION_RING_RESET : ACTION_CORE_RESET, 1'b0);
          insert_action(cut + 1 + length, ring_side ? ACTION_RING_RESET : ACTION_CORE_RESET, 1'b1);
        end
      end
      foreach (targets[k]) begin
        id = add_read(targets[k]);
      end
      wait_script();
      if (!rst_n || !ring_rst_n || !frame_decided[id] || frame_ne[id]) begin
        fail($sformatf("round %0d: the block did not come back after its resets (%0b %0b %0b %0b)", round,
                       rst_n, ring_rst_n, frame_decided[id], frame_ne[id]));
      end
    end
    jitter_actions = 1'b0;
    check_outputs("after random resets");

    // clk stopped at random points of back-to-back writes and reads, in one
    // round of four too briefly to be found
    measure = 1;
    for (int round = 0; round < 16; round++) begin
      int base;
      base = script.size();
      id   = add_mixed_traffic(48);
      stop_clock_at(base + $urandom_range(8, 48));
      repeat ((round % 4 == 0) ? $urandom_range(1, 8) : $urandom_range(12, 60)) @(posedge ring_clk);
      wait_ps(int'($urandom_range(0, 9_999)));
      start_clock();
      wait_script();
      if (frame_ne[id]) begin
        fail($sformatf("stop round %0d: the block did not come back after clk returned", round));
      end
    end
    check_outputs("after clk stops");

    // A write or a read whose header leaves in the first ring cycle after
    // clk returns, after a stop that is found and after one too brief. The
    // driver puts a header on ring_rx 35 ns before it leaves.
    for (int round = 0; round < 8; round++) begin
      int     base;
      int     target;
      bit     brief;
      longint header_leaves;
      brief = round >= 2;
      base  = script.size();
      id    = add_mixed_traffic(48);
      if (!brief) begin
        stop_clock_at(base + $urandom_range(8, 16));
        repeat ($urandom_range(20, 40)) @(posedge ring_clk);
      end else begin
        repeat ($urandom_range(8, 16)) @(negedge ring_clk);
      end
      forever begin
        @(negedge ring_clk);
        #1;
        if (ring_rx_valid && ring_rx_sof && ring_rx[7] == 1'(round % 2)) begin
          break;
        end
      end
      target        = sent[ring_cycle].frame;
      header_leaves = longint'($time) - 1 + 7 * RING_HALF_PS;
      if (brief) begin
        core_stop = 1'b1;
        wait (clk_halted);
      end
      wait_ps(int'(header_leaves - longint'($time)) - CORE_HALF_PS - int'($urandom_range(500, 9_000)));
      start_clock();
      wait_script();
      if (!frame_decided[target] || !first_cycle_after_return(frame_time[target])) begin
        fail($sformatf("first-cycle round %0d: frame %0d did not leave in the first ring cycle after clk returned",
                       round, target));
      end
      $display("clk returned %0d ps before the header of %0s frame %0d left, after a %0s stop: %0s",
               frame_time[target] - clk_return_time, (round % 2 == 1) ? "write" : "read", target,
               brief ? "brief" : "long", frame_ne[target] ? "not executed" : "executed");
      if (frame_ne[id]) begin
        fail($sformatf("first-cycle round %0d: the block did not come back after clk returned", round));
      end
    end

    // Ring reset during a stop. When ring_rst_n falls 10 ring cycles or more
    // after the last clk edge the waiting writes must be applied when clk
    // returns; after an earlier fall they may be lost.
    measure = 2;
    for (int round = 0; round < 6; round++) begin
      int base;
      bit late;
      late = round < 3;
      base = script.size();
      id   = add_mixed_traffic(56);
      stop_clock_at(base + $urandom_range(8, 24));
      if (late) begin
        repeat ($urandom_range(11, 20)) @(negedge ring_clk);
      end else begin
        repeat ($urandom_range(0, 8)) @(negedge ring_clk);
        loss_from.push_back(stop_rise - 2 * RING_PERIOD_PS);
        loss_to.push_back(longint'($time) + RING_PERIOD_PS + LOSS_AFTER_PS);
        waiting_check = 1'b0;
      end
      wait_ps(int'($urandom_range(100, 9_000)));
      reset_pin(ACTION_RING_RESET, 1'b0);
      repeat ($urandom_range(1, 8)) @(negedge ring_clk);
      wait_ps(int'($urandom_range(100, 9_000)));
      reset_pin(ACTION_RING_RESET, 1'b1);
      repeat ($urandom_range(15, 30)) @(posedge ring_clk);
      start_clock();
      wait_script();
      waiting_check = 1'b1;
      if (frame_ne[id]) begin
        fail($sformatf("ring reset round %0d: the block did not come back after clk returned", round));
      end
    end
    check_outputs("after ring resets during stops");

    // Core reset that begins during a stop: it acts when clk returns, and the
    // waiting writes are lost. One popped in the last cycle before the stop
    // may reach the CSR in the edge before the reset acts, which clears it.
    measure = 0;
    for (int round = 0; round < 2; round++) begin
      int base;
      base = script.size();
      id   = add_mixed_traffic(64);
      stop_clock_at(base + $urandom_range(8, 24));
      repeat ($urandom_range(0, 20)) @(negedge ring_clk);
      loss_from.push_back(stop_rise - 2 * RING_PERIOD_PS);
      loss_to.push_back(64'h7FFF_FFFF_FFFF_FFFF);
      waiting_check = 1'b0;
      reset_pin(ACTION_CORE_RESET, 1'b0);
      repeat ($urandom_range(5, 20)) @(negedge ring_clk);
      start_clock();
      wait (reset === 1'b1);
      stale_limit = core_down_time;
      loss_to[loss_to.size() - 1] = longint'($time) + LOSS_AFTER_PS;
      repeat ($urandom_range(2, 10)) @(negedge ring_clk);
      reset_pin(ACTION_CORE_RESET, 1'b1);
      wait_script();
      waiting_check = 1'b1;
      if (frame_ne[id]) begin
        fail($sformatf("core reset round %0d: the block did not come back after its reset", round));
      end
    end
    check_outputs("after core resets during stops");

    // Slowed clk: periods above the read limit during traffic, then the
    // normal period again. A change takes effect after the half period in
    // progress.
    begin
      int slow_halves [4];
      slow_halves = '{800, 1_100, 1_500, 10_000};
      measure     = 3;
      foreach (slow_halves[k]) begin
        int base;
        int stop_at;
        base = script.size();
        id   = add_mixed_traffic(48);
        stop_at = base + $urandom_range(8, 24);
        while (script_next < stop_at) begin
          @(negedge ring_clk);
        end
        wait_ps(int'($urandom_range(0, 9_999)));
        core_half_ps      = slow_halves[k];
        period_slow_since = longint'($time) + longint'(CORE_HALF_PS);
        slow_from.push_back(longint'($time));
        slow_to.push_back(64'h7FFF_FFFF_FFFF_FFFF);
        repeat (40) @(posedge ring_clk);
        wait_ps(int'($urandom_range(0, 9_999)));
        core_half_ps      = 0;
        period_slow_since = -1;
        period_fast_since = longint'($time) + longint'(slow_halves[k]);
        slow_to[slow_to.size() - 1] = period_fast_since;
        wait_script();
        if (frame_ne[id]) begin
          fail($sformatf("slow clk %0d ps: the block did not come back at the normal period", 2 * slow_halves[k]));
        end
      end
    end
    check_outputs("after slowed clk");

    measure = 0;

    // Crossing full: with the activity check held blind (age forced to 0)
    // and clk stopped, four writes wait and every later frame for this block
    // leaves NOT_EXECUTED, so none is dropped
    begin
      int first;
      add_idle(10);
      wait_script();
      stop_checks = 1'b0;
      force u_ring_cdc.echo_age = '0;
      core_stop = 1'b1;
      wait (clk_halted);
      first = frame_count;
      for (int k = 0; k < 8; k++) begin
        id = add_write(session_address(SESSIONS - 24 + k, 0), 8'(8'h90 + k));
      end
      for (int k = 0; k < 4; k++) begin
        id = add_read(session_address(SESSIONS - 24 + k, 0));
      end
      wait_script();
      for (int f = first; f <= id; f++) begin
        if (frame_ne[f] != (f >= first + 4)) begin
          fail($sformatf("crossing full: frame %0d %0s", f, frame_ne[f] ? "not executed" : "executed"));
        end
      end
      release u_ring_cdc.echo_age;
      start_clock();
      add_idle(20);
      wait_script();
      stop_checks = 1'b1;
      for (int k = 0; k < 8; k++) begin
        id = add_read(session_address(SESSIONS - 24 + k, 0));
      end
      wait_script();
      if (frame_ne[id]) begin
        fail("crossing full: the block did not come back after clk returned");
      end
    end
    check_outputs("after the full crossing");
    $display("clk stopped: latest executed header %0d ps after the last clk edge, latest NOT_EXECUTED header %0d ps after clk returned",
             stop_exec_max, return_ne_max);
    $display("ring reset during a stop: latest executed header %0d ps after ring_rst_n rose", ring_exec_max);
    $display("clk slowed: latest executed header %0d ps after the change, latest NOT_EXECUTED header %0d ps after the normal period returned",
             slow_exec_max, fast_ne_max);
    $display("clk stopped: at most %0d writes executed in one stop, waiting writes applied by clk edge %0d after the return",
             halted_writes_max, waiting_edge_max);
    $display("reads: %0d spoilt by a stopped or slow clk, %0d in the first ring cycle after the return with the older value",
             spoilt_reads, early_reads);

    // Settle and close
    repeat (20) @(negedge ring_clk);
    foreach (expected_writes[k]) begin
      if (!may_be_lost(expected_writes[k].decision)) begin
        fail($sformatf("write %04h <= %02h of frame %0d never reached the CSR", expected_writes[k].address,
                       expected_writes[k].data, expected_writes[k].frame));
      end
    end
    check_outputs("at the end");
    $display("frames: %0d executed, %0d not executed, %0d passed on; %0d CSR writes, %0d writes lost to a reset",
             executed_frames, not_executed_frames, passed_frames, writes_seen, writes_lost);
    $display("reads: %0d checked, %0d overlapping a core reset left unchecked", ring_reads_checked, ring_reads_open);
    if (errors != 0) begin
      $fatal(1, "control_tb: FAIL (%0d errors)", errors);
    end
    $display("control_tb: PASS");
    $finish;
  end

endmodule
