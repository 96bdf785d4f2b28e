// -----------------------------------------------------------------------------
// seq_ref_model.sv: reference model and scoreboard of the sequencer
// -----------------------------------------------------------------------------

package seq_ref_model_pkg;

  import seq_pkg::*;

  // ---------------------------------------------------------------------------
  // Port-level timing of the specification, in clk cycles
  // ---------------------------------------------------------------------------

  // Edges are counted on clk. A transfer "at edge e" is sampled on that edge.
  // The arrival time is the stampers' time in the cycle after the first beat's
  // edge, which is time_in as sampled STAMP_DEPTH - 1 edges earlier.
  localparam int STAMP_DEPTH         = TIME_DEPTH;
  localparam int FEEDTHROUGH_CYCLES  = 4;

  // A message whose last beat transfers at edge L is eligible for a pop in
  // cycle L + COMMIT_TO_ELIGIBLE, plus the cycles in which its bank reads.
  // A pop in cycle P puts its first beat on eg_tdata in cycle P + 6, which is
  // sampled at edge P + 7 (POP_TO_VALID, below) when the beat waited behind
  // no other. POP_TO_VALID_MIN allows it one cycle early. The re-insertion
  // of the popped session is eligible at P + 4.
  localparam int COMMIT_TO_ELIGIBLE  = 7;
  localparam int POP_TO_VALID_MIN    = 6;
  localparam int POP_SPACING         = 4;
  localparam int REINSERT_CYCLES     = 4;

  // A popped message's slot is free for a first beat RELEASE_SETTLE cycles
  // after its pop at the latest, and its pop lies POP_TO_VALID edges before
  // its first beat is valid on eg when that beat waited behind no other.
  localparam int POP_TO_VALID        = 7;
  localparam int RELEASE_SETTLE      = 4;
  localparam int WALKER_PERIOD       = SESSIONS;

  // A pop's charge lands in the cycle after it; a refill within this many
  // cycles of that may fall on either side of it.
  localparam int CHARGE_MARGIN       = 3;

  // A ring write takes effect in the core within 16 core cycles after the
  // ring edge that samples its data byte; one more covers the edge count.
  localparam int CONFIG_CYCLES       = 17;

  // A complete message counts toward its session's alert in ALERT_PORTS
  // from ALERT_LAG cycles after its last beat at the latest, and the alert
  // follows a change of threshold or mask within ALERT_LAG cycles. The
  // interface states no bound for this, so the bench allows the commit
  // steps of the latency budget and the alert's own register.
  localparam int ALERT_LAG           = 4;
  localparam int FLUSH_SETTLE        = 1024;
  localparam int AGE_LIMIT           = (1 << AGE_BITS) - 1;
  localparam int MAX_BEATS           = 8;

  // ---------------------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------------------

  localparam int ADDRESS_ID             = 'h0000;
  localparam int ADDRESS_SESSIONS       = 'h0001;
  localparam int ADDRESS_ALERT_PORTS    = 'h0008;
  localparam int ADDRESS_ALERT_SEEN     = 'h0009;
  localparam int ADDRESS_AGE_SATURATED  = 'h0020;
  localparam int ADDRESS_STALE_DISCARDS = 'h0021;
  localparam int ADDRESS_SENT           = 'h0022;
  localparam int PORT_BASE              = 'h0100;
  localparam int SESSION_BASE           = 'h1000;

  localparam int PORT_MALFORMED  = 0;
  localparam int PORT_NO_SLOT    = 1;
  localparam int PORT_MASKED     = 2;
  localparam int PORT_RESET      = 3;
  localparam int PORT_ACCEPTED   = 4;

  localparam int SESSION_RATE      = 0;
  localparam int SESSION_BURST_LO  = 1;
  localparam int SESSION_BURST_HI  = 2;
  localparam int SESSION_CONTROL   = 3;
  localparam int SESSION_THRESHOLD = 4;
  localparam int SESSION_STATUS    = 5;

  // Configuration fields followed in time
  localparam int FIELD_MASK      = 0;
  localparam int FIELD_CAP       = 1;
  localparam int FIELD_RATE      = 2;
  localparam int FIELD_BURST     = 3;
  localparam int FIELD_THRESHOLD = 4;
  localparam int FIELDS          = 5;

  // Arrays of queues whose size is not a power of two lose pushes in the
  // simulator of the sign-off runs (5.046), so such arrays are padded.
  localparam int FIELD_SLOTS     = 8;
  localparam int SESSION_SLOTS   = 1 << $clog2(SESSIONS);

  localparam int UNKNOWN = -1;

  typedef struct {
    longint lo;
    longint hi;
    int     value;
  } change_t;

  typedef struct {
    longint lo;
    longint hi;
  } window_t;

  typedef struct {
    longint lo;
    longint hi;
    int     beats;
  } pop_t;

  // A write of ALERT_SEEN that acts at some edge of [lo, hi]; one that a
  // ring reset may have cut is not certain
  typedef struct {
    longint   lo;
    longint   hi;
    bit [7:0] bits;
    bit       certain;
  } seen_clear_t;

  // ---------------------------------------------------------------------------
  // One message as seen at an ingress port
  // ---------------------------------------------------------------------------

  class seq_message;
    int              serial;
    int              port;
    int              user;
    int              session;
    longint          first_edge;
    longint          last_edge;
    longint          decide_edge;
    longint unsigned arrival;
    bit              arrival_valid;
    bit [63:0]       words[$];
    bit [7:0]        keeps[$];
    bit [3:0]        users[$];
    longint          beat_edges[$];
    int              length_words;
    int              egress_beats;

    // Ingress outcome
    bit              reset_drop;
    bit              malformed;
    int              mask_state;
    int              slot_state;
    int              slot_knowledge;
    bit              in_history;

    // Fate after acceptance
    bit              may_discard;
    longint          pop_deadline;
    bit              lost_by_reset;
    bit              departed;
    bit              resolved;
    longint          valid_edge;
    longint          depart_edge;
    longint          pop_lb;
    longint          pop_ub;
    int              depart_index;
    longint          predecessor_pop_lb;
    longint          predecessor_pop_ub;
    bit              has_predecessor;

    function new();
      mask_state         = 0;
      slot_state         = UNKNOWN;
      slot_knowledge     = -1;
      pop_deadline       = 64'h7fff_ffff_ffff_ffff;
      depart_index       = -1;
      predecessor_pop_lb = 0;
      predecessor_pop_ub = 0;
    endfunction

    function bit [127:0] egress_word(int beat);
      bit [127:0] value;
      value = '0;
      if (2 * beat < words.size()) begin
        value[63:0] = words[2 * beat];
      end
      if (2 * beat + 1 < words.size()) begin
        value[127:64] = words[2 * beat + 1];
      end
      return value;
    endfunction

    function bit [15:0] egress_keep(int beat);
      int bytes;
      if (beat < egress_beats - 1) begin
        return 16'hffff;
      end
      bytes = 4 * length_words - 16 * (egress_beats - 1);
      return (bytes == 16) ? 16'hffff : 16'((32'd1 << bytes) - 1);
    endfunction

    function bit [30:0] egress_user();
      return {3'(port), 4'(user), arrival[TIME_BITS-1:0]};
    endfunction

    // The beat at which the port finds the message malformed: the first
    // beat for a session id of S or more, else the first beat that breaks
    // the length, tkeep or tuser rule
    function int first_bad_beat();
      int beats;
      beats = words.size();
      if (user >= SESSIONS_PER_PORT) begin
        return 0;
      end
      for (int i = 0; i < beats; i++) begin
        if (i >= MAX_BEATS || users[i] != users[0] || (i < beats - 1 && keeps[i] != 8'hff)) begin
          return i;
        end
      end
      return beats - 1;
    endfunction

    function string describe();
      return $sformatf("#%0d (port %0d session %0d, %0d bytes, arrival 0x%06h, last beat at edge %0d)",
                       serial, port, user, 4 * length_words, arrival[TIME_BITS-1:0], last_edge);
    endfunction
  endclass

  // ---------------------------------------------------------------------------
  // Scoreboard
  // ---------------------------------------------------------------------------

  class seq_ref_model;

    int              errors;
    int              print_limit;
    int              knowledge;
    bit              trace;
    int              order_guarded;
    int              order_violations;
    int              order_exempt;
    longint          now;
    int              serial_next;

    // Chip time sampled on every edge
    longint unsigned time_history[$];
    bit              valid_history[$];

    // Core reset
    bit              in_reset;
    longint          reset_edge;
    longint          release_edge;

    // Configuration in time, per global session
    change_t         changes[FIELD_SLOTS][SESSION_SLOTS][$];
    window_t         flushes[SESSION_SLOTS][$];
    int              stale_expected;
    longint          stale_expected_edge[$];

    // Messages
    seq_message      messages[$];
    seq_message      history[SESSION_SLOTS][$];
    seq_message      queue[SESSION_SLOTS][$];
    seq_message      assembling[PORTS];
    bit              drop_after_reset[PORTS];
    seq_message      last_departed[SESSION_SLOTS];
    seq_message      departures[$];
    bit [30:0]       unmatched_users[$];

    // Egress
    seq_message      egress_message;
    bit              egress_active;
    bit              egress_unknown;
    int              egress_beat_count;
    longint          chain_lb;
    bit              chain_valid;
    longint          beats_sent;
    longint          beat_edges[$];
    pop_t            port_pops[PORTS][$];
    longint          sent_edges[$];

    // Counter clears: address to edge of the clearing write
    longint          clear_edge[int];

    // ALERT_SEEN: its clears, and edges at which a port's alert was surely
    // up, as quiet reads of ALERT_PORTS found it
    seen_clear_t     seen_clears[$];
    longint          seen_points[PORTS][$];

    // Figures
    int              max_latency;
    int              min_latency;

    function new();
      errors         = 0;
      print_limit    = 40;
      knowledge      = 0;
      now            = 0;
      serial_next    = 0;
      in_reset       = 1;
      reset_edge     = 0;
      release_edge   = 0;
      stale_expected = 0;
      egress_active  = 0;
      chain_valid    = 0;
      beats_sent     = 0;
      max_latency    = 0;
      min_latency    = 1 << 30;
      for (int p = 0; p < PORTS; p++) begin
        drop_after_reset[p] = 1;
        assembling[p]       = null;
      end
      for (int g = 0; g < SESSIONS; g++) begin
        last_departed[g] = null;
      end
    endfunction

    function void error(string text);
      errors++;
      if (errors <= print_limit) begin
        $display("ERROR: edge %0d: %s", now, text);
      end
    endfunction

    // -------------------------------------------------------------------------
    // Chip time
    // -------------------------------------------------------------------------

    function void time_sample(longint edge_index, longint unsigned value, bit valid);
      now = edge_index;
      while (time_history.size() < edge_index) begin
        time_history.push_back(0);
        valid_history.push_back(0);
      end
      time_history.push_back(value);
      valid_history.push_back(valid);
    endfunction

    function longint unsigned time_at(longint edge_index);
      if (edge_index < 0) begin
        return 0;
      end
      if (edge_index >= time_history.size()) begin
        return time_history[time_history.size() - 1];
      end
      return time_history[edge_index];
    endfunction

    function bit valid_at(longint edge_index);
      if (edge_index < 0 || edge_index >= valid_history.size()) begin
        return 0;
      end
      return valid_history[edge_index];
    endfunction

    // Whether tready sampled at an edge may be high. The stampers' copy must
    // be valid in the cycle before the edge and in the cycle after it, whose
    // copies are time_in as sampled STAMP_DEPTH and STAMP_DEPTH - 1 edges
    // earlier.
    function bit ready_allowed(longint edge_index);
      return valid_at(edge_index - STAMP_DEPTH) && valid_at(edge_index - (STAMP_DEPTH - 1));
    endfunction

    // Age of a key in the cycle after edge_index, from the hub's time copy
    function int age_at(longint unsigned arrival, longint edge_index);
      longint unsigned hub_time;
      longint unsigned boundaries;
      hub_time = time_at(edge_index - (STAMP_DEPTH - 1));
      if (hub_time < arrival) begin
        return 0;
      end
      boundaries = (hub_time >> AGE_STROBE_BIT) - (arrival >> AGE_STROBE_BIT);
      return (boundaries > AGE_LIMIT) ? AGE_LIMIT : int'(boundaries);
    endfunction

    // -------------------------------------------------------------------------
    // Configuration in time
    // -------------------------------------------------------------------------

    function int reset_value(int field);
      case (field)
        FIELD_BURST:     return 'hfff;
        FIELD_THRESHOLD: return SLOTS_PER_SESSION - 1;
        default:         return 0;
      endcase
    endfunction

    function void change(int field, int session, int value, longint lo, longint hi);
      change_t entry;
      entry.lo    = lo;
      entry.hi    = hi;
      entry.value = value;
      changes[field][session].push_back(entry);
    endfunction

    // Value at an edge, or UNKNOWN inside a change window that alters it
    function int state_at(int field, int session, longint edge_index);
      int value;
      value = reset_value(field);
      for (int i = 0; i < changes[field][session].size(); i++) begin
        if (edge_index >= changes[field][session][i].hi) begin
          value = changes[field][session][i].value;
        end
        else if (edge_index >= changes[field][session][i].lo) begin
          if (changes[field][session][i].value != value) begin
            return UNKNOWN;
          end
        end
      end
      return value;
    endfunction

    // Whether the field may hold the value at some edge of [first, last]
    function bit possible_during(int field, int session, longint first, longint last, int value);
      int start;
      start = state_at(field, session, first);
      if (start == value || start == UNKNOWN) begin
        return 1;
      end
      for (int i = 0; i < changes[field][session].size(); i++) begin
        if (changes[field][session][i].lo <= last && changes[field][session][i].hi >= first &&
            changes[field][session][i].value == value) begin
          return 1;
        end
      end
      return 0;
    endfunction

    // Latest edge from which the field surely stayed as it is at edge_index
    function longint settled_since(int field, int session, longint edge_index);
      longint since;
      since = release_edge;
      for (int i = 0; i < changes[field][session].size(); i++) begin
        if (changes[field][session][i].lo <= edge_index && changes[field][session][i].hi > since) begin
          since = changes[field][session][i].hi;
        end
      end
      return since;
    endfunction

    function bit changed_during(int field, int session, longint first, longint last);
      for (int i = 0; i < changes[field][session].size(); i++) begin
        if (changes[field][session][i].lo <= last && changes[field][session][i].hi >= first) begin
          return 1;
        end
      end
      return 0;
    endfunction

    function void flush(int session, longint lo, longint hi);
      window_t entry;
      entry.lo = lo;
      entry.hi = hi;
      flushes[session].push_back(entry);
      knowledge++;
      if (trace) begin
        $display("TRACE edge %0d: flush of session %0d in cycles %0d to %0d", now, session, lo, hi);
      end
      for (int i = 0; i < queue[session].size(); i++) begin
        if (!queue[session][i].departed && !queue[session][i].resolved) begin
          queue[session][i].may_discard = 1;
          if (hi < queue[session][i].pop_deadline) begin
            queue[session][i].pop_deadline = hi;
          end
        end
      end
    endfunction

    function bit flush_during(int session, longint first, longint last);
      for (int i = 0; i < flushes[session].size(); i++) begin
        if (flushes[session][i].lo <= last && flushes[session][i].hi >= first) begin
          return 1;
        end
      end
      return 0;
    endfunction

    function void expect_stale_discard();
      stale_expected++;
      stale_expected_edge.push_back(now);
    endfunction

    // -------------------------------------------------------------------------
    // Core reset
    // -------------------------------------------------------------------------

    function void core_reset_assert(longint edge_index);
      knowledge++;
      now        = edge_index;
      in_reset   = 1;
      reset_edge = edge_index;
      foreach (messages[i]) begin
        if (!messages[i].departed && !messages[i].resolved) begin
          messages[i].resolved      = 1;
          messages[i].lost_by_reset = 1;
        end
      end
      if (egress_active && egress_message != null) begin
        if (!egress_message.resolved) begin
          egress_message.lost_by_reset = 1;
        end
      end
      egress_active = 0;
      for (int p = 0; p < PORTS; p++) begin
        assembling[p]       = null;
        drop_after_reset[p] = 1;
        port_pops[p].delete();
      end
      for (int g = 0; g < SESSIONS; g++) begin
        queue[g].delete();
        history[g].delete();
        last_departed[g] = null;
        for (int f = 0; f < FIELDS; f++) begin
          change(f, g, reset_value(f), edge_index, edge_index);
        end
      end
      chain_valid = 0;
      beats_sent  = 0;
      beat_edges.delete();
      clear_edge.delete();
      seen_clears.delete();
      for (int p = 0; p < PORTS; p++) begin
        seen_points[p].delete();
      end
      stale_expected = 0;
      stale_expected_edge.delete();
    endfunction

    function void core_reset_release(longint edge_index);
      in_reset     = 0;
      release_edge = edge_index;
    endfunction

    // -------------------------------------------------------------------------
    // Ingress
    // -------------------------------------------------------------------------

    function void ingress_beat(int port, longint edge_index, bit [63:0] data, bit [7:0] keep,
                               bit [3:0] user, bit last);
      seq_message message;
      now = edge_index;
      if (assembling[port] == null) begin
        message               = new();
        message.serial        = serial_next++;
        message.port          = port;
        message.user          = user;
        message.session       = (user < SESSIONS_PER_PORT) ? port * SESSIONS_PER_PORT + user : -1;
        message.first_edge    = edge_index;
        message.arrival       = time_at(edge_index - (STAMP_DEPTH - 1));
        message.arrival_valid = valid_at(edge_index - (STAMP_DEPTH - 1)) &&
                                (edge_index - (STAMP_DEPTH - 1) >= release_edge);
        message.reset_drop    = drop_after_reset[port];
        assembling[port]      = message;
        messages.push_back(message);
      end
      message = assembling[port];
      message.words.push_back(data);
      message.keeps.push_back(keep);
      message.users.push_back(user);
      message.beat_edges.push_back(edge_index);
      if (last) begin
        finish_message(message, edge_index);
        assembling[port] = null;
      end
    endfunction

    function void finish_message(seq_message message, longint edge_index);
      int beats;
      int session;
      message.last_edge = edge_index;
      beats = message.words.size();
      if (trace) begin
        $display("TRACE edge %0d: in  #%0d port %0d session %0d, %0d beats, first beat at edge %0d, arrival 0x%06h",
                 edge_index, message.serial, message.port, message.user, beats, message.first_edge,
                 message.arrival[TIME_BITS-1:0]);
      end
      message.length_words = 2 * (beats - 1) + ((message.keeps[beats - 1] == 8'hff) ? 2 : 1);
      message.egress_beats = (message.length_words + 3) / 4;
      message.malformed = (message.user >= SESSIONS_PER_PORT) || (beats > MAX_BEATS) ||
                          (message.length_words < 4) || (message.length_words > 16) ||
                          !(message.keeps[beats - 1] inside {8'h0f, 8'hff});
      for (int i = 0; i < beats; i++) begin
        if (i < beats - 1 && message.keeps[i] != 8'hff) begin
          message.malformed = 1;
        end
        if (message.users[i] != message.users[0]) begin
          message.malformed = 1;
        end
      end

      // A drop counts after the beat that decides it, ACCEPTED after the
      // commit that follows the last beat
      message.decide_edge = edge_index;
      if (message.malformed && !message.reset_drop) begin
        message.decide_edge = message.beat_edges[message.first_bad_beat()];
      end
      if (message.reset_drop) begin
        drop_after_reset[message.port] = 0;
        message.resolved = 1;
        return;
      end
      if (message.malformed) begin
        message.resolved = 1;
        return;
      end
      session = message.session;
      message.mask_state = state_at(FIELD_MASK, session, message.first_edge);
      if (message.mask_state == 1) begin
        message.resolved = 1;
        return;
      end
      if (!message.arrival_valid) begin
        error($sformatf("message %s was taken while its port had no valid chip time", message.describe()));
      end
      for (int i = 0; i < flushes[session].size(); i++) begin
        if (flushes[session][i].lo > message.first_edge) begin
          message.may_discard = 1;
          if (flushes[session][i].hi < message.pop_deadline) begin
            message.pop_deadline = flushes[session][i].hi;
          end
        end
        else if (flushes[session][i].hi >= message.first_edge) begin
          message.may_discard = 1;
        end
      end
      message.in_history = 1;
      history[session].push_back(message);
      queue[session].push_back(message);
      message.slot_knowledge = knowledge;
      message.slot_state     = evaluate_slot(message);
      if (trace) begin
        $display("TRACE edge %0d: #%0d mask %0d slot %0d%s", edge_index, message.serial, message.mask_state,
                 message.slot_state, message.may_discard ? ", may be discarded" : "");
      end
    endfunction

    // Whether the session surely had a free slot at the message's first beat
    // (1), surely had none (0), or either (UNKNOWN). Pops are known up to the
    // last departure, and a message that has not left was popped no earlier
    // than four cycles after the last departure's pop.
    function int evaluate_slot(seq_message message);
      int index;
      index = -1;
      for (int i = 0; i < history[message.session].size(); i++) begin
        if (history[message.session][i] == message) begin
          index = i;
        end
      end
      return slot_before(message.session, message.first_edge, index);
    endfunction

    // Slot state for a first beat at edge first, behind the session's
    // history entries below index
    function int slot_before(int session, longint first, int index);
      int     high;
      int     low;
      seq_message other;
      bit     surely_released;
      bit     possibly_released;
      high = 0;
      low  = 0;
      for (int i = index - 1; i >= 0 && i >= index - 3 * SLOTS_PER_SESSION; i--) begin
        other = history[session][i];
        if (other.lost_by_reset) begin
          continue;
        end
        if (!accept_possible(other)) begin
          continue;
        end
        surely_released   = (other.departed && other.valid_edge - POP_TO_VALID + RELEASE_SETTLE <= first) ||
                            flushed_before(other, first);
        possibly_released = other.departed ? (other.pop_lb + 1 <= first) :
                            ((chain_valid && chain_lb + POP_SPACING <= first) ||
                             flush_during(session, other.first_edge, first));
        if (!surely_released) begin
          high++;
        end
        if (!possibly_released && accept_definite(other)) begin
          low++;
        end
      end
      if (high < SLOTS_PER_SESSION) begin
        return 1;
      end
      if (low >= SLOTS_PER_SESSION) begin
        return 0;
      end
      return UNKNOWN;
    endfunction

    function bit flushed_before(seq_message message, longint edge_index);
      for (int i = 0; i < flushes[message.session].size(); i++) begin
        if (flushes[message.session][i].lo > message.first_edge &&
            flushes[message.session][i].hi + RELEASE_SETTLE <= edge_index) begin
          return 1;
        end
      end
      return 0;
    endfunction

    // Re-evaluated only when departures, flushes or resets have added to
    // what is known since the last evaluation
    function void refresh_slot(seq_message message);
      if (message.in_history && message.slot_state == UNKNOWN && message.slot_knowledge != knowledge) begin
        message.slot_knowledge = knowledge;
        message.slot_state     = evaluate_slot(message);
      end
    endfunction

    function bit accept_possible(seq_message message);
      if (!message.in_history) begin
        return 0;
      end
      return message.mask_state != 1 && message.slot_state != 0;
    endfunction

    function bit accept_definite(seq_message message);
      if (!message.in_history) begin
        return 0;
      end
      refresh_slot(message);
      return message.mask_state == 0 && message.slot_state == 1;
    endfunction

    function bit must_leave(seq_message message);
      return accept_definite(message) && !message.may_discard && !message.lost_by_reset;
    endfunction

    // -------------------------------------------------------------------------
    // Egress
    // -------------------------------------------------------------------------

    function bit first_beat_matches(seq_message message, bit [127:0] data, bit [15:0] keep, bit [30:0] user);
      bit [127:0] expected;
      bit [15:0]  expected_keep;
      if (message.egress_user() != user) begin
        return 0;
      end
      expected      = message.egress_word(0);
      expected_keep = message.egress_keep(0);
      if (expected_keep != keep) begin
        return 0;
      end
      for (int b = 0; b < 16; b++) begin
        if (keep[b] && data[8*b +: 8] != expected[8*b +: 8]) begin
          return 0;
        end
      end
      return 1;
    endfunction

    // valid_edge: first edge with this beat valid; idle_before: eg_tvalid was
    // low at the edge before it, so the beat did not wait behind another.
    function void egress_beat(longint edge_index, bit [127:0] data, bit [15:0] keep, bit [30:0] user,
                              bit last, longint valid_edge, bit idle_before);
      now = edge_index;
      if (!egress_active) begin
        egress_active  = 1;
        egress_beat_count    = 0;
        egress_unknown = 0;
        egress_message = identify(data, keep, user);
        if (egress_message == null) begin
          egress_unknown = 1;
        end
        else begin
          depart(egress_message, edge_index, valid_edge, idle_before);
        end
      end
      if (!egress_unknown) begin
        check_beat(egress_message, egress_beat_count, edge_index, data, keep, user, last);
      end
      egress_beat_count++;
      beats_sent++;
      beat_edges.push_back(edge_index);
      if (beat_edges.size() > 2 * EGRESS_BEATS) begin
        void'(beat_edges.pop_front());
      end
      if (last) begin
        egress_active = 0;
        sent_edges.push_back(edge_index);
      end
    endfunction

    // A message is known by its tuser (port, session, arrival time), which
    // no two messages of a session share; its data is then checked beat by beat.
    function seq_message identify(bit [127:0] data, bit [15:0] keep, bit [30:0] user);
      int port;
      int local_session;
      int session;
      int found;
      seq_message candidate;
      port          = user[30:28];
      local_session = user[27:24];
      if (local_session >= SESSIONS_PER_PORT) begin
        error($sformatf("egress message with session %0d of port %0d, which does not exist (tuser 0x%08h)",
                        local_session, port, user));
        return null;
      end
      session = port * SESSIONS_PER_PORT + local_session;
      found   = -1;
      for (int i = 0; i < queue[session].size(); i++) begin
        if (!queue[session][i].departed && !queue[session][i].resolved && queue[session][i].egress_user() == user) begin
          found = i;
          break;
        end
      end
      if (found < 0) begin
        for (int i = 0; i < queue[session].size(); i++) begin
          if (!queue[session][i].departed && !queue[session][i].resolved && first_beat_matches(queue[session][i], data, keep,
                                                                                                 queue[session][i].egress_user())) begin
            error($sformatf("egress message with tuser 0x%08h carries the data of message %s, whose tuser is 0x%08h",
                            user, queue[session][i].describe(), queue[session][i].egress_user()));
            return null;
          end
        end
        error($sformatf("egress message of port %0d session %0d (time 0x%06h, first beat 0x%032h) matches no accepted message",
                        port, local_session, user[23:0], data));
        unmatched_users.push_back(user);
        return null;
      end
      for (int j = 0; j < found; j++) begin
        candidate = queue[session][j];
        if (candidate.departed || candidate.resolved) begin
          continue;
        end
        candidate.resolved = 1;
        if (must_leave(candidate)) begin
          error($sformatf("message %s left ahead of the earlier message %s of its session",
                          queue[session][found].describe(), candidate.describe()));
        end
      end
      return queue[session][found];
    endfunction

    function void check_beat(seq_message message, int beat, longint edge_index, bit [127:0] data,
                             bit [15:0] keep, bit [30:0] user, bit last);
      bit [127:0] expected;
      bit [15:0]  expected_keep;
      bit         data_error;
      if (beat >= message.egress_beats) begin
        error($sformatf("message %s: egress beat %0d beyond its %0d beats", message.describe(), beat,
                        message.egress_beats));
        return;
      end
      expected      = message.egress_word(beat);
      expected_keep = message.egress_keep(beat);
      if (keep != expected_keep) begin
        error($sformatf("message %s beat %0d: eg_tkeep 0x%04h, expected 0x%04h", message.describe(), beat,
                        keep, expected_keep));
      end
      if (user != message.egress_user()) begin
        error($sformatf("message %s beat %0d: eg_tuser 0x%08h, expected 0x%08h", message.describe(), beat,
                        user, message.egress_user()));
      end
      if (last != (beat == message.egress_beats - 1)) begin
        error($sformatf("message %s beat %0d of %0d: eg_tlast %0d", message.describe(), beat,
                        message.egress_beats, last));
      end
      data_error = 0;
      for (int b = 0; b < 16; b++) begin
        if (expected_keep[b] && data[8*b +: 8] != expected[8*b +: 8]) begin
          data_error = 1;
        end
      end
      if (data_error) begin
        error($sformatf("message %s beat %0d: eg_tdata 0x%032h, expected 0x%032h under keep 0x%04h",
                        message.describe(), beat, data, expected, expected_keep));
      end
    endfunction

    function void depart(seq_message message, longint edge_index, longint valid_edge, bit idle_before);
      longint lb;
      longint ub;
      longint credit_edge;
      int     index;
      int     session;
      seq_message predecessor;
      session = message.session;
      if (!accept_possible(message)) begin
        error($sformatf("message %s left although it was dropped at ingress (mask %0d, slot %0d)",
                        message.describe(), message.mask_state, message.slot_state));
      end

      // Pop cycle bounds
      ub = valid_edge - POP_TO_VALID_MIN;
      lb = message.last_edge + 3;
      if (chain_valid && chain_lb + POP_SPACING > lb) begin
        lb = chain_lb + POP_SPACING;
      end
      if (idle_before && valid_edge - POP_TO_VALID > lb) begin
        lb = valid_edge - POP_TO_VALID;
      end
      // At a pop at most EGRESS_BEATS - 1 earlier beats are still unsent
      index = beat_edges.size() - EGRESS_BEATS;
      if (beats_sent >= EGRESS_BEATS && index >= 0 && index < beat_edges.size()) begin
        credit_edge = beat_edges[index];
        if (credit_edge > lb) begin
          lb = credit_edge;
        end
      end
      predecessor = last_departed[session];
      if (predecessor != null) begin
        message.has_predecessor    = 1;
        message.predecessor_pop_lb = predecessor.pop_lb;
        message.predecessor_pop_ub = predecessor.pop_ub;
        if (predecessor.pop_lb + REINSERT_CYCLES > lb) begin
          lb = predecessor.pop_lb + REINSERT_CYCLES;
        end
      end
      if (lb > ub) begin
        error($sformatf("message %s: first beat valid at edge %0d, but its pop cannot lie before cycle %0d (pop spacing, credits or latency of the specification)",
                        message.describe(), valid_edge, lb));
        lb = ub;
      end
      message.pop_lb       = lb;
      message.pop_ub       = ub;
      message.valid_edge   = valid_edge;
      message.depart_edge  = edge_index;
      message.departed     = 1;
      message.resolved     = 1;
      knowledge++;
      message.depart_index = departures.size();
      chain_lb             = lb;
      chain_valid          = 1;
      if (trace) begin
        $display("TRACE edge %0d: out %s, valid from edge %0d, pop in cycles %0d to %0d", edge_index, message.describe(),
                 valid_edge, lb, ub);
      end
      departures.push_back(message);
      last_departed[session] = message;

      if (edge_index - message.last_edge > max_latency) begin
        max_latency = int'(edge_index - message.last_edge);
      end
      if (edge_index - message.last_edge < min_latency) begin
        min_latency = int'(edge_index - message.last_edge);
      end

      // Flushed before its pop
      if (lb > message.pop_deadline) begin
        error($sformatf("message %s left although its session was flushed by cycle %0d and its pop lies after cycle %0d",
                        message.describe(), message.pop_deadline, lb));
      end

      // Popped while its session was surely masked
      if (state_at(FIELD_MASK, session, lb) == 1 && state_at(FIELD_MASK, session, ub) == 1 &&
          !changed_during(FIELD_MASK, session, lb, ub)) begin
        error($sformatf("message %s left while its session was masked (pop in cycles %0d to %0d)",
                        message.describe(), lb, ub));
      end

      check_order(message);
      check_rate(message);
      check_tokens(message);

      port_pops[message.port].push_back('{lo: lb, hi: ub, beats: message.egress_beats});
      while (port_pops[message.port].size() > 64) begin
        void'(port_pops[message.port].pop_front());
      end
    endfunction

    // Bank read cycles of a port that may delay a commit between two cycles
    function int bank_delay(int port, longint first, longint last);
      int cycles;
      cycles = 0;
      for (int i = 0; i < port_pops[port].size(); i++) begin
        if (port_pops[port][i].hi + 2 >= first && port_pops[port][i].lo + 2 <= last) begin
          cycles += port_pops[port][i].beats;
        end
      end
      return cycles;
    endfunction

    // A session whose head may have been held (mask, tokens, flush) since
    // the message arrived is left out of the order check.
    function bit hold_possible(int session, longint first, longint last);
      longint settle;
      settle = WALKER_PERIOD + 8;
      if (possible_during(FIELD_MASK, session, first, last, 1)) begin
        return 1;
      end
      if (changed_during(FIELD_MASK, session, first - settle, last)) begin
        return 1;
      end
      if (possible_during(FIELD_CAP, session, first, last, 1)) begin
        return 1;
      end
      if (changed_during(FIELD_CAP, session, first - settle, last)) begin
        return 1;
      end
      if (flush_during(session, last - FLUSH_SETTLE, last)) begin
        return 1;
      end
      return 0;
    endfunction

    // Configuration changes of a session, for error reports
    function string session_notes(int session);
      string text;
      string names[3];
      int    fields[3];
      text     = "";
      names[0] = "mask";
      names[1] = "cap";
      names[2] = "rate";
      fields[0] = FIELD_MASK;
      fields[1] = FIELD_CAP;
      fields[2] = FIELD_RATE;
      for (int f = 0; f < 3; f++) begin
        for (int i = 0; i < changes[fields[f]][session].size(); i++) begin
          if (changes[fields[f]][session][i].hi > release_edge) begin
            text = {text, $sformatf(" %s=%0d in %0d..%0d", names[f], changes[fields[f]][session][i].value,
                                    changes[fields[f]][session][i].lo, changes[fields[f]][session][i].hi)};
          end
        end
      end
      for (int i = 0; i < flushes[session].size(); i++) begin
        text = {text, $sformatf(" flush in %0d..%0d", flushes[session][i].lo, flushes[session][i].hi)};
      end
      return (text == "") ? "" : {"; its session:", text};
    endfunction

    // Two saturated keys leave in either order, however far apart they
    // arrived. Ages only grow, so both keys saturated at the latest edge of
    // the pop may have been saturated at the pop itself.
    function bit both_saturated(seq_message a, seq_message b, longint edge_index);
      return age_at(a.arrival, edge_index) == AGE_LIMIT && age_at(b.arrival, edge_index) == AGE_LIMIT;
    endfunction

    // No message leaves ahead of an earlier eligible head. Each session's
    // oldest waiting message is its head; it was eligible from
    // max(last beat + COMMIT_TO_ELIGIBLE + bank reads, predecessor pop + 4).
    function void check_order(seq_message leaving);
      seq_message waiting;
      longint     eligible;
      longint     pop_lb;
      pop_lb = leaving.pop_lb;
      for (int session = 0; session < SESSIONS; session++) begin
        if (session == leaving.session) begin
          continue;
        end
        waiting = null;
        for (int i = 0; i < queue[session].size(); i++) begin
          if (!queue[session][i].departed && !queue[session][i].resolved) begin
            waiting = queue[session][i];
            break;
          end
        end
        if (waiting == null) begin
          continue;
        end
        order_guarded++;

        // Equal times leave in rank order, then by session, but the rank is
        // drawn inside the block from a source that the specification does
        // not state, so their order is free at the ports. No run can make
        // two ranks equal on purpose, and any order of equal times fits some
        // set of ranks. A fault in the session tie-break behind equal ranks
        // therefore changes only an order that the ports allow, and no check
        // can see it.
        if (waiting.arrival >= leaving.arrival) begin
          continue;
        end
        if (!must_leave(waiting) || hold_possible(session, waiting.first_edge, pop_lb) ||
            both_saturated(waiting, leaving, leaving.pop_ub)) begin
          order_exempt++;
          continue;
        end
        eligible = waiting.last_edge + COMMIT_TO_ELIGIBLE;
        if (last_departed[session] != null) begin
          // A commit that meets the loop of its session's previous pop joins
          // the session as its head one cycle later
          if (last_departed[session].pop_ub + REINSERT_CYCLES >= waiting.last_edge + 3) begin
            eligible++;
          end
          if (last_departed[session].pop_ub + REINSERT_CYCLES > eligible) begin
            eligible = last_departed[session].pop_ub + REINSERT_CYCLES;
          end
        end
        if (eligible > pop_lb) begin
          continue;
        end
        eligible += bank_delay(waiting.port, waiting.last_edge - 8, pop_lb);
        if (eligible > pop_lb) begin
          continue;
        end
        order_violations++;
        error($sformatf("order: message %s left (pop in cycles %0d to %0d) ahead of earlier message %s, eligible from cycle %0d%s",
                        leaving.describe(), leaving.pop_lb, leaving.pop_ub, waiting.describe(), eligible,
                        session_notes(session)));
      end
    endfunction

    // Token bucket: between any two pops of a capped session, the beats
    // charged cannot exceed what the bucket held plus the walker's refills.
    function void check_rate(seq_message leaving);
      int         session;
      longint     start;
      int         rate;
      int         burst;
      int         initial_tokens;
      int         charged;
      longint     visits;
      seq_message pops[$];
      session = leaving.session;
      if (state_at(FIELD_CAP, session, leaving.pop_lb) != 1 || state_at(FIELD_CAP, session, leaving.pop_ub) != 1) begin
        return;
      end
      start = settled_since(FIELD_CAP, session, leaving.pop_lb);
      if (settled_since(FIELD_RATE, session, leaving.pop_lb) > start) begin
        start = settled_since(FIELD_RATE, session, leaving.pop_lb);
      end
      if (settled_since(FIELD_BURST, session, leaving.pop_lb) > start) begin
        start = settled_since(FIELD_BURST, session, leaving.pop_lb);
      end
      if (changed_during(FIELD_CAP, session, start + 1, leaving.pop_ub) ||
          changed_during(FIELD_RATE, session, start + 1, leaving.pop_ub) ||
          changed_during(FIELD_BURST, session, start + 1, leaving.pop_ub)) begin
        return;
      end
      rate  = state_at(FIELD_RATE, session, leaving.pop_lb);
      burst = state_at(FIELD_BURST, session, leaving.pop_lb);
      initial_tokens = rate_never_set(session, start) ? 0 : burst;
      for (int i = 0; i < history[session].size(); i++) begin
        if (history[session][i].departed && history[session][i].pop_lb >= start &&
            history[session][i].depart_index <= leaving.depart_index) begin
          pops.push_back(history[session][i]);
        end
      end
      charged = 0;
      for (int i = pops.size() - 1; i >= 0; i--) begin
        charged += pops[i].egress_beats;
        visits = (leaving.pop_ub - pops[i].pop_lb) / WALKER_PERIOD + 1;
        if (charged > burst + rate * visits) begin
          error($sformatf("rate cap: session %0d of port %0d sent %0d beats in cycles %0d to %0d, more than burst %0d plus rate %0d times %0d visits",
                          leaving.user, leaving.port, charged, pops[i].pop_lb, leaving.pop_ub, burst, rate, visits));
          return;
        end
      end
      visits = (leaving.pop_ub - start) / WALKER_PERIOD + 1;
      if (charged > initial_tokens + rate * visits) begin
        error($sformatf("rate cap: session %0d of port %0d sent %0d beats since cycle %0d, more than %0d plus rate %0d times %0d visits",
                        leaving.user, leaving.port, charged, start, initial_tokens, rate, visits));
      end
    endfunction

    // Token bucket, refill by refill. The walker refills a session once
    // every WALKER_PERIOD cycles, at a phase that the ports do not show, so
    // every phase is tried. For one phase an upper bound of the bucket is
    // followed through the session's pops: a refill adds the rate up to the
    // burst, and a pop needs its cost and takes it. A refill that may fall on
    // either side of a charge pays for the pop and is added after the charge,
    // which bounds both orders. The pops fail when no phase pays for them.
    function void check_tokens(seq_message leaving);
      int         session;
      longint     start;
      int         rate;
      int         burst;
      longint     bound;
      longint     visit;
      longint     first;
      longint     last;
      int         around;
      bit         paid;
      seq_message pops[$];
      session = leaving.session;
      if (state_at(FIELD_CAP, session, leaving.pop_lb) != 1 || state_at(FIELD_CAP, session, leaving.pop_ub) != 1) begin
        return;
      end
      start = settled_since(FIELD_CAP, session, leaving.pop_lb);
      if (settled_since(FIELD_RATE, session, leaving.pop_lb) > start) begin
        start = settled_since(FIELD_RATE, session, leaving.pop_lb);
      end
      if (settled_since(FIELD_BURST, session, leaving.pop_lb) > start) begin
        start = settled_since(FIELD_BURST, session, leaving.pop_lb);
      end
      if (changed_during(FIELD_CAP, session, start + 1, leaving.pop_ub) ||
          changed_during(FIELD_RATE, session, start + 1, leaving.pop_ub) ||
          changed_during(FIELD_BURST, session, start + 1, leaving.pop_ub)) begin
        return;
      end
      rate  = state_at(FIELD_RATE, session, leaving.pop_lb);
      burst = state_at(FIELD_BURST, session, leaving.pop_lb);
      for (int i = 0; i < history[session].size(); i++) begin
        if (history[session][i].departed && history[session][i].pop_lb >= start &&
            history[session][i].depart_index <= leaving.depart_index) begin
          pops.push_back(history[session][i]);
        end
      end

      for (int phase = 0; phase < WALKER_PERIOD; phase++) begin
        // Until the first refill the bucket may hold more than a burst that
        // was just lowered
        bound = rate_never_set(session, start) ? 0 : (1 << TOKEN_BITS) - 1;
        visit = start + phase;
        paid  = 1;
        foreach (pops[i]) begin
          first = pops[i].pop_lb + 1 - CHARGE_MARGIN;
          last  = pops[i].pop_ub + 1 + CHARGE_MARGIN;
          while (visit < first) begin
            bound = (bound + rate > burst) ? burst : bound + rate;
            visit += WALKER_PERIOD;
          end
          around = 0;
          while (visit <= last) begin
            around++;
            visit += WALKER_PERIOD;
          end
          if (bound + around * rate < pops[i].egress_beats) begin
            paid = 0;
            break;
          end
          bound = bound - pops[i].egress_beats + around * rate;
          if (bound > burst) begin
            bound = burst;
          end
        end
        if (paid) begin
          return;
        end
      end
      error($sformatf("rate cap: session %0d of port %0d: no refill phase pays for its %0d pops since cycle %0d at rate %0d and burst %0d, the last %s",
                      leaving.user, leaving.port, pops.size(), start, rate, burst, leaving.describe()));
    endfunction

    function bit rate_never_set(int session, longint limit_edge);
      for (int i = 0; i < changes[FIELD_RATE][session].size(); i++) begin
        if (changes[FIELD_RATE][session][i].lo >= release_edge && changes[FIELD_RATE][session][i].lo < limit_edge &&
            changes[FIELD_RATE][session][i].value != 0) begin
          return 0;
        end
      end
      return 1;
    endfunction

    function void egress_reset();
      egress_active = 0;
    endfunction

    // -------------------------------------------------------------------------
    // Drain state
    // -------------------------------------------------------------------------

    // A session that holds its messages for as long as it stays as it is now
    function bit session_holding(int session);
      if (state_at(FIELD_MASK, session, now) != 0) begin
        return 1;
      end
      if (state_at(FIELD_CAP, session, now) != 0 && state_at(FIELD_RATE, session, now) == 0) begin
        return 1;
      end
      return 0;
    endfunction

    // Messages that must still leave
    function int pending();
      int count;
      count = 0;
      for (int g = 0; g < SESSIONS; g++) begin
        if (session_holding(g)) begin
          continue;
        end
        for (int i = 0; i < queue[g].size(); i++) begin
          if (!queue[g][i].departed && !queue[g][i].resolved && must_leave(queue[g][i])) begin
            count++;
          end
        end
      end
      return count;
    endfunction

    // Messages that may still leave
    function int possible();
      int count;
      count = 0;
      for (int g = 0; g < SESSIONS; g++) begin
        if (session_holding(g)) begin
          continue;
        end
        for (int i = 0; i < queue[g].size(); i++) begin
          if (!queue[g][i].departed && !queue[g][i].resolved && accept_possible(queue[g][i])) begin
            count++;
          end
        end
      end
      return count;
    endfunction

    // Left on egress, whether or not the model expected it to
    function bit left_egress(seq_message message);
      if (message.departed) begin
        return 1;
      end
      foreach (unmatched_users[i]) begin
        if (unmatched_users[i] == message.egress_user()) begin
          return 1;
        end
      end
      return 0;
    endfunction

    function int waiting_count();
      int count;
      count = 0;
      for (int g = 0; g < SESSIONS; g++) begin
        for (int i = 0; i < queue[g].size(); i++) begin
          if (!queue[g][i].departed && !queue[g][i].resolved) begin
            count++;
          end
        end
      end
      return count;
    endfunction

    // Used slots of a session in a quiet state: lo and hi bounds. A message
    // still arriving holds its slot from its first beat and counts with
    // arriving_counts (STATUS); the threshold compare leaves it out.
    function void used_slots(int session, bit arriving_counts, output int low, output int high);
      seq_message arriving;
      int         mask;
      int         slot;
      low  = 0;
      high = 0;
      arriving = assembling[session / SESSIONS_PER_PORT];
      if (arriving != null && arriving_counts) begin
        if (arriving.session == session && !arriving.reset_drop) begin
          mask = state_at(FIELD_MASK, session, arriving.first_edge);
          slot = slot_before(session, arriving.first_edge, history[session].size());
          if (mask != 1 && slot != 0) begin
            high++;
          end
          if (mask == 0 && slot == 1) begin
            low++;
          end
        end
      end
      for (int i = 0; i < queue[session].size(); i++) begin
        if (queue[session][i].departed || queue[session][i].resolved) begin
          continue;
        end
        if (flushed_before(queue[session][i], now)) begin
          continue;
        end
        if (accept_possible(queue[session][i])) begin
          high++;
        end
        if (must_leave(queue[session][i])) begin
          low++;
        end
      end
    endfunction

    // Alert bit of a session in a quiet state, from its complete messages:
    // 0, 1 or UNKNOWN
    function int alert_state(int session);
      int low;
      int high;
      int threshold;
      int mask;
      used_slots(session, 0, low, high);
      threshold = state_at(FIELD_THRESHOLD, session, now);
      mask      = state_at(FIELD_MASK, session, now);
      if (threshold == UNKNOWN || mask == UNKNOWN) begin
        return UNKNOWN;
      end
      threshold &= 'hf;
      if (mask == 1 || threshold == 0) begin
        return 0;
      end
      if (low >= threshold) begin
        return 1;
      end
      if (high < threshold) begin
        return 0;
      end
      return UNKNOWN;
    endfunction

    // -------------------------------------------------------------------------
    // ALERT_SEEN
    // -------------------------------------------------------------------------

    function void seen_clear(bit [7:0] bits, longint lo, longint hi, bit certain);
      if (bits != 0) begin
        seen_clears.push_back('{lo: lo, hi: hi, bits: bits, certain: certain});
      end
      if (trace) begin
        $display("TRACE edge %0d: ALERT_SEEN write of 0x%02h acts in cycles %0d to %0d", now, bits, lo, hi);
      end
    endfunction

    function void seen_point(bit [7:0] bits, longint edge_index);
      for (int p = 0; p < PORTS; p++) begin
        if (bits[p]) begin
          seen_points[p].push_back(edge_index);
        end
      end
    endfunction

    // Edges at which a message may hold (sure = 0), or surely holds
    // (sure = 1), a complete slot that counts toward its session's alert. A
    // message that has not left surely holds its slot only until the
    // earliest pop that the departures so far allow.
    function bit count_span(seq_message message, bit sure, output longint first, output longint last);
      longint limit;
      first = 0;
      last  = -1;
      if (sure) begin
        if (!accept_definite(message) || message.lost_by_reset) begin
          return 0;
        end
        first = message.last_edge + ALERT_LAG;
        if (message.departed) begin
          last = message.pop_lb - 1;
        end
        else begin
          last = message.last_edge + 2;
          if (chain_valid && chain_lb + POP_SPACING - 1 > last) begin
            last = chain_lb + POP_SPACING - 1;
          end
        end
        for (int i = 0; i < flushes[message.session].size(); i++) begin
          if (flushes[message.session][i].hi >= message.first_edge && flushes[message.session][i].lo - 1 < last) begin
            last = flushes[message.session][i].lo - 1;
          end
        end
      end
      else begin
        if (!accept_possible(message)) begin
          return 0;
        end
        first = message.last_edge;
        last  = 64'h3fff_ffff_ffff_ffff;
        if (message.departed) begin
          last = message.pop_ub + RELEASE_SETTLE + ALERT_LAG;
          if (message.valid_edge > last) begin
            last = message.valid_edge;
          end
        end
        for (int i = 0; i < flushes[message.session].size(); i++) begin
          limit = flushes[message.session][i].hi + RELEASE_SETTLE + ALERT_LAG;
          if (flushes[message.session][i].lo > message.first_edge && limit < last) begin
            last = limit;
          end
        end
      end
      return first <= last;
    endfunction

    // Whether a session's alert may be up (sure = 0), or surely is, at an
    // edge. The threshold and the mask count as they were ALERT_LAG edges
    // before as well as at the edge.
    function bit session_alert_at(int session, longint edge_index, bit sure);
      int     threshold_now;
      int     threshold_before;
      int     mask_now;
      int     mask_before;
      int     threshold;
      int     count;
      longint first;
      longint last;
      threshold_now    = state_at(FIELD_THRESHOLD, session, edge_index);
      threshold_before = state_at(FIELD_THRESHOLD, session, edge_index - ALERT_LAG);
      mask_now         = state_at(FIELD_MASK, session, edge_index);
      mask_before      = state_at(FIELD_MASK, session, edge_index - ALERT_LAG);
      if (sure) begin
        if (mask_now != 0 || mask_before != 0 || threshold_now == UNKNOWN || threshold_now != threshold_before) begin
          return 0;
        end
        threshold = threshold_now & 'hf;
      end
      else begin
        if (mask_now == 1 && mask_before == 1) begin
          return 0;
        end
        if (threshold_now == UNKNOWN || threshold_before == UNKNOWN) begin
          threshold = 1;
        end
        else if ((threshold_now & 'hf) == 0 || (threshold_before & 'hf) == 0) begin
          threshold = ((threshold_now | threshold_before) & 'hf);
        end
        else begin
          threshold = ((threshold_now & 'hf) < (threshold_before & 'hf)) ? (threshold_now & 'hf) : (threshold_before & 'hf);
        end
      end
      if (threshold == 0) begin
        return 0;
      end
      count = 0;
      for (int i = 0; i < history[session].size(); i++) begin
        if (count_span(history[session][i], sure, first, last) && first <= edge_index && edge_index <= last) begin
          count++;
        end
      end
      return count >= threshold;
    endfunction

    // Whether a port's alert may be up, or surely is, at some edge of
    // [first, last]. Counts change only where a span begins, and the
    // configuration where a change window opens or settles, so only those
    // edges are tried.
    function bit port_alert_during(int port, longint first, longint last, bit sure);
      longint tried[$];
      longint span_first;
      longint span_last;
      int     session;
      if (first > last) begin
        return 0;
      end
      for (int i = 0; i < seen_points[port].size(); i++) begin
        if (seen_points[port][i] >= first && seen_points[port][i] <= last) begin
          return 1;
        end
      end
      for (int s = 0; s < SESSIONS_PER_PORT; s++) begin
        session = port * SESSIONS_PER_PORT + s;
        tried.delete();
        tried.push_back(first);
        for (int i = 0; i < history[session].size(); i++) begin
          if (count_span(history[session][i], sure, span_first, span_last) && span_first > first && span_first <= last) begin
            tried.push_back(span_first);
          end
        end
        for (int i = 0; i < changes[FIELD_THRESHOLD][session].size(); i++) begin
          tried.push_back(changes[FIELD_THRESHOLD][session][i].lo);
          tried.push_back(changes[FIELD_THRESHOLD][session][i].hi + ALERT_LAG);
        end
        for (int i = 0; i < changes[FIELD_MASK][session].size(); i++) begin
          tried.push_back(changes[FIELD_MASK][session][i].lo);
          tried.push_back(changes[FIELD_MASK][session][i].hi + ALERT_LAG);
        end
        foreach (tried[i]) begin
          if (tried[i] >= first && tried[i] <= last && session_alert_at(session, tried[i], sure)) begin
            return 1;
          end
        end
      end
      return 0;
    endfunction

    // ALERT_SEEN as a read that samples it at some edge of [first, last]
    // finds it: the bits that must be set, and those that may be. A bit is
    // surely set by an alert before the read and after every clear that may
    // act before the read; a set and a clear in one cycle leave it set. It
    // may be set by an alert up to the read that no clear surely followed.
    // What came before the last core reset is no longer kept, so a read that
    // may have sampled before it is left open.
    function void seen_range(longint first, longint last, output bit [7:0] must, output bit [7:0] may);
      longint from_sure;
      longint from_may;
      must = 0;
      may  = 0;
      if (in_reset || first <= reset_edge) begin
        may = 8'hff;
        return;
      end
      for (int p = 0; p < PORTS; p++) begin
        from_sure = reset_edge + 1;
        from_may  = reset_edge + 1;
        foreach (seen_clears[i]) begin
          if (!seen_clears[i].bits[p]) begin
            continue;
          end
          if (seen_clears[i].lo <= last && seen_clears[i].hi > from_sure) begin
            from_sure = seen_clears[i].hi;
          end
          if (seen_clears[i].certain && seen_clears[i].hi < first && seen_clears[i].lo > from_may) begin
            from_may = seen_clears[i].lo;
          end
        end
        must[p] = port_alert_during(p, from_sure, first - 1, 1);
        may[p]  = must[p] || port_alert_during(p, from_may, last, 0);
      end
    endfunction

    // -------------------------------------------------------------------------
    // End of run
    // -------------------------------------------------------------------------

    function string statistics();
      int definite;
      int ambiguous;
      int dropped;
      foreach (messages[i]) begin
        if (!messages[i].in_history) begin
          dropped++;
        end
        else if (accept_definite(messages[i]) && !messages[i].may_discard) begin
          definite++;
        end
        else begin
          ambiguous++;
        end
      end
      return $sformatf("%0d accepted for sure, %0d dropped for sure, %0d either; order: %0d departures against %0d waiting heads, %0d earlier heads left out (held or ambiguous), %0d violations",
                       definite, dropped, ambiguous, departures.size(), order_guarded, order_exempt, order_violations);
    endfunction

    function void finish();
      knowledge++;
      foreach (messages[i]) begin
        if (messages[i].departed || messages[i].lost_by_reset || !messages[i].in_history) begin
          continue;
        end
        if (messages[i].resolved) begin
          if (must_leave(messages[i])) begin
            error($sformatf("message %s never left, and a later message of its session did", messages[i].describe()));
          end
          continue;
        end
        if (session_holding(messages[i].session)) begin
          continue;
        end
        if (must_leave(messages[i])) begin
          error($sformatf("message %s was accepted and never left", messages[i].describe()));
        end
      end
      foreach (assembling[p]) begin
        if (assembling[p] != null) begin
          error($sformatf("port %0d ended the run inside a message", p));
        end
      end
    endfunction

    // -------------------------------------------------------------------------
    // Counters
    // -------------------------------------------------------------------------

    function void counter_cleared(int address, longint edge_index);
      clear_edge[address] = edge_index;
    endfunction

    function longint cleared_at(int address);
      if (clear_edge.exists(address) && clear_edge[address] > reset_edge) begin
        return clear_edge[address];
      end
      return reset_edge;
    endfunction

    // Range of events counted since the counter's last clear or reset
    function void counter_range(int address, output int low, output int high);
      longint since;
      int     port;
      int     kind;
      int     low_add;
      int     high_add;
      seq_message message;
      since = cleared_at(address);
      low   = 0;
      high  = 0;
      if (address == ADDRESS_SENT) begin
        foreach (sent_edges[i]) begin
          if (sent_edges[i] > since) begin
            low++;
          end
        end
        high = low;
        return;
      end
      if (address == ADDRESS_STALE_DISCARDS) begin
        foreach (stale_expected_edge[i]) begin
          if (stale_expected_edge[i] > since) begin
            low++;
          end
        end
        for (int g = 0; g < SESSIONS; g++) begin
          for (int i = 0; i < flushes[g].size(); i++) begin
            if (flushes[g][i].hi > since) begin
              high++;
            end
          end
          for (int i = 0; i < changes[FIELD_MASK][g].size(); i++) begin
            if (changes[FIELD_MASK][g][i].hi > since && changes[FIELD_MASK][g][i].value == 1) begin
              high++;
            end
          end
        end
        return;
      end
      if (address == ADDRESS_AGE_SATURATED) begin
        age_saturated_range(since, low, high);
        return;
      end
      port = (address - PORT_BASE) / 16;
      kind = (address - PORT_BASE) % 16;
      foreach (messages[i]) begin
        message = messages[i];
        if (message.port != port || message.last_edge == 0 ||
            ((kind == PORT_ACCEPTED) ? message.last_edge : message.decide_edge) <= since) begin
          continue;
        end
        if (message.words.size() == 0 || (message.lost_by_reset && !message.in_history)) begin
          continue;
        end
        outcome_contribution(message, kind, low_add, high_add);
        low  += low_add;
        high += high_add;
      end
    endfunction

    // Whether a message counts for a port counter: surely (low) or possibly (high)
    function void outcome_contribution(seq_message message, int kind, output int low, output int high);
      bit left_port;
      bit can_accept;
      bit can_masked;
      bit can_no_slot;
      low  = 0;
      high = 0;
      if (message.reset_drop) begin
        low  = (kind == PORT_RESET);
        high = low;
        return;
      end
      if (message.malformed) begin
        low  = (kind == PORT_MALFORMED);
        high = low;
        return;
      end
      if (message.mask_state == 1) begin
        low  = (kind == PORT_MASKED);
        high = low;
        return;
      end
      refresh_slot(message);
      left_port   = message.departed;
      can_accept  = accept_possible(message);
      can_masked  = (message.mask_state == UNKNOWN);
      can_no_slot = (message.slot_state != 1);
      if (left_port) begin
        can_masked  = 0;
        can_no_slot = 0;
      end
      else if (message.resolved && !message.may_discard && !message.lost_by_reset) begin
        can_accept = 0;
      end
      if (!can_accept && !can_masked && !can_no_slot) begin
        can_accept = 1;
      end
      case (kind)
        PORT_ACCEPTED: begin
          high = can_accept;
          low  = can_accept && !can_masked && !can_no_slot;
        end
        PORT_MASKED: begin
          high = can_masked;
          low  = can_masked && !can_accept && !can_no_slot;
        end
        PORT_NO_SLOT: begin
          high = can_no_slot;
          low  = can_no_slot && !can_accept && !can_masked;
        end
        default: begin
          high = 0;
          low  = 0;
        end
      endcase
    endfunction

    // Saturated keys taken by the sorter or by a pop. Each key is taken
    // once, unless its head was held and requested again; one that was
    // saturated already when it could first be taken surely counts.
    function void age_saturated_range(longint since, output int low, output int high);
      seq_message message;
      longint     earliest;
      bit         held;
      low  = 0;
      high = 0;
      foreach (messages[i]) begin
        message = messages[i];
        if (!message.in_history || !accept_possible(message) || (message.departed && message.pop_ub <= since)) begin
          continue;
        end
        earliest = message.last_edge + 3;
        if (message.has_predecessor && message.predecessor_pop_lb + 3 > earliest) begin
          earliest = message.predecessor_pop_lb + 3;
        end
        held = hold_possible(message.session, message.first_edge, message.departed ? message.pop_ub : now) ||
               message.may_discard;
        if (message.departed) begin
          if (age_at(message.arrival, message.pop_ub) == AGE_LIMIT) begin
            high++;
          end
          if (age_at(message.arrival, earliest) == AGE_LIMIT && earliest > since + CONFIG_CYCLES) begin
            low++;
          end
        end
        else if (!message.lost_by_reset) begin
          if (age_at(message.arrival, now) == AGE_LIMIT) begin
            high++;
          end
        end
        if (held && age_at(message.arrival, message.departed ? message.pop_ub : now) == AGE_LIMIT) begin
          high += 2;
        end
      end
    endfunction

    // Expected register value for a read in a quiet state
    function void register_range(int address, int shadow_value, bit shadow_valid, output int low,
                                 output int high, output bit saturating, output bit wrapping);
      int port;
      int kind;
      int session;
      int alert;
      int used_low;
      int used_high;
      saturating = 0;
      wrapping   = 0;
      low        = 0;
      high       = 0;
      if (address == ADDRESS_ID) begin
        low  = 'h51;
        high = 'h51;
      end
      else if (address == ADDRESS_SESSIONS) begin
        low  = SESSIONS_PER_PORT;
        high = SESSIONS_PER_PORT;
      end
      else if (address == ADDRESS_ALERT_PORTS) begin
        for (int p = 0; p < PORTS; p++) begin
          int port_alert;
          port_alert = 0;
          for (int s = 0; s < SESSIONS_PER_PORT; s++) begin
            alert = alert_state(p * SESSIONS_PER_PORT + s);
            if (alert == 1) begin
              port_alert = 1;
            end
            else if (alert == UNKNOWN && port_alert == 0) begin
              port_alert = UNKNOWN;
            end
          end
          if (port_alert == 1) begin
            low  |= 1 << p;
            high |= 1 << p;
          end
          else if (port_alert == UNKNOWN) begin
            high |= 1 << p;
          end
        end
        // low holds the bits that must be set, high the bits that may be set
        saturating = 0;
        wrapping   = 0;
      end
      else if (address == ADDRESS_AGE_SATURATED || address == ADDRESS_STALE_DISCARDS) begin
        counter_range(address, low, high);
        saturating = 1;
      end
      else if (address == ADDRESS_SENT) begin
        counter_range(address, low, high);
        wrapping = 1;
      end
      else if (address >= PORT_BASE && address < PORT_BASE + 16 * PORTS && (address - PORT_BASE) % 16 <= PORT_ACCEPTED) begin
        counter_range(address, low, high);
        kind = (address - PORT_BASE) % 16;
        saturating = (kind != PORT_ACCEPTED);
        wrapping   = (kind == PORT_ACCEPTED);
      end
      else if (address >= SESSION_BASE && address < SESSION_BASE + 8 * SESSIONS && (address - SESSION_BASE) % 8 <= SESSION_STATUS) begin
        session = (address - SESSION_BASE) / 8;
        kind    = (address - SESSION_BASE) % 8;
        if (kind == SESSION_STATUS) begin
          alert = alert_state(session);
          used_slots(session, 1, used_low, used_high);
          low  = (used_low << 4) | ((alert == 1) ? 1 : 0);
          high = (used_high << 4) | ((alert != 0) ? 1 : 0);
        end
        else if (shadow_valid) begin
          low  = shadow_value;
          high = shadow_value;
        end
        else begin
          low  = 0;
          high = 255;
        end
      end
    endfunction

  endclass

endpackage
