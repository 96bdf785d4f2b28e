--- a/tb/seq_ref_model.sv
+++ b/tb/seq_ref_model.sv
@@ -41,6 +41,13 @@
   // A ring write takes effect in the core within 16 core cycles after the
   // ring edge that samples its data byte; one more covers the edge count.
   localparam int CONFIG_CYCLES       = 17;
+
+  // A complete message counts toward its session's alert in ALERT_PORTS
+  // from ALERT_LAG cycles after its last beat at the latest, and the alert
+  // follows a change of threshold or mask within ALERT_LAG cycles. The
+  // interface states no bound for this, so the bench allows the commit
+  // steps of the latency budget and the alert's own register.
+  localparam int ALERT_LAG           = 4;
   localparam int FLUSH_SETTLE        = 1024;
   localparam int AGE_LIMIT           = (1 << AGE_BITS) - 1;
   localparam int MAX_BEATS           = 8;
@@ -52,6 +59,7 @@
   localparam int ADDRESS_ID             = 'h0000;
   localparam int ADDRESS_SESSIONS       = 'h0001;
   localparam int ADDRESS_ALERT_PORTS    = 'h0008;
+  localparam int ADDRESS_ALERT_SEEN     = 'h0009;
   localparam int ADDRESS_AGE_SATURATED  = 'h0020;
   localparam int ADDRESS_STALE_DISCARDS = 'h0021;
   localparam int ADDRESS_SENT           = 'h0022;
@@ -103,6 +111,15 @@
     int     beats;
   } pop_t;
 
+  // A write of ALERT_SEEN that acts at some edge of [lo, hi]; one that a
+  // ring reset may have cut is not certain
+  typedef struct {
+    longint   lo;
+    longint   hi;
+    bit [7:0] bits;
+    bit       certain;
+  } seen_clear_t;
+
   // ---------------------------------------------------------------------------
   // One message as seen at an ingress port
   // ---------------------------------------------------------------------------
@@ -242,6 +259,11 @@
     // Counter clears: address to edge of the clearing write
     longint          clear_edge[int];
 
+    // ALERT_SEEN: its clears, and edges at which a port's alert was surely
+    // up, as quiet reads of ALERT_PORTS found it
+    seen_clear_t     seen_clears[$];
+    longint          seen_points[PORTS][$];
+
     // Figures
     int              max_latency;
     int              min_latency;
@@ -465,6 +487,10 @@
       beats_sent  = 0;
       beat_edges.delete();
       clear_edge.delete();
+      seen_clears.delete();
+      for (int p = 0; p < PORTS; p++) begin
+        seen_points[p].delete();
+      end
       stale_expected = 0;
       stale_expected_edge.delete();
     endfunction
@@ -1314,6 +1340,203 @@
     endfunction
 
     // -------------------------------------------------------------------------
+    // ALERT_SEEN
+    // -------------------------------------------------------------------------
+
+    function void seen_clear(bit [7:0] bits, longint lo, longint hi, bit certain);
+      if (bits != 0) begin
+        seen_clears.push_back('{lo: lo, hi: hi, bits: bits, certain: certain});
+      end
+      if (trace) begin
+        $display("TRACE edge %0d: ALERT_SEEN write of 0x%02h acts in cycles %0d to %0d", now, bits, lo, hi);
+      end
+    endfunction
+
+    function void seen_point(bit [7:0] bits, longint edge_index);
+      for (int p = 0; p < PORTS; p++) begin
+        if (bits[p]) begin
+          seen_points[p].push_back(edge_index);
+        end
+      end
+    endfunction
+
+    // Edges at which a message may hold (sure = 0), or surely holds
+    // (sure = 1), a complete slot that counts toward its session's alert. A
+    // message that has not left surely holds its slot only until the
+    // earliest pop that the departures so far allow.
+    function bit count_span(seq_message message, bit sure, output longint first, output longint last);
+      longint limit;
+      first = 0;
+      last  = -1;
+      if (sure) begin
+        if (!accept_definite(message) || message.lost_by_reset) begin
+          return 0;
+        end
+        first = message.last_edge + ALERT_LAG;
+        if (message.departed) begin
+          last = message.pop_lb - 1;
+        end
+        else begin
+          last = message.last_edge + 2;
+          if (chain_valid && chain_lb + POP_SPACING - 1 > last) begin
+            last = chain_lb + POP_SPACING - 1;
+          end
+        end
+        for (int i = 0; i < flushes[message.session].size(); i++) begin
+          if (flushes[message.session][i].hi >= message.first_edge && flushes[message.session][i].lo - 1 < last) begin
+            last = flushes[message.session][i].lo - 1;
+          end
+        end
+      end
+      else begin
+        if (!accept_possible(message)) begin
+          return 0;
+        end
+        first = message.last_edge;
+        last  = 64'h3fff_ffff_ffff_ffff;
+        if (message.departed) begin
+          last = message.pop_ub + RELEASE_SETTLE + ALERT_LAG;
+          if (message.valid_edge > last) begin
+            last = message.valid_edge;
+          end
+        end
+        for (int i = 0; i < flushes[message.session].size(); i++) begin
+          limit = flushes[message.session][i].hi + RELEASE_SETTLE + ALERT_LAG;
+          if (flushes[message.session][i].lo > message.first_edge && limit < last) begin
+            last = limit;
+          end
+        end
+      end
+      return first <= last;
+    endfunction
+
+    // Whether a session's alert may be up (sure = 0), or surely is, at an
+    // edge. The threshold and the mask count as they were ALERT_LAG edges
+    // before as well as at the edge.
+    function bit session_alert_at(int session, longint edge_index, bit sure);
+      int     threshold_now;
+      int     threshold_before;
+      int     mask_now;
+      int     mask_before;
+      int     threshold;
+      int     count;
+      longint first;
+      longint last;
+      threshold_now    = state_at(FIELD_THRESHOLD, session, edge_index);
+      threshold_before = state_at(FIELD_THRESHOLD, session, edge_index - ALERT_LAG);
+      mask_now         = state_at(FIELD_MASK, session, edge_index);
+      mask_before      = state_at(FIELD_MASK, session, edge_index - ALERT_LAG);
+      if (sure) begin
+        if (mask_now != 0 || mask_before != 0 || threshold_now == UNKNOWN || threshold_now != threshold_before) begin
+          return 0;
+        end
+        threshold = threshold_now & 'hf;
+      end
+      else begin
+        if (mask_now == 1 && mask_before == 1) begin
+          return 0;
+        end
+        if (threshold_now == UNKNOWN || threshold_before == UNKNOWN) begin
+          threshold = 1;
+        end
+        else if ((threshold_now & 'hf) == 0 || (threshold_before & 'hf) == 0) begin
+          threshold = ((threshold_now | threshold_before) & 'hf);
+        end
+        else begin
+          threshold = ((threshold_now & 'hf) < (threshold_before & 'hf)) ? (threshold_now & 'hf) : (threshold_before & 'hf);
+        end
+      end
+      if (threshold == 0) begin
+        return 0;
+      end
+      count = 0;
+      for (int i = 0; i < history[session].size(); i++) begin
+        if (count_span(history[session][i], sure, first, last) && first <= edge_index && edge_index <= last) begin
+          count++;
+        end
+      end
+      return count >= threshold;
+    endfunction
+
+    // Whether a port's alert may be up, or surely is, at some edge of
+    // [first, last]. Counts change only where a span begins, and the
+    // configuration where a change window opens or settles, so only those
+    // edges are tried.
+    function bit port_alert_during(int port, longint first, longint last, bit sure);
+      longint tried[$];
+      longint span_first;
+      longint span_last;
+      int     session;
+      if (first > last) begin
+        return 0;
+      end
+      for (int i = 0; i < seen_points[port].size(); i++) begin
+        if (seen_points[port][i] >= first && seen_points[port][i] <= last) begin
+          return 1;
+        end
+      end
+      for (int s = 0; s < SESSIONS_PER_PORT; s++) begin
+        session = port * SESSIONS_PER_PORT + s;
+        tried.delete();
+        tried.push_back(first);
+        for (int i = 0; i < history[session].size(); i++) begin
+          if (count_span(history[session][i], sure, span_first, span_last) && span_first > first && span_first <= last) begin
+            tried.push_back(span_first);
+          end
+        end
+        for (int i = 0; i < changes[FIELD_THRESHOLD][session].size(); i++) begin
+          tried.push_back(changes[FIELD_THRESHOLD][session][i].lo);
+          tried.push_back(changes[FIELD_THRESHOLD][session][i].hi + ALERT_LAG);
+        end
+        for (int i = 0; i < changes[FIELD_MASK][session].size(); i++) begin
+          tried.push_back(changes[FIELD_MASK][session][i].lo);
+          tried.push_back(changes[FIELD_MASK][session][i].hi + ALERT_LAG);
+        end
+        foreach (tried[i]) begin
+          if (tried[i] >= first && tried[i] <= last && session_alert_at(session, tried[i], sure)) begin
+            return 1;
+          end
+        end
+      end
+      return 0;
+    endfunction
+
+    // ALERT_SEEN as a read that samples it at some edge of [first, last]
+    // finds it: the bits that must be set, and those that may be. A bit is
+    // surely set by an alert before the read and after every clear that may
+    // act before the read; a set and a clear in one cycle leave it set. It
+    // may be set by an alert up to the read that no clear surely followed.
+    // What came before the last core reset is no longer kept, so a read that
+    // may have sampled before it is left open.
+    function void seen_range(longint first, longint last, output bit [7:0] must, output bit [7:0] may);
+      longint from_sure;
+      longint from_may;
+      must = 0;
+      may  = 0;
+      if (in_reset || first <= reset_edge) begin
+        may = 8'hff;
+        return;
+      end
+      for (int p = 0; p < PORTS; p++) begin
+        from_sure = reset_edge + 1;
+        from_may  = reset_edge + 1;
+        foreach (seen_clears[i]) begin
+          if (!seen_clears[i].bits[p]) begin
+            continue;
+          end
+          if (seen_clears[i].lo <= last && seen_clears[i].hi > from_sure) begin
+            from_sure = seen_clears[i].hi;
+          end
+          if (seen_clears[i].certain && seen_clears[i].hi < first && seen_clears[i].lo > from_may) begin
+            from_may = seen_clears[i].lo;
+          end
+        end
+        must[p] = port_alert_during(p, from_sure, first - 1, 1);
+        may[p]  = must[p] || port_alert_during(p, from_may, last, 0);
+      end
+    endfunction
+
+    // -------------------------------------------------------------------------
     // End of run
     // -------------------------------------------------------------------------
 
--- a/tb/sequencer_tb.sv
+++ b/tb/sequencer_tb.sv
@@ -777,6 +777,7 @@
   bit [7:0]   frame_out_header [int];
   bit [7:0]   frame_out_data   [int];
   longint     frame_core_edge  [int];
+  int         result_frame = -1;
 
   always @(posedge ring_clk) begin
     if (ring_stimulus.size() > 0) begin
@@ -865,6 +866,7 @@
   // Expectation on NOT_EXECUTED: 0 executed, 1 not executed, -1 either
   task automatic ring_result(int id, int not_executed, output bit executed, output bit [7:0] data);
     ring_wait(id);
+    result_frame = id;
     executed = 0;
     data     = 0;
     if (frame_status[id] != FRAME_DONE) begin
@@ -933,6 +935,8 @@
   bit [7:0]    ring_out_header_seen    = 0;
   bit          ring_maybe_taken        = 0;
   longint      frame_header_edge [int];
+  longint      frame_header_core [int];
+  longint      frame_data_core [int];
   longint      frame_launch [int];
   real         frame_out_ns [int];
   bit          read_value_seen [256] = '{default: 0};
@@ -1088,6 +1092,7 @@
           ring_frame_current = ring_rx_frame;
           if (ring_rx_frame >= 0) begin
             frame_header_edge[ring_rx_frame] = ring_edge_index;
+            frame_header_core[ring_rx_frame] = edge_index;
           end
         end
         entry.header = ring_header;
@@ -1195,6 +1200,7 @@
         end
         if (source.frame >= 0) begin
           frame_out_data[source.frame] = ring_tx;
+          frame_data_core[source.frame] = edge_index;
           if (frame_status[source.frame] == FRAME_PENDING) begin
             frame_status[source.frame] = FRAME_DONE;
           end
@@ -1309,6 +1315,9 @@
         end
       endcase
     end
+    else if (address == ADDRESS_ALERT_SEEN) begin
+      model.seen_clear(data, lo, hi, !ring_writes_uncertain);
+    end
     else if (address inside {ADDRESS_AGE_SATURATED, ADDRESS_STALE_DISCARDS, ADDRESS_SENT} ||
              (address >= PORT_BASE && address < PORT_BASE + 16 * PORTS && (address - PORT_BASE) % 16 <= PORT_ACCEPTED)) begin
       model.counter_cleared(address, lo);
@@ -1364,6 +1373,11 @@
         model.error($sformatf("%s (0x%04h) read 0x%02h, bits 0x%02h must be set and only 0x%02h may be",
                               name, address, value, low, high));
       end
+      model.seen_point(8'(low), edge_index);
+      return;
+    end
+    if (address == ADDRESS_ALERT_SEEN) begin
+      check_seen_value(name, result_frame, value);
       return;
     end
     if (address >= SESSION_BASE && address < SESSION_BASE + 8 * SESSIONS && (address - SESSION_BASE) % 8 == SESSION_STATUS) begin
@@ -1383,6 +1397,19 @@
     end
   endfunction
 
+  // ALERT_SEEN as the read of the given frame found it, against the bits
+  // that the model requires and allows over the cycles in which the read
+  // may have sampled it
+  function automatic void check_seen_value(string name, int frame, bit [7:0] value);
+    bit [7:0] must;
+    bit [7:0] may;
+    model.seen_range(frame_header_core[frame], frame_data_core[frame], must, may);
+    if ((value & must) != must || (value & ~may) != 0) begin
+      model.error($sformatf("%s (0x%04h) read 0x%02h, bits 0x%02h must be set and only 0x%02h may be",
+                            name, ADDRESS_ALERT_SEEN, value, must, may));
+    end
+  endfunction
+
   function automatic string counter_name(int kind);
     case (kind)
       PORT_MALFORMED: return "DROP_MALFORMED";
@@ -1571,6 +1598,11 @@
     clock_change(CLOCK_FAST, 0);
     clocks_running = 1;
     wait_cycles(12);
+    release_resets();
+  endtask
+
+  // Ring reset released first, then the core reset, with chip time invalid
+  task automatic release_resets();
     @(posedge ring_clk);
     #(2.0);
     ring_rst_n = 1;
@@ -1597,6 +1629,23 @@
     wait_cycles(16);
   endtask
 
+  // Both resets between the parts of a joined run, from a drained state
+  task automatic restart();
+    @(posedge clk);
+    #(period_ns / 4.0);
+    rst_n             = 0;
+    dut_time_in_valid = 0;
+    @(posedge ring_clk);
+    #(2.0);
+    ring_rst_n = 0;
+    shadow_reset();
+    eg_mode    = READY_HIGH;
+    eg_percent = 100;
+    time_step  = 1;
+    wait_ring_cycles(3);
+    release_resets();
+  endtask
+
   task automatic finish_run();
     model.finish();
     $display("SUMMARY test %s: %0d cycles, %0d messages offered, %0d left on egress, %0d egress beats, %0d errors",
@@ -2689,6 +2738,13 @@
     wait_cycles(20);
     check_register(session_address(session, SESSION_STATUS), "STATUS of the masked session");
     check_register(ADDRESS_ALERT_PORTS, "ALERT_PORTS with the session masked");
+
+    // ALERT_SEEN keeps the alert of before the mask until it is cleared, and
+    // the masked session, still at its threshold, sets no bit again
+    check_register(ADDRESS_ALERT_SEEN, "ALERT_SEEN with the session masked");
+    ring_write(ADDRESS_ALERT_SEEN, 8'hff);
+    settle_config();
+    check_register(ADDRESS_ALERT_SEEN, "ALERT_SEEN cleared with the session masked");
     wait_ring_cycles(4);
     if (ring_alert !== 1'b0) begin
       model.error("ring_alert is high although the only congested session is masked");
@@ -3516,7 +3572,8 @@
 
   // Rows go in batches of distinct addresses: reads of the values after
   // reset, writes, reads back once the writes are done, and restores, each
-  // batch as back-to-back frames.
+  // batch as back-to-back frames. The table lists 0x0009 as unmapped, as it
+  // was before ALERT_SEEN, so reads there are held to the model instead.
   task automatic register_cases();
     string    line;
     string    address_text;
@@ -3573,7 +3630,7 @@
       end
       for (int i = first; i <= last; i++) begin
         ring_result(ids[i - first], 0, executed, value);
-        if (access[i] == "rc" || access[i] == "ro") begin
+        if (access[i] == "rc" || access[i] == "ro" || address[i] == ADDRESS_ALERT_SEEN) begin
           check_register_value(address[i], names[i], value);
         end
         else if (value != 8'(reset_value[i])) begin
@@ -3596,7 +3653,7 @@
       end
       for (int i = first; i <= last; i++) begin
         ring_result(ids[i - first], 0, executed, value);
-        if (access[i] == "rc" || access[i] == "ro") begin
+        if (access[i] == "rc" || access[i] == "ro" || address[i] == ADDRESS_ALERT_SEEN) begin
           check_register_value(address[i], {names[i], " after a write"}, value);
         end
         else if (value != 8'(read_back[i])) begin
@@ -3954,10 +4011,20 @@
     eg_mode = READY_HIGH;
     wait_drained();
     wait_ring_cycles(4);
+
+    // ALERT_SEEN keeps the alert, and the pin with it, until it is cleared
+    if (ring_alert !== 1'b1) begin
+      model.error("ring_alert fell after the drain while ALERT_SEEN still held the alert");
+    end
+    check_register(ADDRESS_ALERT_SEEN, "ALERT_SEEN after the drain");
+    ring_write(ADDRESS_ALERT_SEEN, 8'hff);
+    settle_config();
+    wait_ring_cycles(4);
     if (ring_alert !== 1'b0) begin
-      model.error("ring_alert stays high after the session drained");
+      model.error("ring_alert stays high after the session drained and ALERT_SEEN was cleared");
     end
     check_register(ADDRESS_ALERT_PORTS, "ALERT_PORTS after the drain");
+    check_register(ADDRESS_ALERT_SEEN, "ALERT_SEEN after its clear");
     ring_write(session_address(session, SESSION_THRESHOLD), K - 1);
   endtask
 
@@ -4587,6 +4654,444 @@
   endtask
 
   // ---------------------------------------------------------------------------
+  // Run: alert_seen
+  // ---------------------------------------------------------------------------
+
+  // ring_alert is held to the model at every ring edge while the run checks
+  // it: high while ALERT_SEEN surely holds a bit, low while no alert may be
+  // up and no bit may be set. The pin at a ring edge shows alert_any as the
+  // first flop of its synchronizer took it two edges earlier, so the model
+  // is asked about the core cycles of the three ring cycles before the edge.
+  // The pin is not held for eight ring edges after a ring reset.
+  bit     alert_pin_checks = 0;
+  bit     alert_pin_rose   = 0;
+  int     alert_pin_high   = 0;
+  int     alert_pin_low    = 0;
+  longint ring_core_edge [16] = '{default: 0};
+
+  always @(posedge ring_clk) begin
+    if (clocks_running) begin
+      ring_core_edge[ring_edge_index & 15] = edge_index;
+      if (ring_alert === 1'b1) begin
+        alert_pin_rose = 1;
+      end
+      if (alert_pin_checks && ring_edge_index > 8 && ring_rst_n === 1'b1 && !ring_reset_in(1, 8)) begin
+        check_alert_pin();
+      end
+    end
+  end
+
+  function automatic void check_alert_pin();
+    longint   first;
+    longint   last;
+    bit [7:0] must;
+    bit [7:0] may;
+    bit [7:0] unused;
+    first = ring_core_edge[(ring_edge_index - 3) & 15];
+    last  = ring_core_edge[(ring_edge_index - 1) & 15] + 1;
+    model.seen_range(first, last, must, unused);
+    model.seen_range(first - 2, last, unused, may);
+    if (must != 0) begin
+      alert_pin_high++;
+      if (ring_alert !== 1'b1) begin
+        model.error($sformatf("ring_alert is %b while ALERT_SEEN surely holds 0x%02h (core edges %0d to %0d)",
+                              ring_alert, must, first, last));
+      end
+    end
+    else if (may == 0) begin
+      alert_pin_low++;
+      if (ring_alert !== 1'b0) begin
+        model.error($sformatf("ring_alert is %b with no alert up and ALERT_SEEN clear (core edges %0d to %0d)",
+                              ring_alert, first - 2, last));
+      end
+    end
+  endfunction
+
+  // ALERT_SEEN read and held to the model. The scenario's own value must be
+  // the only one that the model allows, so that no check goes soft unseen.
+  task automatic seen_read(bit [7:0] expected, string name, output bit [7:0] value);
+    bit [7:0] must;
+    bit [7:0] may;
+    ring_read(ADDRESS_ALERT_SEEN, value);
+    check_register_value(ADDRESS_ALERT_SEEN, name, value);
+    model.seen_range(frame_header_core[result_frame], frame_data_core[result_frame], must, may);
+    if (must != expected || may != expected) begin
+      model.error($sformatf("%s: the run expects ALERT_SEEN 0x%02h, and the model requires 0x%02h and allows 0x%02h",
+                            name, expected, must, may));
+    end
+  endtask
+
+  task automatic seen_expect(bit [7:0] expected, string name);
+    bit [7:0] value;
+    seen_read(expected, name, value);
+  endtask
+
+  task automatic clear_seen(bit [7:0] bits);
+    ring_write(ADDRESS_ALERT_SEEN, bits);
+    settle_config();
+  endtask
+
+  task automatic set_threshold(int session, int value);
+    ring_write(session_address(session, SESSION_THRESHOLD), value);
+    settle_config();
+  endtask
+
+  // A 16-byte message of a session whose threshold is one, with the egress
+  // free: its alert lasts from its commit to its pop
+  task automatic short_alert(int port, int user);
+    queue_message(port, user, 16);
+    wait_drained();
+  endtask
+
+  // Sessions p * S + p % S keep a threshold of one from here on. The egress
+  // stalls take their fillers from sessions 0 to 2 of ports 3 to 5, none of
+  // which is among them.
+  task automatic seen_each_port();
+    int       ids[$];
+    bit       executed;
+    bit [7:0] value;
+    bit [7:0] expected;
+    for (int p = 0; p < PORTS; p++) begin
+      ids.push_back(ring_post(1, session_address(p * S + p % S, SESSION_THRESHOLD), 1));
+    end
+    foreach (ids[i]) begin
+      ring_result(ids[i], 0, executed, value);
+    end
+    settle_config();
+    seen_expect(8'h00, "ALERT_SEEN before any alert");
+
+    // One short alert of each port in turn, read between them
+    expected = 0;
+    for (int p = 0; p < PORTS; p++) begin
+      short_alert(p, p % S);
+      expected[p] = 1;
+      seen_expect(expected, $sformatf("ALERT_SEEN after a short alert of port %0d", p));
+      check_register(ADDRESS_ALERT_PORTS, $sformatf("ALERT_PORTS after a short alert of port %0d", p));
+    end
+  endtask
+
+  // Writes of 0 leave bits set and writes of 1 clear them, bit by bit, and
+  // writes to every address one bit away from 0x0009 leave the register
+  task automatic seen_write_bits();
+    int       neighbours[$];
+    int       ids[$];
+    bit       executed;
+    bit [7:0] value;
+    bit [7:0] written[6];
+    bit [7:0] left[6];
+    for (int b = 0; b < 16; b++) begin
+      neighbours.push_back(ADDRESS_ALERT_SEEN ^ (1 << b));
+    end
+    foreach (neighbours[i]) begin
+      ids.push_back(ring_post(1, neighbours[i], 8'hff));
+    end
+    foreach (ids[i]) begin
+      ring_result(ids[i], 0, executed, value);
+    end
+    settle_config();
+    seen_expect(8'hff, "ALERT_SEEN after writes to its neighbours");
+    ids.delete();
+    foreach (neighbours[i]) begin
+      ids.push_back(ring_post(0, neighbours[i], 0));
+    end
+    foreach (ids[i]) begin
+      ring_result(ids[i], 0, executed, value);
+      check_register_value(neighbours[i], $sformatf("register 0x%04h beside ALERT_SEEN", neighbours[i]), value);
+    end
+
+    written = '{8'h00, 8'h01, 8'h12, 8'h24, 8'h48, 8'h80};
+    left    = '{8'hff, 8'hfe, 8'hec, 8'hc8, 8'h80, 8'h00};
+    foreach (written[i]) begin
+      clear_seen(written[i]);
+      seen_expect(left[i], $sformatf("ALERT_SEEN after a write of 0x%02h", written[i]));
+    end
+  endtask
+
+  // Alerts shorter than a ring cycle. Session 1 * S + 4 has a threshold of
+  // two, and of two 16-byte messages the second completes about when the
+  // first is popped, so that the alert lasts from no cycle to a few. Each
+  // gap is tried from every core cycle of a ring cycle, so that some alerts
+  // fall between two ring edges. An alert, however short, must set bit 1,
+  // and ring_alert must rise and stay high until the bit is cleared; without
+  // an alert the pin stays low.
+  task automatic seen_short_pulse(int first_gap, int last_gap);
+    int       set_trials;
+    int       open_trials;
+    bit [7:0] value;
+    bit [7:0] must;
+    bit [7:0] may;
+    set_threshold(1 * S + 4, 2);
+    set_trials  = 0;
+    open_trials = 0;
+    for (int gap = first_gap; gap <= last_gap; gap++) begin
+      for (int phase = 0; phase < 9; phase++) begin
+        @(posedge ring_clk);
+        wait_cycles(phase);
+        alert_pin_rose = 0;
+        queue_message(1, 4, 16);
+        queue_message(1, 4, 16, gap);
+        wait_drained();
+        wait_ring_cycles(4);
+        ring_read(ADDRESS_ALERT_SEEN, value);
+        check_register_value(ADDRESS_ALERT_SEEN, $sformatf("ALERT_SEEN after two messages with a gap of %0d cycles", gap), value);
+        model.seen_range(frame_header_core[result_frame], frame_data_core[result_frame], must, may);
+        if ((may & ~8'h02) != 0) begin
+          model.error($sformatf("the run expects only bit 1 of ALERT_SEEN to be open, and the model allows 0x%02h", may));
+        end
+        open_trials += (must != may);
+        if (value[1] != alert_pin_rose) begin
+          model.error($sformatf("ALERT_SEEN bit 1 is %0d after two messages with a gap of %0d cycles, but ring_alert %s",
+                                value[1], gap, alert_pin_rose ? "rose" : "stayed low"));
+        end
+        if (value[1]) begin
+          set_trials++;
+          if (ring_alert !== 1'b1) begin
+            model.error("ring_alert fell before ALERT_SEEN was cleared");
+          end
+          clear_seen(8'h02);
+          wait_ring_cycles(4);
+          if (ring_alert !== 1'b0) begin
+            model.error("ring_alert stays high after ALERT_SEEN was cleared");
+          end
+        end
+      end
+    end
+    $display("INFO short alerts: bit 1 set in %0d of %0d trials, %0d of them open in the model", set_trials,
+             9 * (last_gap - first_gap + 1), open_trials);
+    set_threshold(1 * S + 4, K - 1);
+    seen_expect(8'h00, "ALERT_SEEN after the short alerts");
+  endtask
+
+  // Write-back of a value read. A bit read as 1 is cleared, and a later
+  // alert of its port that has ended by then is merged into the one read.
+  // A bit read as 0 stays set by an alert that rises before the write-back,
+  // or while it is under way.
+  task automatic seen_write_back();
+    int       id;
+    bit       executed;
+    bit [7:0] value;
+    bit [7:0] first_read;
+
+    short_alert(5, 5);
+    seen_read(8'h20, "ALERT_SEEN after a first alert of port 5", first_read);
+    short_alert(5, 5);
+    clear_seen(first_read);
+    seen_expect(8'h00, "ALERT_SEEN after a write-back that merges a second alert of port 5");
+
+    short_alert(2, 2);
+    seen_read(8'h04, "ALERT_SEEN with port 2 read as set", first_read);
+    short_alert(6, 0);
+    clear_seen(first_read);
+    seen_expect(8'h40, "ALERT_SEEN after a write-back with port 6 read as clear");
+
+    // The message of port 7 completes about ten core cycles after the ring
+    // edge that samples the write-back's data byte, inside its window
+    short_alert(2, 2);
+    seen_read(8'h44, "ALERT_SEEN with ports 2 and 6 read as set", first_read);
+    id = ring_post(1, ADDRESS_ALERT_SEEN, first_read);
+    while (!frame_header_edge.exists(id)) begin
+      @(posedge clk);
+    end
+    queue_message(7, 7 % S, 16, 33);
+    ring_result(id, 0, executed, value);
+    wait_drained();
+    settle_config();
+    seen_expect(8'h80, "ALERT_SEEN after a write-back with port 7 read as clear while its alert rose");
+    clear_seen(8'h80);
+    seen_expect(8'h00, "ALERT_SEEN after the write-backs");
+  endtask
+
+  // A clear while an alert stays up leaves the bit set: a persistent alert
+  // sets its bit in every cycle, so its clear meets a set in the same cycle.
+  // Then alerts that rise while a clear of their own bit is under way, one
+  // port each, from the start of the clear's window to its middle. A set that
+  // meets the clear in its last cycle, which alone shows which one wins,
+  // cannot be aimed at from the ports.
+  task automatic seen_clear_while_up();
+    int       ports[6];
+    int       ids[$];
+    bit       executed;
+    bit [7:0] value;
+    set_threshold(3 * S + 2, 2);
+    stall_egress_full(5);
+    queue_message(3, 2, 16);
+    queue_message(3, 2, 16);
+    wait_ingress_idle();
+    wait_cycles(40);
+    check_register(ADDRESS_ALERT_PORTS, "ALERT_PORTS with port 3 at its threshold");
+    seen_expect(8'h08, "ALERT_SEEN with port 3 at its threshold");
+    clear_seen(8'hff);
+    check_register(ADDRESS_ALERT_PORTS, "ALERT_PORTS after the clear");
+    seen_expect(8'h08, "ALERT_SEEN cleared while the alert of port 3 stays up");
+
+    ports = '{0, 1, 2, 4, 6, 7};
+    foreach (ports[i]) begin
+      ids.delete();
+      ids.push_back(ring_post(1, ADDRESS_ALERT_SEEN, 1 << ports[i]));
+      while (!frame_header_edge.exists(ids[0])) begin
+        @(posedge clk);
+      end
+      queue_message(ports[i], ports[i] % S, 16, 24 + 2 * i);
+      ring_result(ids[0], 0, executed, value);
+      wait_ingress_idle();
+      settle_config();
+    end
+    wait_cycles(20);
+    check_register(ADDRESS_ALERT_PORTS, "ALERT_PORTS with seven ports at their thresholds");
+    seen_expect(8'hdf, "ALERT_SEEN after clears that met rising alerts");
+
+    eg_mode = READY_HIGH;
+    wait_drained();
+    set_threshold(3 * S + 2, K - 1);
+    clear_seen(8'hff);
+    seen_expect(8'h00, "ALERT_SEEN after the drain");
+  endtask
+
+  // A bit set before a mask stays until cleared, and a masked session at
+  // its threshold raises no alert and sets no bit, also when a message of it
+  // is offered and dropped. Unmasked, it sets the bit again.
+  task automatic seen_masked();
+    int session;
+    session = 0 * S + 3;
+    set_threshold(session, 2);
+    stall_egress_full(4);
+    queue_message(0, 3, 16);
+    queue_message(0, 3, 16);
+    wait_ingress_idle();
+    wait_cycles(40);
+    check_register(ADDRESS_ALERT_PORTS, "ALERT_PORTS with port 0 at its threshold");
+    seen_expect(8'h01, "ALERT_SEEN with port 0 at its threshold");
+
+    ring_write(session_address(session, SESSION_CONTROL), 2);
+    settle_config();
+    wait_cycles(20);
+    check_register(ADDRESS_ALERT_PORTS, "ALERT_PORTS with the session masked");
+    seen_expect(8'h01, "ALERT_SEEN set before the mask");
+    queue_message(0, 3, 16);
+    wait_ingress_idle();
+    wait_cycles(20);
+    clear_seen(8'h01);
+    seen_expect(8'h00, "ALERT_SEEN cleared with the session masked at its threshold");
+    wait_ring_cycles(4);
+    if (ring_alert !== 1'b0) begin
+      model.error("ring_alert is high with the only session at its threshold masked and ALERT_SEEN clear");
+    end
+
+    ring_write(session_address(session, SESSION_CONTROL), 0);
+    settle_config();
+    wait_cycles(20);
+    check_register(ADDRESS_ALERT_PORTS, "ALERT_PORTS with the session unmasked");
+    seen_expect(8'h01, "ALERT_SEEN with the session unmasked");
+    eg_mode = READY_HIGH;
+    wait_drained();
+    set_threshold(session, K - 1);
+    clear_seen(8'h01);
+    seen_expect(8'h00, "ALERT_SEEN after the unmasked session drained");
+  endtask
+
+  // A core reset in mid-traffic, with reads of ALERT_SEEN across its start
+  // and frames from the first ring cycle after it ends. The reads that
+  // overlap the start may return the old value, the reset value or 0x00,
+  // which the model allows; the later ones find the register cleared, but
+  // for new alerts. The reset is asserted on an edge on which no port offers
+  // a last beat.
+  task automatic seen_core_reset(int cycles);
+    int       ids[$];
+    int       search;
+    bit       executed;
+    bit [7:0] value;
+    for (int i = 0; i < 3; i++) begin
+      ids.push_back(ring_post(0, ADDRESS_ALERT_SEEN, 0));
+    end
+    wait_ring_cycles(5);
+    search = 0;
+    while (search < 200) begin
+      bit clean;
+      @(posedge clk);
+      #(period_ns / 4.0);
+      clean = 1;
+      for (int p = 0; p < PORTS; p++) begin
+        if (drive_in_tvalid[p] === 1'b1 && drive_in_tlast[p] === 1'b1) begin
+          clean = 0;
+        end
+      end
+      if (clean) begin
+        break;
+      end
+      search++;
+    end
+    rst_n = 0;
+    repeat (cycles) @(posedge clk);
+    #(period_ns / 4.0);
+    rst_n = 1;
+    foreach (ids[i]) begin
+      ring_result(ids[i], -1, executed, value);
+      if (executed) begin
+        check_register_value(ADDRESS_ALERT_SEEN, "ALERT_SEEN read across the start of a core reset", value);
+      end
+    end
+    shadow_reset();
+
+    @(posedge ring_clk);
+    ids.delete();
+    ids.push_back(ring_post(0, ADDRESS_ALERT_SEEN, 0));
+    ids.push_back(ring_post(0, ADDRESS_ALERT_PORTS, 0));
+    ids.push_back(ring_post(0, ADDRESS_ALERT_SEEN, 0));
+    foreach (ids[i]) begin
+      ring_result(ids[i], -1, executed, value);
+      if (i == 0) begin
+        $display("INFO ALERT_SEEN read in the first ring cycle after the core reset: %s",
+                 executed ? "executed" : "not executed");
+      end
+      if (executed && i != 1) begin
+        check_register_value(ADDRESS_ALERT_SEEN, "ALERT_SEEN read right after the core reset", value);
+      end
+    end
+  endtask
+
+  // A ring reset alone keeps ALERT_SEEN and, once its synchronizer runs
+  // again, ring_alert; a core reset in mid-traffic clears it
+  task automatic seen_resets();
+    short_alert(1, 1);
+    short_alert(4, 4);
+    seen_expect(8'h12, "ALERT_SEEN before a ring reset");
+    ring_reset_pulse(2);
+    wait_ring_cycles(8);
+    seen_expect(8'h12, "ALERT_SEEN after a ring reset alone");
+    if (ring_alert !== 1'b1) begin
+      model.error("ring_alert is low after a ring reset while ALERT_SEEN holds bits");
+    end
+
+    start_feeders(0, 8'hff, 100, 40, 0, 8'h55);
+    wait_cycles(400);
+    seen_core_reset(20);
+    wait_cycles(400);
+    stop_feeders();
+    wait_drained();
+    wait_ring_cycles(6);
+    seen_expect(8'h00, "ALERT_SEEN after a core reset in mid-traffic");
+    if (ring_alert !== 1'b0) begin
+      model.error("ring_alert is high after a core reset with no alert since");
+    end
+  endtask
+
+  task automatic test_alert_seen();
+    alert_pin_checks = 1;
+    seen_each_port();
+    seen_write_bits();
+    seen_short_pulse(3, 7);
+    seen_write_back();
+    seen_clear_while_up();
+    seen_masked();
+    seen_resets();
+    $display("INFO ring_alert held high at %0d ring edges and low at %0d", alert_pin_high, alert_pin_low);
+    if (alert_pin_high == 0 || alert_pin_low == 0) begin
+      model.error("ring_alert was never held to a level");
+    end
+    end_of_test();
+  endtask
+
+  // ---------------------------------------------------------------------------
   // Main
   // ---------------------------------------------------------------------------
 
@@ -4595,7 +5100,63 @@
   longint run_seed;
   int     run_index = 0;
 
+  // A run may join several tests with "+" (+test=burst+drain_stream). They
+  // follow each other with both resets between, each with the seed and the
+  // watchdog that it has as a run of its own.
+  string  run_parts[$];
+  int     part_index      = 0;
+  longint part_start_edge = 0;
+  real    part_start_ns   = 0.0;
+
+  function automatic int run_number(string name);
+    case (name)
+      "workload":         return 1;
+      "single_session":   return 2;
+      "latency":          return 3;
+      "burst":            return 4;
+      "drain_stream":     return 5;
+      "mix":              return 6;
+      "ageing":           return 7;
+      "backpressure":     return 8;
+      "core_reset":       return 9;
+      "ring":             return 10;
+      "core_clock":       return 11;
+      "slots_and_grants": return 12;
+      "alert_seen":       return 13;
+      default:            return 0;
+    endcase
+  endfunction
+
+  function automatic void start_part(string name);
+    seed = 64'h9e37_79b9_7f4a_7c15 ^ longint'(run_seed);
+    for (int i = 0; i < name.len(); i++) begin
+      seed = (seed ^ longint'(name[i])) * 64'h0000_0100_0000_01b3;
+    end
+    if (seed == 0) begin
+      seed = 1;
+    end
+    cycle_limit     = (name == "ring") ? 90000 : 60000;
+    part_start_edge = edge_index;
+    part_start_ns   = $realtime;
+  endfunction
+
+  // The next test of a joined run, or the end of the run
+  task automatic part_done();
+    part_index++;
+    if (part_index >= run_parts.size()) begin
+      finish_run();
+      return;
+    end
+    model.finish();
+    $display("INFO test %s done at edge %0d with %0d errors; both resets, then test %s", run_parts[part_index - 1],
+             edge_index, model.errors, run_parts[part_index]);
+    restart();
+    start_part(run_parts[part_index]);
+    run_index = run_number(run_parts[part_index]);
+  endtask
+
   initial begin
+    int start;
     model = new();
     if (!$value$plusargs("test=%s", test_name)) begin
       test_name = "workload";
@@ -4610,36 +5171,34 @@
     if (!$value$plusargs("seed=%d", run_seed)) begin
       run_seed = 1;
     end
-    seed = 64'h9e37_79b9_7f4a_7c15 ^ longint'(run_seed);
-    for (int i = 0; i < test_name.len(); i++) begin
-      seed = (seed ^ longint'(test_name[i])) * 64'h0000_0100_0000_01b3;
-    end
-    if (seed == 0) begin
-      seed = 1;
+    start = 0;
+    for (int i = 0; i <= test_name.len(); i++) begin
+      if (i == test_name.len() || test_name[i] == "+") begin
+        run_parts.push_back(test_name.substr(start, i - 1));
+        start = i + 1;
+      end
     end
     config_latency = CONFIG_CYCLES;
-    cycle_limit    = (test_name == "ring") ? 90000 : 60000;
     time_limit_ns  = 2.0 * 90000 * 1.25;
     $display("INFO test %s, clk period %0.3f ns, seed %0d", test_name, period_ns, run_seed);
-    start_up();
-    case (test_name)
-      "workload":         run_index = 1;
-      "single_session":   run_index = 2;
-      "latency":          run_index = 3;
-      "burst":            run_index = 4;
-      "drain_stream":     run_index = 5;
-      "mix":              run_index = 6;
-      "ageing":           run_index = 7;
-      "backpressure":     run_index = 8;
-      "core_reset":       run_index = 9;
-      "ring":             run_index = 10;
-      "core_clock":       run_index = 11;
-      "slots_and_grants": run_index = 12;
-      default: begin
-        model.error($sformatf("unknown test %s", test_name));
-        finish_run();
+    foreach (run_parts[i]) begin
+      for (int j = 0; j < i; j++) begin
+        if (run_parts[j] == run_parts[i]) begin
+          model.error($sformatf("test %s appears twice in the run", run_parts[i]));
+        end
       end
-    endcase
+      if (run_number(run_parts[i]) == 0) begin
+        model.error($sformatf("unknown test %s", run_parts[i]));
+      end
+    end
+    if (model.errors > 0) begin
+      finish_run();
+    end
+    else begin
+      start_part(run_parts[0]);
+      start_up();
+      run_index = run_number(run_parts[0]);
+    end
   end
 
   // Each run has a process of its own. In one process, with every loop
@@ -4648,73 +5207,79 @@
   initial begin
     wait (run_index == 1);
     test_workload();
-    finish_run();
+    part_done();
   end
 
   initial begin
     wait (run_index == 2);
     test_single_session();
-    finish_run();
+    part_done();
   end
 
   initial begin
     wait (run_index == 3);
     test_latency();
-    finish_run();
+    part_done();
   end
 
   initial begin
     wait (run_index == 4);
     test_burst();
-    finish_run();
+    part_done();
   end
 
   initial begin
     wait (run_index == 5);
     test_drain_stream();
-    finish_run();
+    part_done();
   end
 
   initial begin
     wait (run_index == 6);
     test_mix();
-    finish_run();
+    part_done();
   end
 
   initial begin
     wait (run_index == 7);
     test_ageing();
-    finish_run();
+    part_done();
   end
 
   initial begin
     wait (run_index == 8);
     test_backpressure();
-    finish_run();
+    part_done();
   end
 
   initial begin
     wait (run_index == 9);
     test_core_reset();
-    finish_run();
+    part_done();
   end
 
   initial begin
     wait (run_index == 10);
     test_ring();
-    finish_run();
+    part_done();
   end
 
   initial begin
     wait (run_index == 11);
     test_core_clock();
-    finish_run();
+    part_done();
   end
 
   initial begin
     wait (run_index == 12);
     test_slots_and_grants();
-    finish_run();
+    part_done();
+  end
+
+  initial begin
+    wait (run_index == 13);
+    test_alert_seen();
+    part_done();
   end
 
   // Watchdog, also in time, since clk may be held
@@ -4722,7 +5287,7 @@
     wait (clocks_running);
     forever begin
       #(1000.0);
-      if ($realtime > time_limit_ns) begin
+      if ($realtime - part_start_ns > time_limit_ns) begin
         model.error($sformatf("watchdog: the run passed %0.0f ns", time_limit_ns));
         finish_run();
       end
@@ -4737,7 +5302,7 @@
         $display("ERROR: too many errors, run stopped");
         finish_run();
       end
-      if (edge_index > cycle_limit) begin
+      if (edge_index - part_start_edge > cycle_limit) begin
         model.error($sformatf("watchdog: the run passed %0d cycles", cycle_limit));
         report_waiting();
         finish_run();
