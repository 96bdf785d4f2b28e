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
  logic first_stage;
  logic second_stage;

  always_ff @(posedge clk) begin
    first_stage  <= !reset_n_in;
    second_stage <= first_stage;
  end

  // The tester drives the reset pin directly in scan mode
  assign reset = scan_mode ? !reset_n_in : second_stage;

endmodule
