// -----------------------------------------------------------------------------
// seq_sync.sv: two-flop synchronizer
// -----------------------------------------------------------------------------

module seq_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             reset,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] first_stage;

  // The first stage takes the foreign signal alone, with no reset in front
  always_ff @(posedge clk) begin
    first_stage <= d;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      q <= '0;
    end else begin
      q <= first_stage;
    end
  end

endmodule
