// -----------------------------------------------------------------------------
// seq_ring_node.sv: control ring node with 4-cycle delay
// -----------------------------------------------------------------------------

module seq_ring_node
  import seq_pkg::*;
(
  input  logic        ring_clk,
  input  logic        ring_reset,
  input  logic [7:0]  rx_data,
  input  logic        rx_valid,
  input  logic        rx_sof,
  output logic [7:0]  tx_data,
  output logic        tx_valid,
  output logic        tx_sof,
  output logic        write_valid,
  output logic [15:0] write_address,
  output logic [7:0]  write_data,
  output logic        read_request,
  output logic [15:0] read_address,
  input  logic        read_done,
  input  logic [7:0]  read_data,
  input  logic        core_in_reset
);

  localparam int WRITE_BIT        = 7;
  localparam int DONE_BIT         = 6;
  localparam int NOT_EXECUTED_BIT = 5;

  localparam logic [2:0] HEADER_POSITION  = 3'd0;
  localparam logic [2:0] HIGH_POSITION    = 3'd1;
  localparam logic [2:0] LOW_POSITION     = 3'd2;
  localparam logic [2:0] DATA_POSITION    = 3'd3;
  localparam logic [2:0] BEYOND_POSITION  = 3'd4;

  typedef struct packed {
    logic       valid;
    logic       sof;
    logic       header;
    logic       payload;
    logic       local_frame;
    logic       write_frame;
    logic [7:0] data;
  } ring_byte_t;

  // ---------------------------------------------------------------------------
  // Port registers
  // ---------------------------------------------------------------------------

  // No reset, so that a byte that arrives while the reset is released is
  // already in place for the first cycle after it.
  logic [7:0] port_data;
  logic       port_valid;
  logic       port_sof;

  always_ff @(posedge ring_clk) begin
    port_data  <= rx_data;
    port_valid <= rx_valid;
    port_sof   <= rx_sof;
  end

  // ---------------------------------------------------------------------------
  // Frame position and decode
  // ---------------------------------------------------------------------------

  logic       locked;
  logic [2:0] next_position;
  logic       accepted;
  logic [2:0] position;
  logic       header_local;
  logic       frame_local;
  logic       frame_write;
  logic [7:0] address_high;
  logic [7:0] address_low;

  assign accepted     = port_valid && (locked || port_sof);
  assign position     = port_sof ? HEADER_POSITION : next_position;
  assign header_local = !port_data[DONE_BIT] && (port_data[3:0] == 4'd0);

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      locked        <= 1'b0;
      next_position <= BEYOND_POSITION;
      frame_local   <= 1'b0;
      frame_write   <= 1'b0;
    end else if (accepted) begin
      locked <= 1'b1;
      if (position != BEYOND_POSITION) begin
        next_position <= position + 3'd1;
      end
      if (position == HEADER_POSITION) begin
        frame_local <= header_local;
        frame_write <= port_data[WRITE_BIT];
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    if (accepted && position == HIGH_POSITION) begin
      address_high <= port_data;
    end
    if (accepted && position == LOW_POSITION) begin
      address_low <= port_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Delay stages two and three
  // ---------------------------------------------------------------------------

  ring_byte_t stage_two;
  ring_byte_t stage_three;
  ring_byte_t arriving;

  always_comb begin
    arriving             = '0;
    arriving.valid       = accepted;
    arriving.sof         = port_sof;
    arriving.header      = position == HEADER_POSITION;
    arriving.payload     = position == DATA_POSITION;
    arriving.local_frame = (position == HEADER_POSITION) ? header_local : frame_local;
    arriving.write_frame = (position == HEADER_POSITION) ? port_data[WRITE_BIT] : frame_write;
    arriving.data        = port_data;
    if (!accepted) begin
      arriving = '0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      stage_two   <= '0;
      stage_three <= '0;
    end else begin
      stage_two   <= arriving;
      stage_three <= stage_two;
    end
  end

  // ---------------------------------------------------------------------------
  // Execution decision
  // ---------------------------------------------------------------------------

  // The header decides once, as it leaves, whether the frame is executed.
  // The request, the write and the data byte all follow that decision.
  logic executing_header;
  logic frame_not_executed;
  logic not_executed_now;

  assign executing_header = stage_three.valid && stage_three.header && stage_three.local_frame;
  assign not_executed_now = executing_header ? core_in_reset : frame_not_executed;

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      frame_not_executed <= 1'b1;
    end else if (executing_header) begin
      frame_not_executed <= core_in_reset;
    end
  end

  // ---------------------------------------------------------------------------
  // Read request
  // ---------------------------------------------------------------------------

  // The request falls as the data byte leaves, or as the header of a later
  // frame enters stage three if the frame was cut short. Either way it is
  // low for a cycle before the next request, so the core sees every rise.
  logic raise_request;
  logic drop_request;

  assign raise_request = arriving.valid && position == LOW_POSITION && arriving.local_frame
                         && !arriving.write_frame && !not_executed_now;
  assign drop_request  = (stage_three.valid && stage_three.payload) || (stage_two.valid && stage_two.header);

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      read_request <= 1'b0;
      read_address <= '0;
    end else if (raise_request) begin
      read_request <= 1'b1;
      read_address <= {address_high, port_data};
    end else if (drop_request) begin
      read_request <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Write toward the crossing
  // ---------------------------------------------------------------------------

  // The write leaves straight from the port registers, so that the crossing
  // pushes it on the edge after the data byte is sampled. A register here
  // would cost a whole ring cycle of the core's 16-cycle write bound.
  assign write_valid   = port_valid && (locked || port_sof) && position == DATA_POSITION
                         && frame_local && frame_write && !frame_not_executed && !ring_reset;
  assign write_address = {address_high, address_low};
  assign write_data    = port_data;

  // ---------------------------------------------------------------------------
  // Output stage
  // ---------------------------------------------------------------------------

  logic [7:0] leaving_data;

  always_comb begin
    leaving_data = stage_three.data;
    if (stage_three.header && !stage_three.data[DONE_BIT]) begin
      if (stage_three.local_frame) begin
        leaving_data[DONE_BIT]         = 1'b1;
        leaving_data[NOT_EXECUTED_BIT] = core_in_reset;
      end else begin
        leaving_data[3:0] = stage_three.data[3:0] - 4'd1;
      end
    end
    if (stage_three.payload && stage_three.local_frame && !stage_three.write_frame) begin
      leaving_data = (!frame_not_executed && read_done) ? read_data : 8'h00;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      tx_data  <= '0;
      tx_valid <= 1'b0;
      tx_sof   <= 1'b0;
    end else begin
      tx_data  <= leaving_data;
      tx_valid <= stage_three.valid;
      tx_sof   <= stage_three.valid && stage_three.sof;
    end
  end

endmodule
