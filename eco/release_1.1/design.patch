--- a/design.json
+++ b/design.json
@@ -68,11 +68,11 @@
     "seconds": 40,
     "plusargs": [
       "+test=workload",
-      "+test=directed +cases=back_to_back,depth_limit,planar,single_octant,split_cascade,tile_bounds,wide_spread,zero_spread",
+      "+test=directed +cases=back_to_back,depth_limit,planar,reset_refusals,single_octant,split_cascade,tile_bounds,tile_end_analysis,wide_spread,zero_spread",
       "+test=random +seed=1",
       "+test=random +seed=2",
       "+test=bank_rates,lane_ports",
-      "+test=saturation",
+      "+test=saturation,directed +cases=full_refusal_limit",
       "+test=crossings",
       "+test=resets,reset_sets,reset_hold +seed=1",
       "+test=handshake +seed=1",
