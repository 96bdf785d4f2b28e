--- a/rtl/seq_csr.sv
+++ b/rtl/seq_csr.sv
@@ -61,6 +61,7 @@
   localparam logic [7:0] ID_ADDRESS          = 8'h00;
   localparam logic [7:0] SESSIONS_ADDRESS    = 8'h01;
   localparam logic [7:0] ALERT_PORTS_ADDRESS = 8'h08;
+  localparam logic [7:0] ALERT_SEEN_ADDRESS  = 8'h09;
   localparam logic [7:0] COUNTER_ADDRESS     = 8'h20;
   localparam int         BLOCK_COUNTERS      = 3;
   localparam int         SENT_COUNTER        = 2;
@@ -325,6 +326,8 @@
 
   logic [PORTS-1:0] alert_ports;
   logic             any_alert;
+  logic [PORTS-1:0] alert_seen;
+  logic [PORTS-1:0] seen_clear;
 
   always_comb begin
     alert_ports = '0;
@@ -336,11 +339,27 @@
     any_alert = |alert_ports;
   end
 
+  // ALERT_SEEN keeps each port's alert until a write of 1 to its bit clears
+  // it (W1C). A set in the cycle of a clear wins, so a bit cannot be cleared
+  // while its port's alert stays up.
+  assign seen_clear = (write_block_space && write_address[7:0] == ALERT_SEEN_ADDRESS) ? write_data[PORTS-1:0]
+                                                                                      : '0;
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      alert_seen <= '0;
+    end else begin
+      alert_seen <= alert_ports | (alert_seen & ~seen_clear);
+    end
+  end
+
+  // The ring's alert pin follows the alerts and the kept ones, so that an
+  // alert shorter than a ring cycle still raises it until it is cleared.
   always_ff @(posedge clk) begin
     if (reset) begin
       alert_any <= 1'b0;
     end else begin
-      alert_any <= any_alert;
+      alert_any <= any_alert || (|alert_seen);
     end
   end
 
@@ -387,6 +406,7 @@
         ID_ADDRESS:              other_selected = BLOCK_ID;
         SESSIONS_ADDRESS:        other_selected = 8'(SESSIONS_PER_PORT);
         ALERT_PORTS_ADDRESS:     other_selected = 8'(alert_ports);
+        ALERT_SEEN_ADDRESS:      other_selected = 8'(alert_seen);
         COUNTER_ADDRESS:         other_selected = block_count[0];
         COUNTER_ADDRESS + 8'd1:  other_selected = block_count[1];
         COUNTER_ADDRESS + 8'd2:  other_selected = block_count[2];
