// -----------------------------------------------------------------------------
// seq_insert_arbiter.sv: insertion requests, ranks and earliest-first grant
// -----------------------------------------------------------------------------

module seq_insert_arbiter
  import seq_pkg::*;
(
  input  logic   clk,
  input  logic   reset,
  input  logic   scan_en,
  input  logic   age_strobe,

  input  logic   commit_load   [PORTS],
  input  entry_t commit_entry  [PORTS],
  input  logic   commit_cancel [PORTS],
  output logic   commit_held   [PORTS],

  input  logic   walker_load,
  input  entry_t walker_entry,
  input  logic   walker_cancel,
  output logic   walker_held,

  input  logic   grant_take,
  output logic   grant_valid,
  output entry_t grant_entry,
  output logic   grant_walker,
  output logic [PORT_BITS-1:0] grant_port,

  input  logic   reinsert_load,
  input  entry_t reinsert_entry,
  input  logic   reinsert_take,
  output logic   reinsert_valid,
  output entry_t reinsert_request
);

  localparam int SOURCES     = PORTS + 1;
  localparam int WALKER      = PORTS;
  localparam int LFSR_BITS   = 89;
  localparam int LFSR_TAP    = 51;
  localparam int SOURCE_BITS = $clog2(SOURCES);

  // ---------------------------------------------------------------------------
  // Rank source
  // ---------------------------------------------------------------------------

  // Every source draws its rank from its own 8 bits of one state, so that two
  // requests arriving in one cycle get independent ranks and neither source
  // wins ties more often than the other.
  logic [LFSR_BITS-1:0] lfsr;

  always_ff @(posedge clk) begin
    if (reset) begin
      lfsr <= LFSR_BITS'(1);
    end else begin
      lfsr <= {lfsr[LFSR_BITS-2:0], lfsr[LFSR_BITS-1] ^ lfsr[LFSR_TAP-1]};
    end
  end

  function automatic entry_t arrive(entry_t request, logic [RANK_BITS-1:0] rank, logic strobe);
    entry_t ranked;
    ranked      = request;
    ranked.rank = rank;
    ranked.age  = age_advance(request.age, strobe);
    return ranked;
  endfunction

  function automatic entry_t aged(entry_t request, logic strobe);
    entry_t older;
    older     = request;
    older.age = age_advance(request.age, strobe);
    return older;
  endfunction

  // ---------------------------------------------------------------------------
  // Request registers
  // ---------------------------------------------------------------------------

  // Source i < PORTS is port i's commit, source WALKER the walker's request.
  logic                 load    [SOURCES];
  entry_t               arrival [SOURCES];
  logic                 cancel  [SOURCES];
  logic                 take    [SOURCES];
  logic                 leave   [SOURCES];
  logic                 valid   [SOURCES];
  entry_t [SOURCES-1:0] request;
  logic                 settled [SOURCES];

  for (genvar i = 0; i < PORTS; i++) begin : g_port_source
    assign load[i]        = commit_load[i];
    assign arrival[i]     = commit_entry[i];
    assign cancel[i]      = commit_cancel[i];
    assign commit_held[i] = valid[i];
  end

  assign load[WALKER]    = walker_load;
  assign arrival[WALKER] = walker_entry;
  assign cancel[WALKER]  = walker_cancel;
  assign walker_held     = valid[WALKER];

  for (genvar i = 0; i < SOURCES; i++) begin : g_source
    assign take[i]  = grant_take && (grant_walker ? (i == WALKER) : (i == int'(grant_port)));
    assign leave[i] = take[i] || cancel[i];

    // A request is settled once its row of the order matrix has been
    // registered, which takes one cycle after it arrives.
    always_ff @(posedge clk) begin
      if (reset) begin
        valid[i]   <= 1'b0;
        settled[i] <= 1'b0;
      end else begin
        valid[i]   <= load[i] || (valid[i] && !leave[i]);
        settled[i] <= valid[i] && !leave[i];
      end
    end

    // The requests keep their hold multiplexers on the free clock, because
    // a load comes from the session table's commit checks or the walker's
    // session multiplexers and token compare, too late for a gate.
    always_ff @(posedge clk) begin
      if (load[i]) begin
        request[i] <= arrive(arrival[i], lfsr[RANK_BITS*i +: RANK_BITS], age_strobe);
      end else begin
        request[i] <= aged(request[i], age_strobe);
      end
    end

    load_when_free : assert property (@(posedge clk) disable iff (reset !== 1'b0) load[i] |-> !valid[i])
      else $error("insert arbiter: source %0d loaded while it holds a request", i);
  end

  // ---------------------------------------------------------------------------
  // Order matrix
  // ---------------------------------------------------------------------------

  // Keys of different sessions never tie, so one compare per pair serves both
  // directions. A uniform age step keeps the order of two keys, which lets a
  // row stay valid across an age strobe.
  logic [SOURCES-1:0][SOURCES-1:0] precedes;

  always_ff @(posedge clk) begin
    for (int i = 0; i < SOURCES; i++) begin
      for (int j = i + 1; j < SOURCES; j++) begin
        precedes[i][j] <= key_earlier(request[i], request[j]);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Grant register
  // ---------------------------------------------------------------------------

  logic [SOURCES-1:0]     wins;
  logic                   any_wins;
  entry_t                 winner_entry;
  logic [SOURCE_BITS-1:0] winner_index;

  always_comb begin
    for (int i = 0; i < SOURCES; i++) begin
      wins[i] = settled[i];
      for (int j = 0; j < SOURCES; j++) begin
        if (j < i) begin
          wins[i] = wins[i] && (!settled[j] || !precedes[j][i]);
        end else if (j > i) begin
          wins[i] = wins[i] && (!settled[j] || precedes[i][j]);
        end
      end
    end
  end

  // Saturated keys compare by wrapped time, which is not transitive, so
  // three of them can leave no winner. The lowest settled saturated source
  // is then granted, because it is still earlier than every younger key.
  // The lowest settled source of any age serves when none is saturated,
  // which only a time step of 2^23 ticks or more can bring about.
  logic [SOURCES-1:0] settled_bits;
  logic [SOURCES-1:0] saturated_bits;
  logic [SOURCES-1:0] lowest_settled;
  logic [SOURCES-1:0] lowest_saturated;
  logic [SOURCES-1:0] chosen;

  always_comb begin
    for (int i = 0; i < SOURCES; i++) begin
      settled_bits[i]   = settled[i];
      saturated_bits[i] = settled[i] && request[i].age == '1;
    end
  end

  assign lowest_settled   = settled_bits & (~settled_bits + SOURCES'(1));
  assign lowest_saturated = saturated_bits & (~saturated_bits + SOURCES'(1));
  assign any_wins         = settled_bits != '0;

  always_comb begin
    if (wins != '0) begin
      chosen = wins;
    end else if (saturated_bits != '0) begin
      chosen = lowest_saturated;
    end else begin
      chosen = lowest_settled;
    end
  end

  always_comb begin
    winner_entry = '0;
    winner_index = '0;
    for (int i = 0; i < SOURCES; i++) begin
      winner_entry = winner_entry | (chosen[i] ? request[i] : '0);
      winner_index = winner_index | (chosen[i] ? SOURCE_BITS'(i) : '0);
    end
  end

  // The grant that follows a take or a cancel may still show the source that
  // left, so it is withheld for that one cycle.
  logic any_cancel;

  always_comb begin
    any_cancel = 1'b0;
    for (int i = 0; i < SOURCES; i++) begin
      any_cancel = any_cancel || cancel[i];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      grant_valid <= 1'b0;
    end else begin
      grant_valid <= any_wins && !grant_take && !any_cancel;
    end
  end

  always_ff @(posedge clk) begin
    grant_entry  <= aged(winner_entry, age_strobe);
    grant_walker <= winner_index == SOURCE_BITS'(WALKER);
    grant_port   <= PORT_BITS'(winner_index);
  end

  one_winner : assert property (@(posedge clk) disable iff (reset !== 1'b0) $onehot0(wins))
    else $error("insert arbiter: more than one winner");

  // ---------------------------------------------------------------------------
  // Re-insertion request
  // ---------------------------------------------------------------------------

  // The re-insertion stays outside the order matrix, because the pop slot
  // after its loop compares it directly with the sorter head and the grant.
  // Its request keeps the hold multiplexer too, because reinsert_load settles
  // late behind the meta read and the token check.
  always_ff @(posedge clk) begin
    if (reset) begin
      reinsert_valid <= 1'b0;
    end else begin
      reinsert_valid <= reinsert_load || (reinsert_valid && !reinsert_take);
    end
  end

  always_ff @(posedge clk) begin
    if (reinsert_load) begin
      reinsert_request <= arrive(reinsert_entry, lfsr[RANK_BITS*SOURCES +: RANK_BITS], age_strobe);
    end else begin
      reinsert_request <= aged(reinsert_request, age_strobe);
    end
  end

endmodule
