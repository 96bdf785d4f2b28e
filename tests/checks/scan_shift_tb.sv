// -----------------------------------------------------------------------------
// scan_shift_tb.sv: shift of a pattern through every scan chain
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  // The tester drives both clocks with one waveform in shift
  logic clk = 1'b0;

  always #5.0 clk = !clk;

  // ---------------------------------------------------------------------------
  // Device
  // ---------------------------------------------------------------------------

  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  sequencer dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .ring_clk       (clk),
    .ring_rst_n     (1'b1),
    .in0_tdata      (64'h0),
    .in0_tkeep      (8'h0),
    .in0_tuser      (4'h0),
    .in0_tlast      (1'b0),
    .in0_tvalid     (1'b0),
    .in0_tready     (),
    .in1_tdata      (64'h0),
    .in1_tkeep      (8'h0),
    .in1_tuser      (4'h0),
    .in1_tlast      (1'b0),
    .in1_tvalid     (1'b0),
    .in1_tready     (),
    .in2_tdata      (64'h0),
    .in2_tkeep      (8'h0),
    .in2_tuser      (4'h0),
    .in2_tlast      (1'b0),
    .in2_tvalid     (1'b0),
    .in2_tready     (),
    .in3_tdata      (64'h0),
    .in3_tkeep      (8'h0),
    .in3_tuser      (4'h0),
    .in3_tlast      (1'b0),
    .in3_tvalid     (1'b0),
    .in3_tready     (),
    .in4_tdata      (64'h0),
    .in4_tkeep      (8'h0),
    .in4_tuser      (4'h0),
    .in4_tlast      (1'b0),
    .in4_tvalid     (1'b0),
    .in4_tready     (),
    .in5_tdata      (64'h0),
    .in5_tkeep      (8'h0),
    .in5_tuser      (4'h0),
    .in5_tlast      (1'b0),
    .in5_tvalid     (1'b0),
    .in5_tready     (),
    .in6_tdata      (64'h0),
    .in6_tkeep      (8'h0),
    .in6_tuser      (4'h0),
    .in6_tlast      (1'b0),
    .in6_tvalid     (1'b0),
    .in6_tready     (),
    .in7_tdata      (64'h0),
    .in7_tkeep      (8'h0),
    .in7_tuser      (4'h0),
    .in7_tlast      (1'b0),
    .in7_tvalid     (1'b0),
    .in7_tready     (),
    .eg_tdata       (),
    .eg_tkeep       (),
    .eg_tuser       (),
    .eg_tlast       (),
    .eg_tvalid      (),
    .eg_tready      (1'b0),
    .time_in        (64'h0),
    .time_in_valid  (1'b0),
    .time_out       (),
    .time_out_valid (),
    .ring_rx        (8'h0),
    .ring_rx_valid  (1'b0),
    .ring_rx_sof    (1'b0),
    .ring_tx        (),
    .ring_tx_valid  (),
    .ring_tx_sof    (),
    .ring_alert     (),
    .scan_en        (1'b1),
    .scan_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Shift
  // ---------------------------------------------------------------------------

  // Each chain takes its own maximal-length sequence, so that the delay at
  // which the pattern comes out is unique over the run.
  logic [15:0] lfsr [CHAINS];
  int cycles;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) begin
      $fatal(1, "SHIFT FAIL: no +cycles");
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 16'(16'h1D2B * (chain + 1) + 16'h0357);
    end

    // Outputs are read on the falling edge, before the next bit goes in
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = lfsr[chain][0];
        lfsr[chain]    = {lfsr[chain][14:0], lfsr[chain][15] ^ lfsr[chain][13] ^ lfsr[chain][12] ^ lfsr[chain][10]};
      end
      $display("SHIFT %0d %b %b", cycle, scan_out, scan_in);
    end
    $display("SHIFT END");
    $finish;
  end

endmodule
