// -----------------------------------------------------------------------------
// seq_egress.sv: egress FIFO and AXI4-Stream master
// -----------------------------------------------------------------------------

module seq_egress
  import seq_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         in_valid,
  input  logic [127:0] in_data,
  input  logic [15:0]  in_keep,
  input  logic         in_last,
  input  logic [30:0]  in_tuser,
  output logic [127:0] m_tdata,
  output logic [15:0]  m_tkeep,
  output logic [30:0]  m_tuser,
  output logic         m_tlast,
  output logic         m_tvalid,
  input  logic         m_tready,
  output logic         beat_sent,
  output logic         message_sent
);

  // The output register holds one of the EGRESS_BEATS beats, so the store
  // has one entry fewer and the egress as a whole matches the credit count.
  localparam int ENTRIES     = EGRESS_BEATS - 1;
  localparam int COUNT_WIDTH = $clog2(ENTRIES + 1);

  typedef struct packed {
    logic [127:0] data;
    logic [15:0]  keep;
    logic         last;
    logic [30:0]  tuser;
  } beat_t;

  beat_t beat_in;
  beat_t head;
  beat_t out_beat;

  assign beat_in = '{data: in_data, keep: in_keep, last: in_last, tuser: in_tuser};

  // ---------------------------------------------------------------------------
  // Handshake
  // ---------------------------------------------------------------------------

  // eg_tready arrives late and reaches only the last select in front of
  // registers. Each next state below is formed from registers twice, for a
  // held and for an advancing output register, and advance chooses.
  logic advance;

  logic out_valid;

  assign advance = !out_valid || m_tready;

  // ---------------------------------------------------------------------------
  // Beat store
  // ---------------------------------------------------------------------------

  // Every incoming beat is written at the write pointer, also when it takes
  // the bypass. The pointer then stays, so the entry is still free, and the
  // row's write enable does not depend on eg_tready and can gate its clock.
  beat_t                  store [ENTRIES];
  logic [ENTRIES-1:0]     write_select;
  logic [ENTRIES-1:0]     read_select;
  logic [COUNT_WIDTH-1:0] count;
  logic                   store_empty;

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry

    logic  row_clk;
    beat_t row;

    seq_clock_gate u_row_gate (
      .clk         (clk),
      .enable      (in_valid && write_select[entry]),
      .test_enable (scan_en),
      .gated_clk   (row_clk)
    );

    // A register of its own per row, so that the store is no memory
    always_ff @(posedge row_clk) begin
      row <= beat_in;
    end

    assign store[entry] = row;

  end

  always_comb begin
    head = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      head = head | ({$bits(beat_t){read_select[entry]}} & store[entry]);
    end
  end

  // ---------------------------------------------------------------------------
  // Pointers and count
  // ---------------------------------------------------------------------------

  // With the store empty, an advancing output register takes the incoming
  // beat straight away, so nothing is pushed.
  logic                   push_when_held;
  logic                   push_when_advanced;
  logic                   pop_when_advanced;
  logic [COUNT_WIDTH-1:0] count_when_held;
  logic [COUNT_WIDTH-1:0] count_when_advanced;
  logic                   push;
  logic                   pop;
  logic [COUNT_WIDTH-1:0] next_count;

  assign push_when_held      = in_valid;
  assign push_when_advanced  = in_valid && !store_empty;
  assign pop_when_advanced   = !store_empty;
  assign count_when_held     = count + COUNT_WIDTH'(in_valid);
  assign count_when_advanced = store_empty ? '0 : count + COUNT_WIDTH'(in_valid) - 1'b1;

  assign push       = advance ? push_when_advanced : push_when_held;
  assign pop        = advance && pop_when_advanced;
  assign next_count = advance ? count_when_advanced : count_when_held;

  // The write pointer keeps its multiplexer, because push depends on
  // eg_tready and its early enable, in_valid, is high at full rate.
  always_ff @(posedge clk) begin
    if (reset) begin
      write_select <= ENTRIES'(1);
    end else if (push) begin
      write_select <= {write_select[ENTRIES-2:0], write_select[ENTRIES-1]};
    end
  end

  // The read pointer's gate opens whenever the store holds a beat, because
  // pop itself waits for eg_tready. The pop select stays behind the gate.
  logic read_select_clk;

  seq_clock_gate u_read_select_gate (
    .clk         (clk),
    .enable      (reset || !store_empty),
    .test_enable (scan_en),
    .gated_clk   (read_select_clk)
  );

  always_ff @(posedge read_select_clk) begin
    if (reset) begin
      read_select <= ENTRIES'(1);
    end else if (pop) begin
      read_select <= {read_select[ENTRIES-2:0], read_select[ENTRIES-1]};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      count       <= '0;
      store_empty <= 1'b1;
    end else begin
      count       <= next_count;
      store_empty <= advance ? count_when_advanced == '0 : count_when_held == '0;
    end
  end

  // ---------------------------------------------------------------------------
  // Output register
  // ---------------------------------------------------------------------------

  // The register holds while it has nothing new, so the pins do not follow
  // idle values. TKEEP and TLAST are reset to be known from reset on.
  // The stage keeps its hold multiplexer on the free-running clock, because
  // load depends on eg_tready in the same cycle. A gate's early clock would
  // break the port budget and port skew, which count from the mean clock
  // arrival at the registers.
  logic has_beat;
  logic load;

  assign has_beat = in_valid || !store_empty;
  assign load     = advance && has_beat;

  always_ff @(posedge clk) begin
    if (load) begin
      out_beat.data  <= store_empty ? beat_in.data : head.data;
      out_beat.tuser <= store_empty ? beat_in.tuser : head.tuser;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      out_beat.keep <= '0;
      out_beat.last <= 1'b0;
    end else if (load) begin
      out_beat.keep <= store_empty ? beat_in.keep : head.keep;
      out_beat.last <= store_empty ? beat_in.last : head.last;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
    end else if (advance) begin
      out_valid <= has_beat;
    end
  end

  // Reset asserts without a clock edge, so tvalid drops with it and no beat
  // transfers at the first edge of a reset.
  assign m_tvalid = out_valid && !reset;

  assign m_tdata = out_beat.data;
  assign m_tkeep = out_beat.keep;
  assign m_tlast = out_beat.last;
  assign m_tuser = out_beat.tuser;

  // ---------------------------------------------------------------------------
  // Sent pulses
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_sent    <= 1'b0;
      message_sent <= 1'b0;
    end else begin
      beat_sent    <= out_valid && m_tready;
      message_sent <= out_valid && m_tready && out_beat.last;
    end
  end

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

  no_overflow_a: assert property (@(posedge clk) disable iff (reset !== 1'b0) push && count == COUNT_WIDTH'(ENTRIES) |-> pop)
    else $error("egress FIFO overflow");

  stable_beat_a: assert property (@(posedge clk) disable iff (reset !== 1'b0) out_valid && !m_tready |=> out_valid && $stable(out_beat))
    else $error("egress beat changed before it was accepted");

endmodule
