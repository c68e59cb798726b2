--- a/design.json
+++ b/design.json
@@ -64,7 +64,8 @@
       "+test=casc_first",
       "+test=casc_middle",
       "+test=casc_head",
-      "+test=head"
+      "+test=head",
+      "+test=lock_lost"
     ]
   },
   "spec": "doc/plan.rst",
