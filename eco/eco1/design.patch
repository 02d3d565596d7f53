--- a/design.json
+++ b/design.json
@@ -48,7 +48,9 @@
       "+test=ahb_tap",
       "+test=bist",
       "+test=errors",
-      "+test=queues"
+      "+test=queues",
+      "+test=counter_clear",
+      "+test=clear_resets"
     ]
   },
   "spec": "doc/specification.rst",
