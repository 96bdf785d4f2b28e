// -----------------------------------------------------------------------------
// seq_reset_sync.sv: reset synchronizer with scan bypass
// -----------------------------------------------------------------------------

module seq_reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  input  logic scan_mode,
  output logic reset
);

  // The pin is sampled like any other foreign signal, so both assertion and
  // release reach the domain two edges later, and the raw pin drives nothing
  // but the first stage. The clock must run while the pin is low.
  logic raw_reset;
  logic first_stage;
  logic second_stage;

  assign raw_reset = !reset_n_in;

  always_ff @(posedge clk) begin
    first_stage  <= raw_reset;
    second_stage <= first_stage;
  end

  // Scan bypass
  // The select is a kit cell because synthesis wrote the mux with a consensus
  // term (raw pin and second stage) that no constant on scan_mode removes, so
  // the raw pin reached the domain's flops in functional mode.
  logic functional_mode;

  assign functional_mode = !scan_mode;

  AO22x1_ASAP7_75t_L u_bypass (
    .A1 (scan_mode),
    .A2 (raw_reset),
    .B1 (functional_mode),
    .B2 (second_stage),
    .Y  (reset)
  );

endmodule
