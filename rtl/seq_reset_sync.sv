// -----------------------------------------------------------------------------
// seq_reset_sync.sv: reset synchronizer with scan bypass
// -----------------------------------------------------------------------------

module seq_reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  input  logic scan_mode,
  output logic reset
);

  logic [1:0] stage;

  always_ff @(posedge clk or negedge reset_n_in) begin
    if (!reset_n_in) begin
      stage <= 2'b11;
    end else begin
      stage <= {stage[0], 1'b0};
    end
  end

  // The tester drives the reset pin directly in scan mode
  assign reset = scan_mode ? !reset_n_in : stage[1];

endmodule
