// -----------------------------------------------------------------------------
// seq_meta_store.sv: per-slot arrival time, length and age of a port
// -----------------------------------------------------------------------------

module seq_meta_store
  import seq_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,
  input  logic                   age_strobe,
  input  logic                   access_valid,
  input  logic                   access_write,
  input  logic [SLOT_BITS-1:0]   access_slot,
  input  logic [TIME_BITS-1:0]   write_time,
  input  logic [LENGTH_BITS-1:0] write_length,
  input  logic [AGE_BITS-1:0]    write_age,
  output logic                   read_valid,
  output logic [TIME_BITS-1:0]   read_time,
  output logic [LENGTH_BITS-1:0] read_length,
  output logic [AGE_BITS-1:0]    read_age
);

  // ---------------------------------------------------------------------------
  // Time and length macro
  // ---------------------------------------------------------------------------

  logic [TIME_BITS+LENGTH_BITS-1:0] read_word;

  seq_sram_64x28 u_sram (
    .clk   (clk),
    .ce    (access_valid),
    .we    (access_write),
    .addr  (access_slot),
    .wdata ({write_length, write_time}),
    .rdata (read_word)
  );

  assign read_time   = read_word[TIME_BITS-1:0];
  assign read_length = read_word[TIME_BITS +: LENGTH_BITS];

  // ---------------------------------------------------------------------------
  // Ages
  // ---------------------------------------------------------------------------

  // Ages live in flops beside the macro, because every slot's age must step
  // at each strobe while its message waits.
  logic [AGE_BITS-1:0] age [SLOTS];
  logic                age_clk;

  // The two bits of a slot are too few for a gate, so one gate serves all 64
  // ages and opens on the strobe or any write. The slot select stays behind it.
  seq_clock_gate u_age_gate (
    .clk         (clk),
    .enable      (age_strobe || (access_valid && access_write)),
    .test_enable (scan_en),
    .gated_clk   (age_clk)
  );

  always_ff @(posedge age_clk) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (access_valid && access_write && access_slot == SLOT_BITS'(slot)) begin
        age[slot] <= age_advance(write_age, age_strobe);
      end else begin
        age[slot] <= age_advance(age[slot], age_strobe);
      end
    end
  end

  always_ff @(posedge clk) begin
    read_age <= age_advance(age[access_slot], age_strobe);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= access_valid && !access_write;
    end
  end

endmodule
