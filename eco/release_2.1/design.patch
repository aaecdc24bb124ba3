--- a/design.json
+++ b/design.json
@@ -74,7 +74,7 @@
       "+test=bank_rates,lane_ports",
       "+test=saturation,directed +cases=full_refusal_limit",
       "+test=crossings",
-      "+test=resets,reset_sets,reset_hold +seed=1",
+      "+test=resets,reset_sets,reset_hold,unmapped,unmapped_resets +seed=1",
       "+test=handshake +seed=1",
       "+test=bank_pair,analysis_guard,random +seed=3",
       "+test=reset_discard,resets,reset_sets,reset_hold +seed=2",
--- a/tests/run_bench.sh
+++ b/tests/run_bench.sh
@@ -15,7 +15,7 @@
   "+test=bank_rates,lane_ports"
   "+test=saturation,directed +cases=full_refusal_limit"
   "+test=crossings"
-  "+test=resets,reset_sets,reset_hold +seed=1"
+  "+test=resets,reset_sets,reset_hold,unmapped,unmapped_resets +seed=1"
   "+test=handshake +seed=1"
   "+test=bank_pair,analysis_guard,random +seed=3"
   "+test=reset_discard,resets,reset_sets,reset_hold +seed=2"
