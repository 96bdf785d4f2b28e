// -----------------------------------------------------------------------------
// seq_sorter_cell.sv: one sorter cell behind the head
// -----------------------------------------------------------------------------

module seq_sorter_cell
  import seq_pkg::*;
(
  input  logic   clk,
  input  logic   reset,
  input  logic   scan_en,
  input  logic   age_strobe,
  input  logic   left_valid,
  input  entry_t left_entry,
  input  logic   left_hole,
  input  logic   next_valid,
  input  entry_t next_entry,
  output logic   own_valid,
  output entry_t own_entry,
  output logic   move_valid,
  output entry_t move_entry,
  output logic   move_hole,
  output logic   hole,
  output logic   temp_valid
);

  // ---------------------------------------------------------------------------
  // Compare
  // ---------------------------------------------------------------------------

  // A hole compares its carried entry with the next cell, an insertion wave
  // with this cell. One comparator serves both, because the two never meet.
  entry_t temp_entry;
  entry_t compare_entry;
  logic   temp_first;

  assign compare_entry = hole ? next_entry : own_entry;
  assign temp_first    = key_earlier(temp_entry, compare_entry);

  // ---------------------------------------------------------------------------
  // Aged candidates
  // ---------------------------------------------------------------------------

  entry_t own_aged;
  entry_t temp_aged;
  entry_t next_aged;

  always_comb begin
    own_aged      = own_entry;
    own_aged.age  = age_advance(own_entry.age, age_strobe);
    temp_aged     = temp_entry;
    temp_aged.age = age_advance(temp_entry.age, age_strobe);
    next_aged     = next_entry;
    next_aged.age = age_advance(next_entry.age, age_strobe);
  end

  // ---------------------------------------------------------------------------
  // Next permanent entry and move to the next cell
  // ---------------------------------------------------------------------------

  logic   next_moves_up;
  logic   temp_takes;
  logic   keep_valid;
  entry_t keep_entry;

  assign next_moves_up = hole && next_valid && (!temp_valid || !temp_first);
  assign temp_takes    = !hole && temp_valid && (!own_valid || temp_first);

  always_comb begin
    if (next_moves_up) begin
      keep_valid = 1'b1;
      keep_entry = next_aged;
    end else if (hole || temp_takes) begin
      keep_valid = temp_valid;
      keep_entry = temp_aged;
    end else begin
      keep_valid = own_valid;
      keep_entry = own_aged;
    end
  end

  assign move_hole = next_moves_up;

  always_comb begin
    if (temp_takes) begin
      move_valid = own_valid;
      move_entry = own_aged;
    end else begin
      move_valid = temp_valid && (next_moves_up || !hole);
      move_entry = temp_aged;
    end
  end

  // ---------------------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------------------

  // The left neighbour sets left_hole when it takes this cell's entry, so the
  // entry is dropped here and the cell becomes a hole.
  always_ff @(posedge clk) begin
    if (reset) begin
      own_valid  <= 1'b0;
      temp_valid <= 1'b0;
      hole       <= 1'b0;
    end else begin
      own_valid  <= keep_valid && !left_hole;
      temp_valid <= left_valid;
      hole       <= left_hole;
    end
  end

  // own_entry changes only while the cell holds a wave or a hole, or on an
  // age strobe. The gate opens on those registers alone, because the compare
  // that picks keep_entry is the block's longest path.
  logic own_enable;
  logic own_clk;

  assign own_enable = temp_valid || hole || age_strobe;

  seq_clock_gate u_own_gate (
    .clk         (clk),
    .enable      (own_enable),
    .test_enable (scan_en),
    .gated_clk   (own_clk)
  );

  always_ff @(posedge own_clk) begin
    own_entry <= keep_entry;
  end

  // temp_entry takes the left cell's move_entry in every cycle, which shifts
  // the insertion port's entry down the line even while no cell is valid.
  // Only a compare of the two entries would bound its changes, so it keeps
  // the free clock.
  always_ff @(posedge clk) begin
    temp_entry <= left_entry;
  end

endmodule
