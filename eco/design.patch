--- a/design.json
+++ b/design.json
@@ -79,7 +79,11 @@
       "+test=config",
       "+test=malformed",
       "+test=random +seed=1",
-      "+test=random +seed=2"
+      "+test=random +seed=2",
+      "+test=count_limit",
+      "+test=count_never",
+      "+test=count_clear",
+      "+test=identity"
     ]
   },
   "spec": "doc/interface.rst",
