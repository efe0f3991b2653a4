--- a/design.json
+++ b/design.json
@@ -17,6 +17,7 @@
     "rtl/lock_detector.v",
     "rtl/loop_discriminator.v",
     "rtl/loop_filter.v",
+    "rtl/frequency_clamp.v",
     "rtl/rate_search.v",
     "rtl/register_file.v",
     "rtl/reset_sync.v",
@@ -63,7 +64,7 @@
     ],
     "inc": [],
     "data": [
-      "tests/cases"
+      "tests/cases/eco"
     ],
     "seconds": 40,
     "timescale": "1ns/1ps",
