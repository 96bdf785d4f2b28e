// -----------------------------------------------------------------------------
// meta_store_tb.sv: meta store reads, writes and slot ages
// -----------------------------------------------------------------------------

module meta_store_tb;
  import seq_pkg::*;

  localparam int ACCESSES = 20000;

  // ---------------------------------------------------------------------------
  // Device under test
  // ---------------------------------------------------------------------------

  logic                   clk = 1'b0;
  logic                   reset = 1'b1;
  logic                   age_strobe = 1'b0;
  logic                   access_valid = 1'b0;
  logic                   access_write = 1'b0;
  logic [SLOT_BITS-1:0]   access_slot = '0;
  logic [TIME_BITS-1:0]   write_time = '0;
  logic [LENGTH_BITS-1:0] write_length = '0;
  logic [AGE_BITS-1:0]    write_age = '0;
  logic                   read_valid;
  logic [TIME_BITS-1:0]   read_time;
  logic [LENGTH_BITS-1:0] read_length;
  logic [AGE_BITS-1:0]    read_age;

  always #5 clk = !clk;

  seq_meta_store dut (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (1'b0),
    .age_strobe   (age_strobe),
    .access_valid (access_valid),
    .access_write (access_write),
    .access_slot  (access_slot),
    .write_time   (write_time),
    .write_length (write_length),
    .write_age    (write_age),
    .read_valid   (read_valid),
    .read_time    (read_time),
    .read_length  (read_length),
    .read_age     (read_age)
  );

  // ---------------------------------------------------------------------------
  // Random numbers
  // ---------------------------------------------------------------------------

  logic [63:0] random_state = 64'h0123_4567_89AB_CDEF;

  function automatic logic [63:0] random64();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state;
  endfunction

  function automatic int below(int limit);
    return int'(random64() % 64'(limit));
  endfunction

  // ---------------------------------------------------------------------------
  // Model
  // ---------------------------------------------------------------------------

  logic [TIME_BITS-1:0]   model_time   [SLOTS];
  logic [LENGTH_BITS-1:0] model_length [SLOTS];
  logic [AGE_BITS-1:0]    model_age    [SLOTS];
  bit                     written      [SLOTS];
  int                     errors = 0;
  int                     reads_checked = 0;
  bit                     expect_read = 1'b0;
  logic [TIME_BITS-1:0]   expect_time;
  logic [LENGTH_BITS-1:0] expect_length;
  logic [AGE_BITS-1:0]    expect_age;

  initial begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      written[slot] = 1'b0;
    end

    repeat (3) @(posedge clk);
    #1 reset = 1'b0;

    for (int n = 0; n < ACCESSES; n++) begin
      if (read_valid != expect_read) begin
        errors++;
        $display("access %0d: read_valid %0b, expected %0b", n, read_valid, expect_read);
      end else if (expect_read) begin
        reads_checked++;
        if (read_time !== expect_time || read_length !== expect_length || read_age !== expect_age) begin
          errors++;
          $display("access %0d: read %h/%h/%0d, expected %h/%h/%0d", n, read_time, read_length, read_age,
                   expect_time, expect_length, expect_age);
        end
      end

      access_valid = below(100) < 80;
      access_slot  = SLOT_BITS'(below(SLOTS));
      access_write = !written[access_slot] || below(100) < 40;
      write_time   = TIME_BITS'(random64());
      write_length = LENGTH_BITS'(random64());
      write_age    = AGE_BITS'(below(1 << AGE_BITS));
      age_strobe   = below(100) < 10;

      expect_read = access_valid && !access_write;
      if (expect_read) begin
        expect_time   = model_time[access_slot];
        expect_length = model_length[access_slot];
        expect_age    = age_advance(model_age[access_slot], age_strobe);
      end
      if (access_valid && access_write) begin
        model_time[access_slot]   = write_time;
        model_length[access_slot] = write_length;
        model_age[access_slot]    = write_age;
        written[access_slot]      = 1'b1;
      end
      for (int slot = 0; slot < SLOTS; slot++) begin
        model_age[slot] = age_advance(model_age[slot], age_strobe);
      end

      @(posedge clk);
      #1;
    end

    $display("meta store: %0d reads checked", reads_checked);
    if (errors != 0 || reads_checked < ACCESSES / 4) begin
      $fatal(1, "META_STORE FAIL: %0d errors", errors);
    end
    $display("META_STORE PASS");
    $finish;
  end

endmodule
