diff -ru a/constraints/func.sdc b/constraints/func.sdc
--- a/constraints/func.sdc	2026-12-20 09:30:51.583723298 +0000
+++ b/constraints/func.sdc	2026-12-20 10:07:21.520891017 +0000
@@ -34,9 +34,5 @@
 set_output_delay {*}$axi_outside -max 5.1 [get_ports {scan_out[7]}]
 set_output_delay {*}$axi_outside -min 0.0 [get_ports {scan_out[7]}]
 
-# Late-change reserve on the NCO frequency register
-# The late change clamps the register's input after the select between its
-# writers, with two 16-bit comparisons against the Doppler limits and a
-# select, so in the base revision every path into the register must arrive
-# 4 ns before the period ends.
-set_max_delay 8.82 -to [get_pins -of_objects [get_cells u_tracking.u_loop_filter.freq*] -filter "name == D"]
+# The second revision uses the reserve that the base kept on the NCO
+# frequency register for its clamp, so the register has the full period.
diff -ru a/constraints/layout.sdc b/constraints/layout.sdc
--- a/constraints/layout.sdc	2026-12-20 09:30:51.583958589 +0000
+++ b/constraints/layout.sdc	2026-12-20 10:07:21.521324961 +0000
@@ -35,9 +35,5 @@
 set_output_delay {*}$axi_outside -max 5.1 [get_ports {scan_out[7]}]
 set_output_delay {*}$axi_outside -min 0.0 [get_ports {scan_out[7]}]
 
-# Late-change reserve on the NCO frequency register
-# The late change clamps the register's input after the select between its
-# writers, with two 16-bit comparisons against the Doppler limits and a
-# select, so in the base revision every path into the register must arrive
-# 4 ns before the period ends.
-set_max_delay 8.82 -to [get_pins -of_objects [get_cells u_tracking.u_loop_filter.freq*] -filter "name == D"]
+# The second revision uses the reserve that the base kept on the NCO
+# frequency register for its clamp, so the register has the full period.
