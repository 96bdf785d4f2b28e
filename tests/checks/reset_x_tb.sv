// -----------------------------------------------------------------------------
// reset_x_tb.sv: unknown control outputs after each domain's reset
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module reset_x_tb;

  localparam real CORE_HALF_NS = 0.588;
  localparam real RING_HALF_NS = 5.0;

  localparam int PORTS         = 8;
  localparam int SESSIONS_USED = 6;
  localparam int FIRST_HOLD    = 20;
  localparam int RUN_CYCLES    = 600;
  localparam int CORE_HOLD     = 24;
  localparam int RING_HOLD     = 4;
  localparam int FRAME_GAP     = 12;

  // ---------------------------------------------------------------------------
  // Clocks and resets
  // ---------------------------------------------------------------------------

  logic clk        = 1'b0;
  logic ring_clk   = 1'b0;
  logic rst_n      = 1'b0;
  logic ring_rst_n = 1'b0;

  always #(CORE_HALF_NS) clk = !clk;
  always #(RING_HALF_NS) ring_clk = !ring_clk;

  // ---------------------------------------------------------------------------
  // Device
  // ---------------------------------------------------------------------------

  logic [63:0]  tdata  [PORTS];
  logic [7:0]   tkeep  [PORTS];
  logic [3:0]   tuser  [PORTS];
  logic         tlast  [PORTS];
  logic         tvalid [PORTS];
  logic         tready [PORTS];

  logic [127:0] eg_tdata;
  logic [15:0]  eg_tkeep;
  logic [30:0]  eg_tuser;
  logic         eg_tlast;
  logic         eg_tvalid;
  logic         eg_tready = 1'b0;

  logic [63:0]  time_in       = '0;
  logic         time_in_valid = 1'b0;
  logic [63:0]  time_out;
  logic         time_out_valid;

  logic [7:0]   ring_rx       = '0;
  logic         ring_rx_valid = 1'b0;
  logic         ring_rx_sof   = 1'b0;
  logic [7:0]   ring_tx;
  logic         ring_tx_valid;
  logic         ring_tx_sof;
  logic         ring_alert;

  logic [15:0]  scan_out;

  sequencer dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .in0_tdata      (tdata[0]),
    .in0_tkeep      (tkeep[0]),
    .in0_tuser      (tuser[0]),
    .in0_tlast      (tlast[0]),
    .in0_tvalid     (tvalid[0]),
    .in0_tready     (tready[0]),
    .in1_tdata      (tdata[1]),
    .in1_tkeep      (tkeep[1]),
    .in1_tuser      (tuser[1]),
    .in1_tlast      (tlast[1]),
    .in1_tvalid     (tvalid[1]),
    .in1_tready     (tready[1]),
    .in2_tdata      (tdata[2]),
    .in2_tkeep      (tkeep[2]),
    .in2_tuser      (tuser[2]),
    .in2_tlast      (tlast[2]),
    .in2_tvalid     (tvalid[2]),
    .in2_tready     (tready[2]),
    .in3_tdata      (tdata[3]),
    .in3_tkeep      (tkeep[3]),
    .in3_tuser      (tuser[3]),
    .in3_tlast      (tlast[3]),
    .in3_tvalid     (tvalid[3]),
    .in3_tready     (tready[3]),
    .in4_tdata      (tdata[4]),
    .in4_tkeep      (tkeep[4]),
    .in4_tuser      (tuser[4]),
    .in4_tlast      (tlast[4]),
    .in4_tvalid     (tvalid[4]),
    .in4_tready     (tready[4]),
    .in5_tdata      (tdata[5]),
    .in5_tkeep      (tkeep[5]),
    .in5_tuser      (tuser[5]),
    .in5_tlast      (tlast[5]),
    .in5_tvalid     (tvalid[5]),
    .in5_tready     (tready[5]),
    .in6_tdata      (tdata[6]),
    .in6_tkeep      (tkeep[6]),
    .in6_tuser      (tuser[6]),
    .in6_tlast      (tlast[6]),
    .in6_tvalid     (tvalid[6]),
    .in6_tready     (tready[6]),
    .in7_tdata      (tdata[7]),
    .in7_tkeep      (tkeep[7]),
    .in7_tuser      (tuser[7]),
    .in7_tlast      (tlast[7]),
    .in7_tvalid     (tvalid[7]),
    .in7_tready     (tready[7]),
    .eg_tdata       (eg_tdata),
    .eg_tkeep       (eg_tkeep),
    .eg_tuser       (eg_tuser),
    .eg_tlast       (eg_tlast),
    .eg_tvalid      (eg_tvalid),
    .eg_tready      (eg_tready),
    .time_in        (time_in),
    .time_in_valid  (time_in_valid),
    .time_out       (time_out),
    .time_out_valid (time_out_valid),
    .ring_rx        (ring_rx),
    .ring_rx_valid  (ring_rx_valid),
    .ring_rx_sof    (ring_rx_sof),
    .ring_tx        (ring_tx),
    .ring_tx_valid  (ring_tx_valid),
    .ring_tx_sof    (ring_tx_sof),
    .ring_alert     (ring_alert),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (16'h0000),
    .scan_out       (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Chip time
  // ---------------------------------------------------------------------------

  always @(negedge clk) begin
    time_in       <= time_in + 64'd1;
    time_in_valid <= 1'b1;
  end

  // ---------------------------------------------------------------------------
  // Ingress traffic
  // ---------------------------------------------------------------------------

  // Every port keeps a message pending, 2 to 8 beats long, across its
  // sessions. Inputs change on the falling edge, away from the sampling edge
  // of a netlist without delays.
  for (genvar port = 0; port < PORTS; port++) begin : g_source
    int beat;
    int beats;
    int message;

    initial begin
      beat    = 0;
      message = port;
      beats   = 2 + (message % 7);
      tvalid[port] = 1'b0;
      tlast[port]  = 1'b0;
      tkeep[port]  = 8'hFF;
      tuser[port]  = '0;
      tdata[port]  = '0;
    end

    always @(negedge clk) begin
      if (!tvalid[port] || tready[port] === 1'b1) begin
        if (tvalid[port]) begin
          if (beat == beats - 1) begin
            beat    = 0;
            message = message + 1;
            beats   = 2 + (message % 7);
          end else begin
            beat = beat + 1;
          end
        end
        tvalid[port] <= 1'b1;
        tuser[port]  <= 4'(message % SESSIONS_USED);
        tlast[port]  <= (beat == beats - 1);
        tkeep[port]  <= (beat == beats - 1 && beats > 2 && message[0]) ? 8'h0F : 8'hFF;
        tdata[port]  <= {message[15:0], 8'(port), 8'(beat), 32'hA5C3_0F96};
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Egress backpressure
  // ---------------------------------------------------------------------------

  logic [15:0] lfsr = 16'hACE1;

  always @(negedge clk) begin
    lfsr      <= {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
    eg_tready <= (lfsr[1:0] != 2'b00);
  end

  // ---------------------------------------------------------------------------
  // Ring frames
  // ---------------------------------------------------------------------------

  // A read of ID and a write of RATE of session 0, in turn, executed by this
  // node (hop 0).
  int ring_cycle = 0;
  int frame      = 0;

  always @(negedge ring_clk) begin
    ring_cycle <= ring_cycle + 1;
    if (ring_cycle % FRAME_GAP < 4) begin
      ring_rx_valid <= 1'b1;
      ring_rx_sof   <= (ring_cycle % FRAME_GAP == 0);
      case (ring_cycle % FRAME_GAP)
        0: ring_rx <= frame[0] ? 8'h80 : 8'h00;
        1: ring_rx <= frame[0] ? 8'h10 : 8'h00;
        2: ring_rx <= 8'h00;
        default: begin
          ring_rx <= frame[0] ? 8'h03 : 8'h00;
          frame   <= frame + 1;
        end
      endcase
    end else begin
      ring_rx_valid <= 1'b0;
      ring_rx_sof   <= 1'b0;
      ring_rx       <= '0;
    end
  end

  // ---------------------------------------------------------------------------
  // Unknown checks
  // ---------------------------------------------------------------------------

  string phase       = "first reset";
  bit    core_live   = 1'b0;
  bit    ring_live   = 1'b0;
  int    unknowns    = 0;
  int    core_cycles = 0;

  always @(posedge clk) core_cycles++;

  task automatic note_unknown(string name, logic [15:0] value);
    unknowns++;
    if (unknowns <= 40) begin
      $display("UNKNOWN %s = %b in core cycle %0d (%s)", name, value, core_cycles, phase);
    end
  endtask

  // Outputs leave registers on the rising edge, so they are read on the
  // falling edge of their own clock.
  always @(negedge clk) begin
    if (core_live) begin
      for (int port = 0; port < PORTS; port++) begin
        if ($isunknown(tready[port])) note_unknown($sformatf("in%0d_tready", port), 16'(tready[port]));
      end
      if ($isunknown(eg_tvalid))      note_unknown("eg_tvalid", 16'(eg_tvalid));
      if ($isunknown(eg_tlast))       note_unknown("eg_tlast", 16'(eg_tlast));
      if ($isunknown(eg_tkeep))       note_unknown("eg_tkeep", eg_tkeep);
      if ($isunknown(time_out_valid)) note_unknown("time_out_valid", 16'(time_out_valid));
    end
  end

  always @(negedge ring_clk) begin
    if (ring_live) begin
      if ($isunknown(ring_tx_valid)) note_unknown("ring_tx_valid", 16'(ring_tx_valid));
      if ($isunknown(ring_tx_sof))   note_unknown("ring_tx_sof", 16'(ring_tx_sof));
      if ($isunknown(ring_alert))    note_unknown("ring_alert", 16'(ring_alert));
    end
  end

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  int egress_beats = 0;
  int ring_bytes   = 0;

  always @(posedge clk) begin
    if (eg_tvalid === 1'b1 && eg_tready === 1'b1) egress_beats++;
  end

  always @(posedge ring_clk) begin
    if (ring_tx_valid === 1'b1) ring_bytes++;
  end

  initial begin
    // Both domains together
    repeat (FIRST_HOLD) @(negedge ring_clk);
    phase = "after both resets";
    rst_n = 1'b1;
    core_live = 1'b1;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    ring_live = 1'b1;
    repeat (RUN_CYCLES) @(negedge clk);

    // Core alone, in mid-traffic
    phase = "core reset held";
    rst_n = 1'b0;
    repeat (CORE_HOLD) @(negedge clk);
    rst_n = 1'b1;
    phase = "after the core reset";
    repeat (RUN_CYCLES) @(negedge clk);

    // Ring alone, in mid-frame
    do @(negedge ring_clk); while (ring_cycle % FRAME_GAP != 2);
    phase = "ring reset held";
    ring_rst_n = 1'b0;
    repeat (RING_HOLD) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    phase = "after the ring reset";
    repeat (RUN_CYCLES) @(negedge clk);

    $display("egress beats %0d, ring bytes out %0d", egress_beats, ring_bytes);
    if (unknowns != 0) begin
      $error("RESET X FAIL: %0d unknown control outputs", unknowns);
    end else begin
      $display("RESET X PASS");
    end
    $finish;
  end

endmodule
