--- a/design.json
+++ b/design.json
@@ -79,7 +79,8 @@
       "+test=config",
       "+test=malformed",
       "+test=random +seed=1",
-      "+test=random +seed=2"
+      "+test=random +seed=2",
+      "+test=count_limit"
     ]
   },
   "spec": "doc/interface.rst",
