// -----------------------------------------------------------------------------
// seq_payload_bank.sv: two payload macros with read priority
// -----------------------------------------------------------------------------

module seq_payload_bank (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         rd_valid,
  input  logic [7:0]   rd_addr,
  input  logic         wr_valid_a,
  input  logic [7:0]   wr_addr_a,
  input  logic [63:0]  wr_data_a,
  output logic         wr_ready_a,
  input  logic         wr_valid_b,
  input  logic [7:0]   wr_addr_b,
  input  logic [63:0]  wr_data_b,
  output logic         wr_ready_b,
  output logic [127:0] rd_data,
  output logic         rd_data_valid
);

  logic        enable_a;
  logic        enable_b;
  logic        write_a;
  logic        write_b;
  logic [7:0]  address_a;
  logic [7:0]  address_b;
  logic [63:0] macro_data_a;
  logic [63:0] macro_data_b;
  logic        read_done;
  logic        capture_clk;

  // Read first
  assign wr_ready_a = !rd_valid;
  assign wr_ready_b = !rd_valid;

  assign enable_a  = rd_valid || wr_valid_a;
  assign enable_b  = rd_valid || wr_valid_b;
  assign write_a   = !rd_valid && wr_valid_a;
  assign write_b   = !rd_valid && wr_valid_b;
  assign address_a = rd_valid ? rd_addr : wr_addr_a;
  assign address_b = rd_valid ? rd_addr : wr_addr_b;

  // Even words
  seq_sram_256x64 u_even (
    .clk   (clk),
    .ce    (enable_a),
    .we    (write_a),
    .addr  (address_a),
    .wdata (wr_data_a),
    .rdata (macro_data_a)
  );

  // Odd words
  seq_sram_256x64 u_odd (
    .clk   (clk),
    .ce    (enable_b),
    .we    (write_b),
    .addr  (address_b),
    .wdata (wr_data_b),
    .rdata (macro_data_b)
  );

  // Capture register
  // The macro outputs are unknown after a cycle without a read, so the
  // register loads only in the cycle after one.
  always_ff @(posedge clk) begin
    if (reset) begin
      read_done     <= 1'b0;
      rd_data_valid <= 1'b0;
    end
    else begin
      read_done     <= rd_valid;
      rd_data_valid <= read_done;
    end
  end

  seq_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (read_done),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    rd_data <= {macro_data_b, macro_data_a};
  end

endmodule
