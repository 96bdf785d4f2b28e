--- a/design.json
+++ b/design.json
@@ -40,15 +40,15 @@
       "+test=workload",
       "+test=single_session",
       "+test=latency",
-      "+test=burst",
-      "+test=drain_stream",
+      "+test=burst+drain_stream",
       "+test=mix",
       "+test=ageing",
       "+test=backpressure",
       "+test=core_reset",
       "+test=ring",
       "+test=core_clock",
-      "+test=slots_and_grants"
+      "+test=slots_and_grants",
+      "+test=alert_seen"
     ],
     "timescale": "1ns/1ps"
   },
