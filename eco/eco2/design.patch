--- a/design.json
+++ b/design.json
@@ -50,7 +50,8 @@
       "+test=errors",
       "+test=queues",
       "+test=counter_clear",
-      "+test=clear_resets"
+      "+test=clear_resets",
+      "+test=core_resets"
     ]
   },
   "spec": "doc/specification.rst",
