// -----------------------------------------------------------------------------
// seq_csr.sv: register map, configuration and event counters
// -----------------------------------------------------------------------------

module seq_csr
  import seq_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    scan_en,
  input  logic                    write_valid,
  input  logic [15:0]             write_address,
  input  logic [7:0]              write_data,
  input  logic                    read_valid,
  input  logic [15:0]             read_address,
  output logic [7:0]              read_data,
  output logic                    read_data_valid,
  output logic [7:0]              rate       [SESSIONS],
  output logic [TOKEN_BITS-1:0]   burst      [SESSIONS],
  output logic                    cap_enable [SESSIONS],
  output logic                    mask       [SESSIONS],
  output logic [3:0]              threshold  [SESSIONS],
  output logic                    flush_valid,
  output logic [SESSION_BITS-1:0] flush_session,
  input  logic                    session_alert [SESSIONS],
  input  logic [3:0]              session_used  [SESSIONS],
  input  logic                    drop_malformed [PORTS],
  input  logic                    drop_no_slot   [PORTS],
  input  logic                    drop_masked    [PORTS],
  input  logic                    drop_reset     [PORTS],
  input  logic                    accepted       [PORTS],
  input  logic                    age_saturated,
  input  logic                    stale_discard,
  input  logic                    message_sent,
  output logic                    alert_any
);

  // ---------------------------------------------------------------------------
  // Address map
  // ---------------------------------------------------------------------------

  localparam logic [7:0] BLOCK_ID = 8'h51;

  // Session registers at 0x1000 + 8g + offset, g in address bits 9:3
  localparam logic [5:0] SESSION_SPACE = 6'b000100;
  localparam int         INDEX_BITS    = 7;
  localparam logic [2:0] RATE_OFFSET       = 3'd0;
  localparam logic [2:0] BURST_LOW_OFFSET  = 3'd1;
  localparam logic [2:0] BURST_HIGH_OFFSET = 3'd2;
  localparam logic [2:0] CONTROL_OFFSET    = 3'd3;
  localparam logic [2:0] THRESHOLD_OFFSET  = 3'd4;
  localparam logic [2:0] STATUS_OFFSET     = 3'd5;

  // Port counters at 0x0100 + 16p + offset
  localparam logic [8:0] PORT_SPACE      = 9'b0000_0001_0;
  localparam int         PORT_COUNTERS   = 5;
  localparam int         ACCEPTED_OFFSET = 4;

  // Block registers at 0x0000 + offset
  localparam logic [7:0] BLOCK_SPACE         = 8'h00;
  localparam logic [7:0] ID_ADDRESS          = 8'h00;
  localparam logic [7:0] SESSIONS_ADDRESS    = 8'h01;
  localparam logic [7:0] ALERT_PORTS_ADDRESS = 8'h08;
  localparam logic [7:0] ALERT_SEEN_ADDRESS  = 8'h09;
  localparam logic [7:0] COUNTER_ADDRESS     = 8'h20;
  localparam int         BLOCK_COUNTERS      = 3;
  localparam int         SENT_COUNTER        = 2;

  // Read staging: session configuration is selected whole in the first
  // stage, status in groups of eight sessions, the byte in the second.
  localparam int CONFIG_BITS   = 26;
  localparam int GROUP_SIZE    = 8;
  localparam int STATUS_GROUPS = (SESSIONS + GROUP_SIZE - 1) / GROUP_SIZE;
  localparam int GROUP_BITS    = INDEX_BITS - 3;
  localparam int STATUS_BITS   = 5;

  // ---------------------------------------------------------------------------
  // Write decode
  // ---------------------------------------------------------------------------

  logic                  write_session_space;
  logic [INDEX_BITS-1:0] write_index;
  logic                  write_port_space;
  logic                  write_block_space;
  logic                  control_write;

  assign write_index         = write_address[9:3];
  assign write_session_space = write_valid && write_address[15:10] == SESSION_SPACE;
  assign write_port_space    = write_valid && write_address[15:7] == PORT_SPACE && !write_address[3];
  assign write_block_space   = write_valid && write_address[15:8] == BLOCK_SPACE;
  assign control_write       = write_session_space && write_index < INDEX_BITS'(SESSIONS)
                               && write_address[2:0] == CONTROL_OFFSET;

  // ---------------------------------------------------------------------------
  // Session configuration
  // ---------------------------------------------------------------------------

  logic [CONFIG_BITS-1:0] config_word [SESSIONS];
  logic [STATUS_BITS-1:0] status_word [STATUS_GROUPS * GROUP_SIZE];

  for (genvar g = 0; g < SESSIONS; g++) begin : g_session
    logic                  selected;
    logic                  rate_clk;
    logic                  burst_low_clk;
    logic                  burst_high_clk;
    logic                  threshold_clk;
    logic [7:0]            rate_value;
    logic [7:0]            burst_low_value;
    logic [TOKEN_BITS-9:0] burst_high_value;
    logic [3:0]            threshold_value;
    logic                  cap_value;
    logic                  mask_value;

    assign selected = write_session_space && write_index == INDEX_BITS'(g);

    // The gates open for the write and during reset, so the flops load
    // write_data or their reset value with no hold path.
    seq_clock_gate u_rate_gate (
      .clk         (clk),
      .enable      (reset || (selected && write_address[2:0] == RATE_OFFSET)),
      .test_enable (scan_en),
      .gated_clk   (rate_clk)
    );

    seq_clock_gate u_burst_low_gate (
      .clk         (clk),
      .enable      (reset || (selected && write_address[2:0] == BURST_LOW_OFFSET)),
      .test_enable (scan_en),
      .gated_clk   (burst_low_clk)
    );

    seq_clock_gate u_burst_high_gate (
      .clk         (clk),
      .enable      (reset || (selected && write_address[2:0] == BURST_HIGH_OFFSET)),
      .test_enable (scan_en),
      .gated_clk   (burst_high_clk)
    );

    seq_clock_gate u_threshold_gate (
      .clk         (clk),
      .enable      (reset || (selected && write_address[2:0] == THRESHOLD_OFFSET)),
      .test_enable (scan_en),
      .gated_clk   (threshold_clk)
    );

    always_ff @(posedge rate_clk) begin
      if (reset) begin
        rate_value <= 8'h00;
      end else begin
        rate_value <= write_data;
      end
    end

    always_ff @(posedge burst_low_clk) begin
      if (reset) begin
        burst_low_value <= 8'hFF;
      end else begin
        burst_low_value <= write_data;
      end
    end

    always_ff @(posedge burst_high_clk) begin
      if (reset) begin
        burst_high_value <= '1;
      end else begin
        burst_high_value <= write_data[TOKEN_BITS-9:0];
      end
    end

    always_ff @(posedge threshold_clk) begin
      if (reset) begin
        threshold_value <= 4'(SLOTS_PER_SESSION - 1);
      end else begin
        threshold_value <= write_data[3:0];
      end
    end

    // For two flops an enable costs less than a gate
    always_ff @(posedge clk) begin
      if (reset) begin
        cap_value  <= 1'b0;
        mask_value <= 1'b0;
      end else if (selected && write_address[2:0] == CONTROL_OFFSET) begin
        cap_value  <= write_data[0];
        mask_value <= write_data[1];
      end
    end

    assign rate[g]       = rate_value;
    assign burst[g]      = {burst_high_value, burst_low_value};
    assign cap_enable[g] = cap_value;
    assign mask[g]       = mask_value;
    assign threshold[g]  = threshold_value;

    assign config_word[g] = {rate_value, burst_high_value, burst_low_value, mask_value, cap_value,
                             threshold_value};
    assign status_word[g] = {session_used[g], session_alert[g]};
  end

  for (genvar g = SESSIONS; g < STATUS_GROUPS * GROUP_SIZE; g++) begin : g_status_pad
    assign status_word[g] = '0;
  end

  // ---------------------------------------------------------------------------
  // Flush pulse
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      flush_valid   <= 1'b0;
      flush_session <= '0;
    end else begin
      flush_valid <= control_write && write_data[2];
      if (control_write) begin
        flush_session <= write_address[3 +: SESSION_BITS];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Event inputs
  // ---------------------------------------------------------------------------

  // The pulses come from units across the die, so each is registered here
  // before it reaches a counter or a clock gate.
  logic port_event  [PORTS][PORT_COUNTERS];
  logic block_event [BLOCK_COUNTERS];

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int p = 0; p < PORTS; p++) begin
        for (int i = 0; i < PORT_COUNTERS; i++) begin
          port_event[p][i] <= 1'b0;
        end
      end
      for (int i = 0; i < BLOCK_COUNTERS; i++) begin
        block_event[i] <= 1'b0;
      end
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        port_event[p][0] <= drop_malformed[p];
        port_event[p][1] <= drop_no_slot[p];
        port_event[p][2] <= drop_masked[p];
        port_event[p][3] <= drop_reset[p];
        port_event[p][4] <= accepted[p];
      end
      block_event[0] <= age_saturated;
      block_event[1] <= stale_discard;
      block_event[2] <= message_sent;
    end
  end

  // ---------------------------------------------------------------------------
  // Counters
  // ---------------------------------------------------------------------------

  // Any write clears a counter. An event in the same cycle counts after
  // the clear, so none is lost. The gate opens only for an event, a clear
  // or reset, so an open gate with neither means an event.
  logic [7:0] port_count  [PORTS][PORT_COUNTERS];
  logic [7:0] block_count [BLOCK_COUNTERS];

  for (genvar p = 0; p < PORTS; p++) begin : g_port
    for (genvar i = 0; i < PORT_COUNTERS; i++) begin : g_counter
      logic       clear;
      logic       counter_clk;
      logic       step;
      logic [7:0] count;

      assign clear = write_port_space && write_address[6:4] == PORT_BITS'(p) && write_address[2:0] == 3'(i);
      assign step  = (i == ACCEPTED_OFFSET) || (count != 8'hFF);

      seq_clock_gate u_gate (
        .clk         (clk),
        .enable      (reset || clear || port_event[p][i]),
        .test_enable (scan_en),
        .gated_clk   (counter_clk)
      );

      always_ff @(posedge counter_clk) begin
        if (reset) begin
          count <= '0;
        end else if (clear) begin
          count <= {7'd0, port_event[p][i]};
        end else begin
          count <= count + {7'd0, step};
        end
      end

      assign port_count[p][i] = count;
    end
  end

  for (genvar i = 0; i < BLOCK_COUNTERS; i++) begin : g_block_counter
    logic       clear;
    logic       counter_clk;
    logic       step;
    logic [7:0] count;

    assign clear = write_block_space && write_address[7:0] == COUNTER_ADDRESS + 8'(i);
    assign step  = (i == SENT_COUNTER) || (count != 8'hFF);

    seq_clock_gate u_gate (
      .clk         (clk),
      .enable      (reset || clear || block_event[i]),
      .test_enable (scan_en),
      .gated_clk   (counter_clk)
    );

    always_ff @(posedge counter_clk) begin
      if (reset) begin
        count <= '0;
      end else if (clear) begin
        count <= {7'd0, block_event[i]};
      end else begin
        count <= count + {7'd0, step};
      end
    end

    assign block_count[i] = count;
  end

  // ---------------------------------------------------------------------------
  // Alerts
  // ---------------------------------------------------------------------------

  logic [PORTS-1:0] alert_ports;
  logic             any_alert;
  logic [PORTS-1:0] alert_seen;
  logic [PORTS-1:0] seen_clear;

  always_comb begin
    alert_ports = '0;
    for (int p = 0; p < PORTS; p++) begin
      for (int l = 0; l < SESSIONS_PER_PORT; l++) begin
        alert_ports[p] = alert_ports[p] | session_alert[p * SESSIONS_PER_PORT + l];
      end
    end
    any_alert = |alert_ports;
  end

  // ALERT_SEEN keeps each port's alert until a write of 1 to its bit clears
  // it (W1C). A set in the cycle of a clear wins, so a bit cannot be cleared
  // while its port's alert stays up.
  assign seen_clear = (write_block_space && write_address[7:0] == ALERT_SEEN_ADDRESS) ? write_data[PORTS-1:0]
                                                                                      : '0;

  always_ff @(posedge clk) begin
    if (reset) begin
      alert_seen <= '0;
    end else begin
      alert_seen <= alert_ports | (alert_seen & ~seen_clear);
    end
  end

  // The ring's alert pin follows the alerts and the kept ones, so that an
  // alert shorter than a ring cycle still raises it until it is cleared.
  always_ff @(posedge clk) begin
    if (reset) begin
      alert_any <= 1'b0;
    end else begin
      alert_any <= any_alert || (|alert_seen);
    end
  end

  // ---------------------------------------------------------------------------
  // Read stage one: select the session, the status group and the counter
  // ---------------------------------------------------------------------------

  logic [INDEX_BITS-1:0]  read_index;
  logic [2:0]             read_offset;
  logic                   read_session_space;
  logic [CONFIG_BITS-1:0] config_selected;
  logic [STATUS_BITS-1:0] status_selected [STATUS_GROUPS];
  logic [7:0]             other_selected;

  assign read_index         = read_address[9:3];
  assign read_offset        = read_address[2:0];
  assign read_session_space = read_address[15:10] == SESSION_SPACE && read_index < INDEX_BITS'(SESSIONS)
                              && read_offset <= STATUS_OFFSET;

  always_comb begin
    config_selected = '0;
    for (int g = 0; g < SESSIONS; g++) begin
      if (read_index == INDEX_BITS'(g)) begin
        config_selected = config_selected | config_word[g];
      end
    end
  end

  always_comb begin
    for (int j = 0; j < STATUS_GROUPS; j++) begin
      status_selected[j] = '0;
      for (int k = 0; k < GROUP_SIZE; k++) begin
        if (read_index[2:0] == 3'(k)) begin
          status_selected[j] = status_selected[j] | status_word[j * GROUP_SIZE + k];
        end
      end
    end
  end

  always_comb begin
    other_selected = '0;
    if (read_address[15:8] == BLOCK_SPACE) begin
      case (read_address[7:0])
        ID_ADDRESS:              other_selected = BLOCK_ID;
        SESSIONS_ADDRESS:        other_selected = 8'(SESSIONS_PER_PORT);
        ALERT_PORTS_ADDRESS:     other_selected = 8'(alert_ports);
        ALERT_SEEN_ADDRESS:      other_selected = 8'(alert_seen);
        COUNTER_ADDRESS:         other_selected = block_count[0];
        COUNTER_ADDRESS + 8'd1:  other_selected = block_count[1];
        COUNTER_ADDRESS + 8'd2:  other_selected = block_count[2];
        default:                 other_selected = '0;
      endcase
    end else if (read_address[15:7] == PORT_SPACE && !read_address[3]) begin
      for (int p = 0; p < PORTS; p++) begin
        for (int i = 0; i < PORT_COUNTERS; i++) begin
          if (read_address[6:4] == PORT_BITS'(p) && read_address[2:0] == 3'(i)) begin
            other_selected = other_selected | port_count[p][i];
          end
        end
      end
    end
  end

  logic                   stage_clk;
  logic                   stage_valid;
  logic                   stage_session;
  logic [2:0]             stage_offset;
  logic [GROUP_BITS-1:0]  stage_group;
  logic [CONFIG_BITS-1:0] stage_config;
  logic [STATUS_BITS-1:0] stage_status [STATUS_GROUPS];
  logic [7:0]             stage_other;

  seq_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (read_valid),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_session <= read_session_space;
    stage_offset  <= read_offset;
    stage_group   <= read_index[INDEX_BITS-1:3];
    stage_config  <= config_selected;
    stage_status  <= status_selected;
    stage_other   <= other_selected;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= read_valid;
    end
  end

  // ---------------------------------------------------------------------------
  // Read stage two: the byte
  // ---------------------------------------------------------------------------

  logic [STATUS_BITS-1:0] status_value;
  logic [7:0]             session_byte;
  logic [7:0]             result;
  logic                   result_clk;

  always_comb begin
    status_value = '0;
    for (int j = 0; j < STATUS_GROUPS; j++) begin
      if (stage_group == GROUP_BITS'(j)) begin
        status_value = status_value | stage_status[j];
      end
    end
  end

  always_comb begin
    case (stage_offset)
      RATE_OFFSET:       session_byte = stage_config[25:18];
      BURST_LOW_OFFSET:  session_byte = stage_config[13:6];
      BURST_HIGH_OFFSET: session_byte = {4'd0, stage_config[17:14]};
      CONTROL_OFFSET:    session_byte = {6'd0, stage_config[5:4]};
      THRESHOLD_OFFSET:  session_byte = {4'd0, stage_config[3:0]};
      STATUS_OFFSET:     session_byte = {status_value[4:1], 3'd0, status_value[0]};
      default:           session_byte = '0;
    endcase
    result = stage_session ? session_byte : stage_other;
  end

  seq_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (reset || stage_valid),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    if (reset) begin
      read_data <= '0;
    end else begin
      read_data <= result;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_data_valid <= 1'b0;
    end else begin
      read_data_valid <= stage_valid;
    end
  end

endmodule
