// -----------------------------------------------------------------------------
// fakeram7_64x28.sv: behavioural model of the 64x28 metadata macro
// -----------------------------------------------------------------------------

module fakeram7_64x28 (
  output logic [27:0] rd_out,
  input  logic [5:0]  addr_in,
  input  logic        we_in,
  input  logic [27:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [27:0] memory [64];

  // Unknown controls on an enabled access spoil the whole array, so that a
  // four-state run shows the fault instead of hiding it behind an if.
  always_ff @(posedge clk) begin
    if ((ce_in === 1'bx) || (ce_in && ((^addr_in === 1'bx) || (we_in === 1'bx)))) begin
      for (int i = 0; i < 64; i++) begin
        memory[i] <= 'x;
      end
    end
    else if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
    end
  end

  // Read data only after a read
  always_ff @(posedge clk) begin
    if (ce_in === 1'b1 && we_in === 1'b0) begin
      rd_out <= memory[addr_in];
    end
    else begin
      rd_out <= 'x;
    end
  end

endmodule
