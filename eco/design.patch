Release 1.1 design description: the four new bench runs.

diff --git a/design.json b/design.json
index 62c45ae..dbefa8e 100644
--- a/design.json
+++ b/design.json
@@ -76,7 +76,11 @@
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
