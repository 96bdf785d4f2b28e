// -----------------------------------------------------------------------------
// seq_sorter.sv: systolic priority queue of session heads
// -----------------------------------------------------------------------------

module seq_sorter
  import seq_pkg::*;
(
  input  logic   clk,
  input  logic   reset,
  input  logic   scan_en,
  input  logic   age_strobe,
  input  logic   insert_valid,
  input  entry_t insert_entry,
  input  logic   pop,
  output logic   head_valid,
  output entry_t head_entry
);

  // ---------------------------------------------------------------------------
  // Cell links
  // ---------------------------------------------------------------------------

  // Index i is cell i. The link past the last cell stays empty.
  logic   own_valid  [SESSIONS+1];
  entry_t own_entry  [SESSIONS+1];
  logic   move_valid [SESSIONS];
  entry_t move_entry [SESSIONS];
  logic   move_hole  [SESSIONS];
  logic   hole       [SESSIONS];
  logic   temp_valid [SESSIONS];

  assign own_valid[SESSIONS] = 1'b0;
  assign own_entry[SESSIONS] = '0;

  // ---------------------------------------------------------------------------
  // Head cell
  // ---------------------------------------------------------------------------

  // Cell 0 compares the new entry with cell 0 and with cell 1 in parallel, so
  // that pop and insert_valid only steer the final multiplexers. On a pop the
  // old head is gone and the new entry competes with cell 1 alone.
  logic   insert_first;
  logic   insert_before_next;
  entry_t insert_aged;
  entry_t head_aged;
  entry_t next_aged;

  assign insert_first       = key_earlier(insert_entry, head_entry);
  assign insert_before_next = key_earlier(insert_entry, own_entry[1]);

  always_comb begin
    insert_aged     = insert_entry;
    insert_aged.age = age_advance(insert_entry.age, age_strobe);
    head_aged       = head_entry;
    head_aged.age   = age_advance(head_entry.age, age_strobe);
    next_aged       = own_entry[1];
    next_aged.age   = age_advance(own_entry[1].age, age_strobe);
  end

  logic   next_moves_up;
  logic   insert_takes;
  logic   keep_valid;
  entry_t keep_entry;

  assign next_moves_up = pop && own_valid[1] && (!insert_valid || !insert_before_next);
  assign insert_takes  = !pop && insert_valid && (!head_valid || insert_first);

  always_comb begin
    if (next_moves_up) begin
      keep_valid = 1'b1;
      keep_entry = next_aged;
    end else if (pop || insert_takes) begin
      keep_valid = insert_valid;
      keep_entry = insert_aged;
    end else begin
      keep_valid = head_valid;
      keep_entry = head_aged;
    end
  end

  assign move_hole[0]  = next_moves_up;
  assign hole[0]       = 1'b0;
  assign temp_valid[0] = 1'b0;

  always_comb begin
    if (insert_takes) begin
      move_valid[0] = head_valid;
      move_entry[0] = head_aged;
    end else begin
      move_valid[0] = insert_valid && (next_moves_up || !pop);
      move_entry[0] = insert_aged;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid <= 1'b0;
    end else begin
      head_valid <= keep_valid;
    end
  end

  // head_entry changes only on an insertion, a pop (a discard included) or an
  // age strobe. All three are registers of the scheduler and the time
  // distribution, so the gate opens on them and the compares select behind it.
  logic head_enable;
  logic head_clk;

  assign head_enable = insert_valid || pop || age_strobe;

  seq_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_enable),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_entry <= keep_entry;
  end

  assign own_valid[0] = head_valid;
  assign own_entry[0] = head_entry;

  // ---------------------------------------------------------------------------
  // Cells 1 to SESSIONS-1
  // ---------------------------------------------------------------------------

  for (genvar i = 1; i < SESSIONS; i++) begin : cells
    seq_sorter_cell u_cell (
      .clk        (clk),
      .reset      (reset),
      .scan_en    (scan_en),
      .age_strobe (age_strobe),
      .left_valid (move_valid[i-1]),
      .left_entry (move_entry[i-1]),
      .left_hole  (move_hole[i-1]),
      .next_valid (own_valid[i+1]),
      .next_entry (own_entry[i+1]),
      .own_valid  (own_valid[i]),
      .own_entry  (own_entry[i]),
      .move_valid (move_valid[i]),
      .move_entry (move_entry[i]),
      .move_hole  (move_hole[i]),
      .hole       (hole[i]),
      .temp_valid (temp_valid[i])
    );
  end

  // ---------------------------------------------------------------------------
  // Hub rules and invariants
  // ---------------------------------------------------------------------------

  // A single insertion port enforces one insertion per cycle. A pop must not
  // follow an insertion or a pop in the cycle before, because cell 1 is then
  // still busy with the wave or the hole that they started.
  assert property (@(posedge clk) !reset |-> !$isunknown({insert_valid, pop}))
    else $error("sorter: insert_valid or pop unknown");

  assert property (@(posedge clk) disable iff (reset !== 1'b0) insert_valid |=> !pop)
    else $error("sorter: pop in the cycle after an insertion");

  assert property (@(posedge clk) disable iff (reset !== 1'b0) pop |=> !pop)
    else $error("sorter: pop in two consecutive cycles");

  for (genvar i = 2; i < SESSIONS; i++) begin : check
    assert property (@(posedge clk) disable iff (reset !== 1'b0) !(hole[i-1] && (hole[i] || temp_valid[i])))
      else $error("sorter: hole in cell %0d meets a busy cell %0d", i - 1, i);
  end

  // More than SESSIONS entries would push one past the last cell.
  assert property (@(posedge clk) disable iff (reset !== 1'b0) !move_valid[SESSIONS-1])
    else $error("sorter: entry pushed past the last cell");

endmodule
