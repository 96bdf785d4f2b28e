// -----------------------------------------------------------------------------
// seq_read_path.sv: gather of the bank read data to the egress
// -----------------------------------------------------------------------------

module seq_read_path
  import seq_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         tag_valid,
  input  logic         tag_last,
  input  logic [15:0]  tag_keep,
  input  logic [30:0]  tag_tuser,
  input  logic [127:0] bank_data  [PORTS],
  input  logic         bank_valid [PORTS],
  output logic         out_valid,
  output logic [127:0] out_data,
  output logic [15:0]  out_keep,
  output logic         out_last,
  output logic [30:0]  out_tuser
);

  localparam int PAIRS     = PORTS / 2;
  localparam int TAG_DELAY = 3;

  typedef struct packed {
    logic        last;
    logic [15:0] keep;
    logic [30:0] tuser;
  } tag_t;

  // ---------------------------------------------------------------------------
  // Tag delay, P+2 to P+4
  // ---------------------------------------------------------------------------

  tag_t tag_delay       [TAG_DELAY];
  logic tag_delay_valid [TAG_DELAY];

  // The tag stages stay on the free-running clock. A tag also changes in the
  // cycle after a last beat, with its valid low, so the valid cannot gate it.
  always_ff @(posedge clk) begin
    tag_delay[0] <= '{last: tag_last, keep: tag_keep, tuser: tag_tuser};
    for (int stage = 1; stage < TAG_DELAY; stage++) begin
      tag_delay[stage] <= tag_delay[stage-1];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int stage = 0; stage < TAG_DELAY; stage++) begin
        tag_delay_valid[stage] <= 1'b0;
      end
    end else begin
      tag_delay_valid[0] <= tag_valid;
      for (int stage = 1; stage < TAG_DELAY; stage++) begin
        tag_delay_valid[stage] <= tag_delay_valid[stage-1];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // First station, one per bank pair (P+4)
  // ---------------------------------------------------------------------------

  // A capture register keeps its last read, so each bank is gated by its own
  // valid and a pair register holds zero when neither bank returned data.
  logic [127:0] pair_data [PAIRS];

  for (genvar pair = 0; pair < PAIRS; pair++) begin : g_pair_stage

    logic [127:0] even_data;
    logic [127:0] odd_data;
    logic         holds_data;
    logic         pair_clk;
    logic [127:0] station;

    assign even_data = bank_valid[2*pair] ? bank_data[2*pair] : '0;
    assign odd_data  = bank_valid[2*pair+1] ? bank_data[2*pair+1] : '0;

    // The gate also opens while the register is not zero, so that it clears
    // in the cycle after the pair's last read.
    assign holds_data = pair_data[pair] != '0;

    seq_clock_gate u_pair_gate (
      .clk         (clk),
      .enable      (bank_valid[2*pair] || bank_valid[2*pair+1] || holds_data),
      .test_enable (scan_en),
      .gated_clk   (pair_clk)
    );

    // A register of its own per pair, so that the stations are no memory
    always_ff @(posedge pair_clk) begin
      station <= even_data | odd_data;
    end

    assign pair_data[pair] = station;

  end

  // ---------------------------------------------------------------------------
  // Second station, by the egress FIFO (P+5)
  // ---------------------------------------------------------------------------

  logic [127:0] gathered_data;

  always_comb begin
    gathered_data = '0;
    for (int pair = 0; pair < PAIRS; pair++) begin
      gathered_data = gathered_data | pair_data[pair];
    end
  end

  // The output station stays on the free-running clock. It loads in every
  // cycle at full rate, and its exact enable would need a zero detect of the
  // four pair stations across the hop from them.
  always_ff @(posedge clk) begin
    out_data  <= gathered_data;
    out_keep  <= tag_delay[TAG_DELAY-1].keep;
    out_last  <= tag_delay[TAG_DELAY-1].last;
    out_tuser <= tag_delay[TAG_DELAY-1].tuser;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= tag_delay_valid[TAG_DELAY-1];
    end
  end

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

  logic any_bank_valid;
  int   valid_banks;

  always_comb begin
    valid_banks = 0;
    for (int port = 0; port < PORTS; port++) begin
      valid_banks = valid_banks + int'(bank_valid[port]);
    end
  end

  assign any_bank_valid = valid_banks != 0;

  one_bank_a: assert property (@(posedge clk) disable iff (reset !== 1'b0) valid_banks <= 1)
    else $error("more than one bank returned data in a cycle");

  tag_meets_data_a: assert property (@(posedge clk) disable iff (reset !== 1'b0) any_bank_valid == tag_delay_valid[1])
    else $error("bank data and tag are out of step");

endmodule
