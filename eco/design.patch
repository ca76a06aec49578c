Release 1.1 design description: the four new bench runs. The directed run at the second
reg_clk phase gives way to them, since a bench has twelve runs at most.

diff --git a/design.json b/design.json
index 7e74edc..dbefa8e 100644
--- a/design.json
+++ b/design.json
@@ -71,13 +71,16 @@
     "plusargs": [
       "+test=workload +seed=1",
       "+test=directed +seed=1",
-      "+test=directed +seed=1 +reg_phase_ns=1.657",
       "+test=exceptions +seed=1",
       "+test=backpressure +seed=1",
       "+test=walks +seed=1",
       "+test=reset_core +seed=1",
       "+test=reset_reg +seed=1",
-      "+test=reset_both +seed=1"
+      "+test=reset_both +seed=1",
+      "+test=cache_off +seed=1",
+      "+test=control_write +seed=1",
+      "+test=cache_off_resets +seed=1",
+      "+test=workload_cache_off +seed=1"
     ]
   },
   "spec": "doc/spec.rst",
