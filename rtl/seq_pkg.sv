// -----------------------------------------------------------------------------
// seq_pkg.sv: sizes, key type and key order
// -----------------------------------------------------------------------------

package seq_pkg;

  // ---------------------------------------------------------------------------
  // Sizes
  // ---------------------------------------------------------------------------

  localparam int PORTS             = 8;
  localparam int SESSIONS_PER_PORT = 6;
  localparam int SESSIONS          = PORTS * SESSIONS_PER_PORT;
  localparam int SLOTS             = 64;
  localparam int SLOTS_PER_SESSION = SLOTS / SESSIONS_PER_PORT;

  localparam int PORT_BITS         = 3;
  localparam int LOCAL_BITS        = 4;
  localparam int SESSION_BITS      = $clog2(SESSIONS);
  localparam int SLOT_BITS         = 6;
  localparam int COUNT_BITS        = $clog2(SLOTS_PER_SESSION + 1);
  localparam int TIME_BITS         = 24;
  localparam int AGE_BITS          = 2;
  localparam int RANK_BITS         = 8;
  localparam int EPOCH_BITS        = 2;
  localparam int LENGTH_BITS       = 4;
  localparam int TOKEN_BITS        = 12;
  localparam int TIME_DEPTH        = 4;
  localparam int AGE_STROBE_BIT    = 23;
  localparam int EGRESS_BEATS      = 12;

  // ---------------------------------------------------------------------------
  // Sorter key
  // ---------------------------------------------------------------------------

  typedef struct packed {
    logic [AGE_BITS-1:0]     age;
    logic [TIME_BITS-1:0]    time_stamp;
    logic [RANK_BITS-1:0]    rank;
    logic [SESSION_BITS-1:0] session;
  } entry_t;

  localparam int ENTRY_BITS = $bits(entry_t);

  // Wrapped compare: a precedes b when (a - b) mod 2^24 is 2^23 or more.
  function automatic logic time_precedes(logic [TIME_BITS-1:0] a, logic [TIME_BITS-1:0] b);
    logic [TIME_BITS-1:0] difference;
    difference = a - b;
    return difference[TIME_BITS-1];
  endfunction

  // A higher age means a strictly earlier arrival, so age decides first.
  // The age steps at multiples of 2^23 ticks, so that keys of one age
  // below 3 arrived less than half the circle apart, where the wrapped
  // compare is an order. Only saturated keys can span the whole circle.
  function automatic logic key_earlier(entry_t a, entry_t b);
    if (a.age != b.age) begin
      return a.age > b.age;
    end
    if (a.time_stamp != b.time_stamp) begin
      return time_precedes(a.time_stamp, b.time_stamp);
    end
    if (a.rank != b.rank) begin
      return a.rank < b.rank;
    end
    return a.session < b.session;
  endfunction

  function automatic logic [AGE_BITS-1:0] age_advance(logic [AGE_BITS-1:0] age, logic strobe);
    if (strobe && age != '1) begin
      return age + 1'b1;
    end
    return age;
  endfunction

endpackage
