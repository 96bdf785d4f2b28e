// -----------------------------------------------------------------------------
// ingress_tb.sv: unit testbench of the ingress port and payload bank
// -----------------------------------------------------------------------------

module ingress_tb;

  import seq_pkg::*;

  localparam int PORT = 5;
  localparam int S    = SESSIONS_PER_PORT;
  localparam int K    = SLOTS_PER_SESSION;

  localparam logic [3:0] THRESHOLD_RESET = 4'(K - 1);

  // ---------------------------------------------------------------------------
  // Clock, time and reset
  // ---------------------------------------------------------------------------

  logic clk = 1'b0;
  logic reset;
  logic scan_en = 1'b0;
  int   cycle = 0;

  always #1 clk = !clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  logic [TIME_BITS-1:0] stamp_time;
  logic                 stamp_ready;
  logic                 age_strobe;
  int                   strobe_period;

  assign stamp_time = TIME_BITS'(cycle);
  assign age_strobe = (strobe_period != 0) && (cycle % strobe_period == 0);

  // Stamper copy: copy_valid[k] is the validity of the copy k cycles after
  // the present one, and copy_next enters at the far end. stamp_ready is the
  // validity of the next two, as the time distribution drives it.
  logic copy_valid [3] = '{default: 1'b0};
  logic copy_next      = 1'b0;

  always @(posedge clk) begin
    copy_valid[0] <= copy_valid[1];
    copy_valid[1] <= copy_valid[2];
    copy_valid[2] <= copy_next;
  end

  assign stamp_ready = copy_valid[1] && copy_valid[2];

  // ---------------------------------------------------------------------------
  // Design under test
  // ---------------------------------------------------------------------------

  logic [63:0]            s_tdata;
  logic [7:0]             s_tkeep;
  logic [3:0]             s_tuser;
  logic                   s_tlast;
  logic                   s_tvalid;
  logic                   s_tready;
  logic [EPOCH_BITS-1:0]  session_epoch [S];
  logic                   session_mask [S];
  logic [3:0]             session_threshold [S];
  logic                   release_valid;
  logic [PORT_BITS-1:0]   release_port;
  logic [LOCAL_BITS-1:0]  release_session;
  logic [COUNT_BITS-1:0]  release_count;
  logic                   wr_valid_a;
  logic [7:0]             wr_addr_a;
  logic [63:0]            wr_data_a;
  logic                   wr_ready_a;
  logic                   wr_valid_b;
  logic [7:0]             wr_addr_b;
  logic [63:0]            wr_data_b;
  logic                   wr_ready_b;
  logic                   commit_valid;
  logic                   commit_ready;
  logic [LOCAL_BITS-1:0]  commit_session;
  logic [SLOT_BITS-1:0]   commit_slot;
  logic [TIME_BITS-1:0]   commit_time;
  logic [AGE_BITS-1:0]    commit_age;
  logic [LENGTH_BITS-1:0] commit_length;
  logic [EPOCH_BITS-1:0]  commit_epoch;
  logic                   commit_stale;
  logic                   session_alert [S];
  logic [3:0]             session_used [S];
  logic                   drop_malformed;
  logic                   drop_no_slot;
  logic                   drop_masked;
  logic                   drop_reset;
  logic                   accepted;
  logic                   rd_valid;
  logic [7:0]             rd_addr;
  logic [127:0]           rd_data;
  logic                   rd_data_valid;

  seq_ingress_port #(.PORT_INDEX(PORT)) u_port (.*);

  seq_payload_bank u_bank (.*);

  // ---------------------------------------------------------------------------
  // Failures
  // ---------------------------------------------------------------------------

  int failures = 0;

  function automatic void fail(string text);
    failures++;
    $display("ERROR at cycle %0d: %s", cycle, text);
  endfunction

  // ---------------------------------------------------------------------------
  // Stream source
  // ---------------------------------------------------------------------------

  typedef struct {
    logic [63:0] data;
    logic [7:0]  keep;
    logic [3:0]  user;
    logic        last;
    int          gap;
  } beat_t;

  typedef enum {
    GOOD, BAD_SESSION, ONE_BEAT, TWELVE_BYTES, NINE_BEATS,
    BAD_KEEP_FIRST, BAD_KEEP_MIDDLE, BAD_KEEP_LAST, USER_CHANGE
  } kind_t;

  beat_t source [$];
  int    source_gap = 0;

  always @(posedge clk) begin
    if (!s_tvalid || s_tready) begin
      if (source_gap > 0) begin
        source_gap--;
        s_tvalid <= 1'b0;
      end
      else if (source.size() == 0) begin
        s_tvalid <= 1'b0;
      end
      else if (source[0].gap > 0) begin
        source_gap     = source[0].gap - 1;
        source[0].gap  = 0;
        s_tvalid      <= 1'b0;
      end
      else begin
        beat_t beat;
        beat      = source.pop_front();
        s_tvalid <= 1'b1;
        s_tdata  <= beat.data;
        s_tkeep  <= beat.keep;
        s_tuser  <= beat.user;
        s_tlast  <= beat.last;
      end
    end
  end

  // Message of a number of 32-bit words, or a malformed one of the given kind
  task automatic send(int session, int words, kind_t kind = GOOD, int gap = 0);
    int beats = (words + 1) / 2;
    beat_t beat;
    case (kind)
      ONE_BEAT     : beats = 1;
      TWELVE_BYTES : beats = 2;
      NINE_BEATS   : beats = 9;
      default      : ;
    endcase
    for (int b = 0; b < beats; b++) begin
      beat.data = {$urandom(), $urandom()};
      beat.user = 4'(session);
      beat.last = b == beats - 1;
      beat.keep = (beat.last && words % 2 == 1) ? 8'h0F : 8'hFF;
      beat.gap  = (b == 0) ? gap : 0;
      case (kind)
        BAD_SESSION     : beat.user = 4'(S + b % (16 - S));
        TWELVE_BYTES    : beat.keep = beat.last ? 8'h0F : 8'hFF;
        BAD_KEEP_FIRST  : if (b == 0) beat.keep = 8'h7F;
        BAD_KEEP_MIDDLE : if (b == 1) beat.keep = 8'h0F;
        BAD_KEEP_LAST   : if (beat.last) beat.keep = 8'h03;
        USER_CHANGE     : if (b == 2) beat.user = 4'((session + 1) % S);
        default         : ;
      endcase
      source.push_back(beat);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Hub and scheduler stand-in
  // ---------------------------------------------------------------------------

  typedef struct {
    int          session;
    int          slot;
    int          words;
    logic [63:0] data [8];
  } job_t;

  typedef struct {
    logic [127:0] data;
    logic [127:0] mask;
    bit           check;
  } tag_t;

  typedef struct {
    int port;
    int session;
    int count;
  } release_t;

  int       ready_percent = 100;
  int       steal_cycles  = 0;
  int       steal_pattern = 0;
  bit       auto_release  = 1'b1;
  job_t     jobs [$];
  job_t     job;
  int       job_beat = -1;
  tag_t     tags [$];
  release_t releases [$];
  int       held [S];

  always @(posedge clk) begin
    commit_ready <= ($urandom_range(99) < ready_percent);
  end

  // Reads have the bank whenever they want it, as pops of this port do. A
  // message is read on consecutive cycles, and its slot is returned with the
  // first read command, as early as the hub may return it.
  always @(posedge clk) begin
    tag_t tag;
    rd_valid      <= 1'b0;
    release_valid <= 1'b0;
    if (reset) begin
      jobs.delete();
      releases.delete();
      job_beat = -1;
    end
    else begin
      if (job_beat < 0 && steal_cycles > 0 && !(steal_pattern != 0 && cycle % steal_pattern == 0)) begin
        steal_cycles--;
        rd_valid  <= 1'b1;
        rd_addr   <= 8'($urandom());
        tag.check  = 1'b0;
        tags.push_back(tag);
      end
      else if (job_beat >= 0 || jobs.size() != 0) begin
        if (job_beat < 0) begin
          job      = jobs.pop_front();
          job_beat = 0;
          if (auto_release) begin
            releases.push_back('{PORT, job.session, 1});
          end
          else begin
            held[job.session]++;
          end
        end
        rd_valid  <= 1'b1;
        rd_addr   <= {6'(job.slot), 2'(job_beat)};
        tag.check  = 1'b1;
        tag.data   = {job.data[2 * job_beat + 1], job.data[2 * job_beat]};
        for (int i = 0; i < 4; i++) begin
          tag.mask[32 * i +: 32] = (4 * job_beat + i < job.words) ? '1 : '0;
        end
        tags.push_back(tag);
        job_beat = (4 * (job_beat + 1) >= job.words) ? -1 : job_beat + 1;
      end
      if (releases.size() != 0) begin
        release_t entry;
        entry            = releases.pop_front();
        release_valid   <= 1'b1;
        release_port    <= PORT_BITS'(entry.port);
        release_session <= LOCAL_BITS'(entry.session);
        release_count   <= COUNT_BITS'(entry.count);
      end
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      tags.delete();
    end
    else if (rd_data_valid) begin
      tag_t tag;
      if (tags.size() == 0) begin
        fail("read data without a read");
      end
      else begin
        tag = tags.pop_front();
        if (tag.check && ((rd_data ^ tag.data) & tag.mask) != '0) begin
          fail($sformatf("read data %h, expected %h", rd_data & tag.mask, tag.data & tag.mask));
        end
      end
    end
  end

  task automatic give_back(int session, int count, int port = PORT);
    releases.push_back('{port, session, count});
    if (port == PORT) begin
      held[session] -= count;
    end
  endtask

  // Slow releases: one slot of a popped message every release_period cycles
  int release_period = 0;

  always @(negedge clk) begin
    if (!reset && release_period != 0 && cycle % release_period == 0) begin
      for (int s = 0; s < S; s++) begin
        if (held[s] > 0) begin
          give_back(s, 1);
          break;
        end
      end
    end
  end

  task automatic wait_released(string step, int limit = 2000);
    int outstanding;
    for (int i = 0; i < limit; i++) begin
      outstanding = 0;
      for (int s = 0; s < S; s++) outstanding += held[s];
      if (outstanding == 0 && releases.size() == 0) return;
      cycles(1);
    end
    fail($sformatf("%s: %0d slots never released", step, outstanding));
  endtask

  // ---------------------------------------------------------------------------
  // Registers behind the clock gates
  // ---------------------------------------------------------------------------

  // Every first beat loads the message registers, dropped or not, and only a
  // kept word loads a write-buffer row, the one at the write pointer. Loads
  // beyond these do not always show at the ports, so the registers are
  // compared themselves, and so is the capture register, which holds between
  // reads.
  localparam int ROWS = 6;

  typedef struct packed {
    logic [LOCAL_BITS-1:0] session;
    logic [SLOT_BITS-1:0]  slot;
    logic [TIME_BITS-1:0]  time_stamp;
    logic [EPOCH_BITS-1:0] epoch;
  } message_regs_t;

  bit            gated_known;
  message_regs_t message_expected;
  logic [71:0]   rows_expected [ROWS];
  logic [127:0]  capture_expected;
  int            model_pointer;

  function automatic message_regs_t message_seen();
    return {u_port.message_session, u_port.message_slot, u_port.message_time, u_port.message_epoch};
  endfunction

  task automatic keep_row(logic [63:0] data, int slot, int beat);
    rows_expected[model_pointer] = {data, 6'(slot), 2'(beat >> 1)};
    model_pointer                = (model_pointer + 1) % ROWS;
  endtask

  // Compares the registers with the loads of the previous edge, then takes
  // them as the values that this edge keeps unless the model loads them.
  task automatic check_gated();
    if (gated_known) begin
      if (message_seen() !== message_expected) begin
        fail($sformatf("message registers %h, expected %h", message_seen(), message_expected));
      end
      for (int i = 0; i < ROWS; i++) begin
        if (u_port.buffer[i] !== rows_expected[i]) begin
          fail($sformatf("write-buffer row %0d holds %h, expected %h", i, u_port.buffer[i], rows_expected[i]));
        end
      end
      if (!rd_data_valid && rd_data !== capture_expected) begin
        fail("capture register changed without a read");
      end
    end
    message_expected = message_seen();
    for (int i = 0; i < ROWS; i++) begin
      rows_expected[i] = u_port.buffer[i];
    end
    capture_expected = rd_data;
    gated_known      = 1'b1;
  endtask

  // ---------------------------------------------------------------------------
  // Reference model of the port
  // ---------------------------------------------------------------------------

  typedef struct {
    int          session;
    int          slot;
    int          time_stamp;
    int          length;
    int          epoch;
    bit          stale;
    int          strobe_base;
    int          finish_cycle;
    logic [63:0] data [8];
  } expect_t;

  expect_t expected [$];
  expect_t message;
  bit      model_after_reset;
  bit      model_in_message;
  bit      model_discarding;
  bit      model_pending_masked;
  bit      model_pending_no_slot;
  int      model_session;
  int      model_beat;
  int      used [S];
  int      tail [S];
  bit      alert_expected [S];
  bit      tready_allowed;
  bit      held_beat_valid;
  beat_t   held_beat;
  bit      release_pending;
  release_t release_seen;
  int      strobes = 0;
  bit      expect_malformed;
  bit      expect_masked;
  bit      expect_no_slot;
  bit      expect_reset;
  bit      expect_accepted;
  int      count_malformed;
  int      count_masked;
  int      count_no_slot;
  int      count_reset;
  int      count_commits;
  int      count_stale;
  int      tready_low_cycles;
  int      split_stall_cycles;
  int      most_used [S];
  bit      bus_first;
  bit      check_latency;
  int      release_cycle;
  int      probe_cycle;
  bit      probe_taken;

  logic [EPOCH_BITS-1:0] epoch_before [S];

  task automatic model_reset();
    model_after_reset = 1'b1;
    model_in_message  = 1'b0;
    model_discarding  = 1'b0;
    model_pending_masked  = 1'b0;
    model_pending_no_slot = 1'b0;
    bus_first         = 1'b1;
    held_beat_valid   = 1'b0;
    release_pending   = 1'b0;
    expect_malformed  = 1'b0;
    expect_masked     = 1'b0;
    expect_no_slot    = 1'b0;
    expect_reset      = 1'b0;
    expect_accepted   = 1'b0;
    tready_allowed    = 1'b0;
    expected.delete();
    for (int s = 0; s < S; s++) begin
      used[s]           = 0;
      tail[s]           = s * K;
      held[s]           = 0;
      alert_expected[s] = 1'b0;
    end
  endtask

  // One beat in the port register
  task automatic model_beat_step(beat_t beat);
    bit bad;
    int s = int'(beat.user);
    if (model_after_reset) begin
      if (beat.last) begin
        model_after_reset = 1'b0;
        expect_reset      = 1'b1;
      end
    end
    else if (!model_in_message) begin
      message_expected.session    = beat.user;
      message_expected.slot       = (s < S) ? SLOT_BITS'(tail[s]) : '0;
      message_expected.time_stamp = TIME_BITS'(cycle);
      message_expected.epoch      = (s < S) ? session_epoch[s] : '0;
      model_in_message = !beat.last;
      model_discarding = 1'b1;
      model_session    = s;
      model_beat       = 1;
      probe_cycle      = cycle;
      probe_taken      = 1'b0;
      if (int'(beat.user) >= S || beat.last || beat.keep != 8'hFF) begin
        expect_malformed = 1'b1;
      end
      else if (session_mask[s]) begin
        model_pending_masked = 1'b1;
      end
      else if (used[s] == K) begin
        model_pending_no_slot = 1'b1;
      end
      else begin
        model_discarding    = 1'b0;
        probe_taken         = 1'b1;
        message.session     = s;
        message.slot        = tail[s];
        message.time_stamp  = cycle % (1 << TIME_BITS);
        message.epoch       = int'(session_epoch[s]);
        message.stale       = 1'b0;
        message.strobe_base = strobes + int'(age_strobe);
        message.data[0]     = beat.data;
        keep_row(beat.data, tail[s], 0);
        model_beat          = 1;
        used[s]++;
        tail[s] = (tail[s] == s * K + K - 1) ? s * K : tail[s] + 1;
      end
    end
    else begin
      model_in_message = !beat.last;
      bad = int'(beat.user) != model_session || model_beat == 8
         || (beat.last ? !(beat.keep == 8'hFF || (beat.keep == 8'h0F && model_beat != 1)) : beat.keep != 8'hFF);

      // A message to a masked or full session is checked to its end, and
      // counts as malformed if any beat is bad
      if (model_pending_masked || model_pending_no_slot) begin
        if (bad) begin
          expect_malformed = 1'b1;
        end
        else if (beat.last) begin
          expect_masked  = model_pending_masked;
          expect_no_slot = model_pending_no_slot;
        end
        if (bad || beat.last) begin
          model_pending_masked  = 1'b0;
          model_pending_no_slot = 1'b0;
        end
        model_beat++;
      end
      else if (!model_discarding) begin
        s = message.session;
        if (bad) begin
          expect_malformed = 1'b1;
          model_discarding = 1'b1;
          used[s]--;
          tail[s] = (tail[s] == s * K) ? s * K + K - 1 : tail[s] - 1;
        end
        else begin
          message.data[model_beat] = beat.data;
          keep_row(beat.data, message.slot, model_beat);
          if (beat.last) begin
            message.finish_cycle = cycle;
            message.length       = 2 * model_beat + int'(beat.keep == 8'hFF);
            expected.push_back(message);
          end
          model_beat++;
        end
      end
    end
  endtask

  // Every check reads the values of the cycle that ends at this edge.
  always @(posedge clk) begin
    if (reset) begin
      model_reset();
      gated_known   = 1'b0;
      model_pointer = 0;
    end
    else begin
      bit      any_alert;
      expect_t want;
      int      age;

      check_gated();

      // Pulses and status
      if (drop_malformed != expect_malformed || drop_masked != expect_masked
          || drop_no_slot != expect_no_slot || drop_reset != expect_reset) begin
        fail($sformatf("drop pulses %b%b%b%b, expected %b%b%b%b",
                       drop_malformed, drop_masked, drop_no_slot, drop_reset,
                       expect_malformed, expect_masked, expect_no_slot, expect_reset));
      end
      if (accepted != expect_accepted) begin
        fail("accepted pulse");
      end
      for (int s = 0; s < S; s++) begin
        if (session_used[s] != 4'(used[s])) begin
          fail($sformatf("session %0d uses %0d slots, expected %0d", s, session_used[s], used[s]));
        end
        if (session_alert[s] != alert_expected[s]) begin
          fail($sformatf("session %0d alert %b", s, session_alert[s]));
        end
      end
      if ($isunknown({s_tready, wr_valid_a, wr_valid_b, commit_valid, accepted, rd_data_valid,
                      drop_malformed, drop_masked, drop_no_slot, drop_reset})) begin
        fail("unknown control output");
      end
      if (s_tready && !tready_allowed) begin
        fail("tready high while reset, time or a threshold forbids it");
      end
      count_malformed += int'(drop_malformed);
      count_masked    += int'(drop_masked);
      count_no_slot   += int'(drop_no_slot);
      count_reset     += int'(drop_reset);
      count_commits   += int'(accepted);
      tready_low_cycles += int'(s_tvalid && !s_tready);
      split_stall_cycles += int'(s_tvalid && !s_tready && !bus_first);
      if (s_tvalid && s_tready) begin
        bus_first = s_tlast;
      end
      for (int s = 0; s < S; s++) begin
        most_used[s] = (int'(session_used[s]) > most_used[s]) ? int'(session_used[s]) : most_used[s];
      end
      if (release_valid && release_port == PORT_BITS'(PORT)) begin
        release_cycle = cycle;
      end

      // Commit against the oldest expected message
      expect_accepted = commit_valid && commit_ready;
      if (commit_valid && commit_ready) begin
        if (expected.size() == 0) begin
          fail("commit without a message");
        end
        else begin
          want = expected.pop_front();
          age  = strobes - want.strobe_base;
          age  = (age > (1 << AGE_BITS) - 1) ? (1 << AGE_BITS) - 1 : age;
          if (commit_session != LOCAL_BITS'(want.session) || commit_slot != SLOT_BITS'(want.slot)
              || commit_time != TIME_BITS'(want.time_stamp) || commit_length != LENGTH_BITS'(want.length)
              || commit_epoch != EPOCH_BITS'(want.epoch) || commit_stale != want.stale
              || commit_age != AGE_BITS'(age)) begin
            fail($sformatf("commit s%0d slot %0d time %0d len %0d epoch %0d stale %0b age %0d, expected s%0d slot %0d time %0d len %0d epoch %0d stale %0b age %0d",
                           commit_session, commit_slot, commit_time, commit_length, commit_epoch, commit_stale, commit_age,
                           want.session, want.slot, want.time_stamp, want.length, want.epoch, want.stale, age));
          end
          count_stale += int'(commit_stale);
          // Last beat in the port register in cycle 0, commit offered in cycle 2
          if (check_latency && cycle - want.finish_cycle != 2) begin
            fail($sformatf("commit %0d cycles after the last beat", cycle - want.finish_cycle));
          end
          jobs.push_back('{want.session, want.slot, want.length + 1, want.data});
        end
      end

      // Stale marks of the messages held, from the cycle after the first beat
      for (int s = 0; s < S; s++) begin
        if (session_epoch[s] != epoch_before[s]) begin
          foreach (expected[i]) begin
            if (expected[i].session == s) begin
              expected[i].stale = 1'b1;
            end
          end
          if (message.session == s) begin
            message.stale = 1'b1;
          end
        end
      end

      // Port register stage
      expect_malformed = 1'b0;
      expect_masked    = 1'b0;
      expect_no_slot   = 1'b0;
      expect_reset     = 1'b0;
      any_alert        = 1'b0;
      // The message open at the port is not counted against the threshold
      for (int s = 0; s < S; s++) begin
        int complete;
        complete          = used[s] - int'(model_in_message && !model_discarding && message.session == s);
        alert_expected[s] = !session_mask[s] && session_threshold[s] != 0 && complete >= int'(session_threshold[s]);
        any_alert         = any_alert || alert_expected[s];
      end
      tready_allowed = stamp_ready && !any_alert;
      if (s_tvalid && s_tready && !copy_valid[1]) begin
        fail("beat taken into a cycle whose stamper copy is invalid");
      end
      if (held_beat_valid) begin
        model_beat_step(held_beat);
      end
      if (release_pending) begin
        used[release_seen.session] -= release_seen.count;
      end
      release_pending = release_valid && release_port == PORT_BITS'(PORT);
      release_seen    = '{PORT, int'(release_session), int'(release_count)};
      held_beat_valid = s_tvalid && s_tready;
      held_beat       = '{s_tdata, s_tkeep, s_tuser, s_tlast, 0};
    end
    strobes += int'(age_strobe);
    epoch_before = session_epoch;
  end

  // ---------------------------------------------------------------------------
  // Test steps
  // ---------------------------------------------------------------------------

  // Steps act at the falling edge, clear of the registers' edge
  task automatic cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic apply_reset(int length);
    reset = 1'b1;
    cycles(length);
    reset = 1'b0;
    if (s_tready) fail("tready high in the first cycle after reset");
  endtask

  // Waits until every message has passed, or for the limit
  task automatic settle(string step, int limit = 3000);
    int quiet = 0;
    for (int i = 0; i < limit && quiet < 20; i++) begin
      @(negedge clk);
      quiet = (source.size() == 0 && !s_tvalid && expected.size() == 0 && jobs.size() == 0
               && job_beat < 0 && tags.size() == 0 && releases.size() == 0) ? quiet + 1 : 0;
    end
    if (quiet < 20) begin
      fail($sformatf("%s did not finish: %0d beats, %0d commits outstanding", step, source.size(), expected.size()));
    end
  endtask

  task automatic expect_counts(string step, int malformed, int masked, int no_slot, int resets, int commits);
    if (count_malformed != malformed || count_masked != masked || count_no_slot != no_slot
        || count_reset != resets || count_commits != commits) begin
      fail($sformatf("%s counted %0d malformed, %0d masked, %0d no slot, %0d reset, %0d commits; expected %0d %0d %0d %0d %0d",
                     step, count_malformed, count_masked, count_no_slot, count_reset, count_commits,
                     malformed, masked, no_slot, resets, commits));
    end
    count_malformed = 0;
    count_masked    = 0;
    count_no_slot   = 0;
    count_reset     = 0;
    count_commits   = 0;
    $display("step %s done at cycle %0d", step, cycle);
  endtask

  // Four flushes bring a 2-bit epoch back to its value
  task automatic flush_four(int session);
    repeat (4) begin
      session_epoch[session] = session_epoch[session] + 1'b1;
      cycles(4);
    end
  endtask

  // After a reset the port drops up to the first tlast, so one short message
  // clears that before each step that counts commits.
  task automatic clear_reset_drop();
    send(0, 4);
    settle("reset drop");
    expect_counts("reset drop", 0, 0, 0, 1, 0);
  endtask

  initial begin
    s_tvalid      = 1'b0;
    release_valid = 1'b0;
    rd_valid      = 1'b0;
    commit_ready  = 1'b0;
    copy_next     = 1'b0;
    strobe_period = 0;
    for (int s = 0; s < S; s++) begin
      session_epoch[s]     = EPOCH_BITS'(s);
      session_mask[s]      = 1'b0;
      session_threshold[s] = THRESHOLD_RESET;
    end

    // Time not yet valid after reset. A copy that becomes valid two cycles
    // on raises stamp_ready, and tready follows a cycle later.
    apply_reset(3);
    cycles(5);
    if (s_tready) fail("tready high before the time is valid");
    copy_next = 1'b1;
    cycles(2);
    if (s_tready) fail("tready high a cycle before the copy is valid");
    cycles(1);
    if (!s_tready) fail("tready low with valid time");
    clear_reset_drop();

    // Every good length, each alone and committed in the budgeted cycle
    check_latency = 1'b1;
    for (int words = 4; words <= 16; words++) begin
      send(words % S, words);
      settle("lengths");
    end
    check_latency = 1'b0;
    expect_counts("lengths", 0, 0, 0, 0, 13);

    // Each malformed kind, then good messages in the slots given back
    send(1, 8, BAD_SESSION);
    send(1, 6, ONE_BEAT);
    send(1, 3, TWELVE_BYTES);
    send(1, 16, NINE_BEATS);
    send(1, 8, BAD_KEEP_FIRST);
    send(1, 8, BAD_KEEP_MIDDLE);
    send(1, 7, BAD_KEEP_LAST);
    send(1, 16, USER_CHANGE);
    send(1, 4);
    send(1, 6, USER_CHANGE);
    send(1, 13);
    settle("malformed");
    expect_counts("malformed", 9, 0, 0, 0, 2);

    // Masked and no-slot drops, and releases
    session_mask[2] = 1'b1;
    session_threshold[3] = 4'd0;
    cycles(2);
    send(2, 16);
    send(2, 4);
    auto_release = 1'b0;
    for (int i = 0; i <= K; i++) send(3, 5);
    settle("no slot");
    give_back(3, 1, (PORT + 1) % PORTS);
    send(3, 5, GOOD, 6);
    settle("other port");
    give_back(3, 2);
    send(3, 9, GOOD, 6);
    send(3, 10);
    send(3, 11);
    settle("release");
    give_back(3, K);
    auto_release = 1'b1;
    session_mask[2] = 1'b0;
    session_threshold[3] = THRESHOLD_RESET;
    settle("release");
    expect_counts("drops", 0, 2, 3, 0, K + 2);

    // Every malformed kind with a session id below S, sent to a masked
    // session and to a full one, counts as malformed only. A good message
    // to each then counts as its own drop.
    session_mask[2] = 1'b1;
    session_threshold[3] = 4'd0;
    auto_release = 1'b0;
    for (int i = 0; i < K; i++) send(3, 5);
    settle("full session");
    for (int kind = int'(ONE_BEAT); kind <= int'(USER_CHANGE); kind++) begin
      send(2, 8, kind_t'(kind));
      send(3, 8, kind_t'(kind));
    end
    settle("malformed to dropped sessions");
    send(2, 8);
    send(3, 8);
    settle("malformed to dropped sessions");
    give_back(3, K);
    auto_release = 1'b1;
    session_mask[2] = 1'b0;
    session_threshold[3] = THRESHOLD_RESET;
    settle("malformed to dropped sessions");
    expect_counts("malformed to dropped sessions", 2 * (int'(USER_CHANGE) - int'(ONE_BEAT) + 1), 1, 1, 0, K);

    // Threshold backpressure, and a masked session left out of it
    auto_release = 1'b0;
    session_threshold[4] = 4'd3;
    for (int i = 0; i < 3; i++) send(4, 16);
    cycles(40);
    for (int i = 0; i < 4; i++) send(5, 4);
    tready_low_cycles = 0;
    cycles(30);
    if (!session_alert[4] || s_tready || tready_low_cycles < 25) fail("threshold did not hold the port");
    session_mask[4] = 1'b1;
    cycles(30);
    if (session_alert[4] || source.size() != 0) fail("masked session still holds the port");
    session_mask[4] = 1'b0;
    give_back(4, 3);
    give_back(5, 4);
    auto_release = 1'b1;
    session_threshold[4] = THRESHOLD_RESET;
    settle("threshold");
    expect_counts("threshold", 0, 0, 0, 0, 7);

    // Back-to-back 2-beat messages of one session against its threshold
    begin
      int session;
      session = 2;

      // Threshold 1: a single message completes, although no slot returns
      auto_release = 1'b0;
      session_threshold[session] = 4'd1;
      send(session, 16);
      settle("threshold 1", 200);
      if (!session_alert[session] || s_tready) fail("threshold 1 did not hold the port after the message");
      give_back(session, 1);
      settle("threshold 1");
      expect_counts("threshold 1", 0, 0, 0, 0, 1);

      // Threshold K-1 with slow releases: the message that starts while
      // tready falls takes the last slot, never stops in its middle, and
      // nothing is dropped
      session_threshold[session] = THRESHOLD_RESET;
      release_period = 12;
      tready_low_cycles  = 0;
      split_stall_cycles = 0;
      most_used[session] = 0;
      for (int i = 0; i < 4 * K; i++) send(session, 4);
      settle("threshold K-1", 3000);
      wait_released("threshold K-1");
      if (tready_low_cycles == 0) fail("threshold K-1 never lowered tready");
      if (most_used[session] != K) fail($sformatf("threshold K-1 used at most %0d slots, expected %0d", most_used[session], K));
      if (split_stall_cycles != 0) fail($sformatf("tready stopped %0d cycles inside a message", split_stall_cycles));
      expect_counts("threshold K-1", 0, 0, 0, 0, 4 * K);

      // Threshold K: the message that starts in the cycle after the compare
      // rises finds the session full, and is the only one dropped
      release_period = 0;
      session_threshold[session] = 4'(K);
      for (int i = 0; i < K + 2; i++) send(session, 4);
      cycles(20 + 2 * K);
      if (count_no_slot != 1 || !s_tvalid || s_tready) fail("threshold K did not drop exactly one message and hold the next");
      give_back(session, K);
      settle("threshold K");
      give_back(session, 1);
      settle("threshold K");
      expect_counts("threshold K", 0, 0, 1, 0, K + 1);

      // A release on the bus frees its slot for a first beat in the port
      // register 2 cycles later
      session_threshold[session] = 4'd0;
      for (int i = 0; i < K; i++) send(session, 4);
      settle("release timing");
      for (int offset = 0; offset < 4; offset++) begin
        give_back(session, 1);
        send(session, 4, GOOD, offset);
        settle("release timing");
        $display("release timing: first beat %0d cycles after the release, %0s",
                 probe_cycle - release_cycle, probe_taken ? "accepted" : "dropped");
        if (probe_taken != (probe_cycle - release_cycle >= 2)) fail("slot freed in the wrong cycle");
        if (!probe_taken) begin
          send(session, 4);
          settle("release timing");
        end
      end
      give_back(session, K);
      auto_release = 1'b1;
      session_threshold[session] = THRESHOLD_RESET;
      settle("release timing");
      expect_counts("release timing", 0, 0, 1, 0, K + 4);
    end

    // Stamper gaps of 1 to 8 cycles while 16-byte messages stream. The
    // checks above keep every beat out of a cycle whose copy is invalid, and
    // each gap holds the port for one cycle more than it lasts.
    tready_low_cycles = 0;
    for (int gap = 1; gap <= 8; gap++) begin
      for (int i = 0; i < 6; i++) send(i % S, 4);
      cycles(3 + gap % 3);
      copy_next = 1'b0;
      cycles(gap);
      copy_next = 1'b1;
      settle("stamper gaps");
    end
    if (tready_low_cycles < 44) fail($sformatf("stamper gaps held the port for only %0d cycles", tready_low_cycles));
    expect_counts("stamper gaps", 0, 0, 0, 0, 48);

    // Reads take the bank while 64-byte messages arrive at line rate
    for (int i = 0; i < 24; i++) send(i % S, 16);
    cycles(6);
    steal_cycles = 40;
    tready_low_cycles = 0;
    cycles(60);
    if (tready_low_cycles == 0) fail("reads never stalled the port");
    steal_pattern = 5;
    steal_cycles  = 60;
    for (int i = 0; i < 20; i++) send(i % S, 4 + i % 13);
    settle("bank reads");
    steal_pattern = 0;
    expect_counts("bank reads", 0, 0, 0, 0, 44);

    // Commits held by the hub while short messages stream, ages advancing
    strobe_period = 7;
    ready_percent = 0;
    for (int i = 0; i < 16; i++) send(i % S, 4);
    cycles(60);
    ready_percent = 100;
    settle("commit hold");
    ready_percent = 40;
    steal_cycles  = 30;
    for (int i = 0; i < 16; i++) send(i % S, 4 + i % 2);
    settle("commit hold");
    ready_percent = 100;
    strobe_period = 0;
    expect_counts("commit hold", 0, 0, 0, 0, 32);

    // Messages held across four flushes: by a paused sender, by tready low in
    // mid-message and by the hub. Each carries the stale mark with its commit,
    // and a message started after the flushes does not.
    count_stale = 0;
    send(1, 16);
    source[4].gap = 40;
    cycles(10);
    flush_four(1);
    settle("stale marks");

    // At a threshold of one slot, a complete message waiting for its pop
    // stops the next message of the session after its second beat
    auto_release = 1'b0;
    session_threshold[3] = 4'd1;
    send(3, 4);
    send(3, 16);
    cycles(12);
    if (s_tready || source.size() == 0) fail("tready did not stop the message");
    flush_four(3);
    give_back(3, 1);
    settle("stale marks");
    give_back(3, 1);
    auto_release = 1'b1;
    session_threshold[3] = THRESHOLD_RESET;

    ready_percent = 0;
    send(4, 8);
    send(5, 6);
    cycles(20);
    if (!commit_valid) fail("no commit waits for the hub");
    flush_four(4);
    send(4, 5);
    cycles(20);
    ready_percent = 100;
    settle("stale marks");
    if (count_stale != 3) fail($sformatf("%0d commits marked stale, expected 3", count_stale));
    expect_counts("stale marks", 0, 0, 0, 0, 6);

    // Random mix
    begin
      int    session;
      kind_t kind;
      count_stale   = 0;
      strobe_period = 11;
      ready_percent = 70;
      for (int i = 0; i < 300; i++) begin
        session = $urandom_range(S - 1);
        kind    = ($urandom_range(9) < 8) ? GOOD : kind_t'($urandom_range(8));
        send(session, $urandom_range(16, 4), kind, ($urandom_range(3) == 0) ? $urandom_range(3) : 0);
        if (i % 50 == 10) steal_cycles = $urandom_range(20);
        if (i % 40 == 5) session_mask[$urandom_range(S - 1)] = 1'b1;
        if (i % 40 == 25) for (int s = 0; s < S; s++) session_mask[s] = 1'b0;
        if (i % 10 == 7) begin
          session = commit_valid ? int'(commit_session) : $urandom_range(S - 1);
          session_epoch[session] = session_epoch[session] + 1'b1;
        end
        if (i % 8 == 0) cycles(8);
      end
      settle("random", 20000);
      for (int s = 0; s < S; s++) session_mask[s] = 1'b0;
      ready_percent = 100;
      strobe_period = 0;
      $display("random mix: %0d commits, %0d malformed, %0d masked, %0d no slot, %0d stale",
               count_commits, count_malformed, count_masked, count_no_slot, count_stale);
      if (count_commits < 150 || count_malformed == 0 || count_masked == 0 || count_stale == 0) fail("random mix too narrow");
      expect_counts("random", count_malformed, count_masked, count_no_slot, 0, count_commits);
    end

    // Reset in mid-message, then the rest of it and a new message
    send(S - 2, 16);
    wait (source.size() == 5);
    cycles(1);
    apply_reset(3);
    send(S - 2, 6);
    settle("reset mid-message");
    expect_counts("reset mid", 0, 0, 0, 1, 1);

    // Reset while idle, a new message from the first cycle after it
    reset = 1'b1;
    cycles(1);
    send(S - 1, 12);
    send(S - 1, 14);
    apply_reset(1);
    settle("reset idle");
    expect_counts("reset idle", 0, 0, 0, 1, 1);

    cycles(10);
    if (failures != 0) begin
      $fatal(1, "BENCH FAIL (%0d errors)", failures);
    end
    $display("BENCH PASS");
    $finish;
  end

  initial begin
    #100000;
    $fatal(1, "BENCH FAIL (watchdog)");
  end

endmodule
