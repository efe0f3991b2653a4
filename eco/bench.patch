--- a/tb/carrier_recovery_tb.sv
+++ b/tb/carrier_recovery_tb.sv
@@ -42,8 +42,9 @@
     localparam logic [11:0] SYMBOL_COUNT = 12'h0C8;
     localparam logic [11:0] SLIP_COUNT = 12'h0CC;
 
-    // IRQ_STATUS bit of acq_done, and responses
+    // IRQ_STATUS bits of acq_done and of the clamp flag, and responses
     localparam int ACQ_DONE = 0;
+    localparam logic [31:0] CLAMP_FLAG = 32'h40;
     localparam int OKAY = 0;
     localparam int SLVERR = 2;
 
@@ -223,7 +224,7 @@
     task automatic load_case(input string name);
         string folder;
 
-        folder = "tests/cases";
+        folder = "build/eco/src/tests/cases/eco";
         void'($value$plusargs("cases=%s", folder));
         folder = {folder, "/", name, "/"};
         $readmemh({folder, "info.hex"}, info);
@@ -561,8 +562,8 @@
         table_entry(1, CONFIG, 32'h0000_0203, 32'h0000_0F03, RW);
         table_entry(2, COMMAND, 32'h0, 32'h0000_0003, WO);
         table_entry(3, STATUS, 32'h0, 32'h0000_00FF, RO);
-        table_entry(4, IRQ_STATUS, 32'h0, 32'h0000_003F, W1C);
-        table_entry(5, IRQ_ENABLE, 32'h0, 32'h0000_003F, RW);
+        table_entry(4, IRQ_STATUS, 32'h0, 32'h0000_007F, W1C);
+        table_entry(5, IRQ_ENABLE, 32'h0, 32'h0000_007F, RW);
         table_entry(6, THRESHOLD, 32'h0000_0C00, 32'h0000_FFFF, RW);
         table_entry(7, DOPPLER_LOW, 32'h8000_0000, 32'hFFFF_0000, RW);
         table_entry(8, DOPPLER_HIGH, 32'h7FFF_0000, 32'hFFFF_0000, RW);
@@ -1182,10 +1183,72 @@
         while (sample_index < start_index)
             @(posedge clk_core);
         start_acquisition();
-        follow_events(32'h07, acq_latency);
+        fork
+            follow_events(32'h07, acq_latency);
+            perform_accesses();
+        join
         check_end(32'h07);
     endtask
 
+    // The clamp flag across a reset of one domain. The case leaves the flag set, and its enable
+    // raises irq. The reset asserts after the address of a read of IRQ_STATUS is taken, the
+    // first access after the reset ends reads ID, and the next one reads IRQ_STATUS again. A
+    // core reset clears the flag and its enable, an AXI reset keeps both.
+    task automatic check_flag_across_reset(input bit core);
+        logic [31:0] data;
+        int read_response;
+        string which;
+
+        which = core ? "core" : "AXI";
+        check_register(IRQ_STATUS, CLAMP_FLAG, CLAMP_FLAG, "clamp flag before the reset");
+        write_register(IRQ_ENABLE, CLAMP_FLAG | 32'h07);
+        wait_axi_cycles(2);
+        if (irq !== 1'b1)
+            fail("irq low with the clamp flag pending and enabled");
+
+        fork
+            u_axi.read(IRQ_STATUS, data, read_response);
+            begin
+                do
+                    @(posedge clk_axi);
+                while (!(s_axi_arvalid && s_axi_arready === 1'b1));
+                #(period_ns / 3.0);
+                if (core)
+                    rst_core_n = 1'b0;
+                else
+                    rst_axi_n = 1'b0;
+                repeat (10) @(posedge clk_core);
+                if (irq !== 1'b0)
+                    fail($sformatf("irq high during the %s reset", which));
+                #(period_ns / 3.0);
+                if (core)
+                    rst_core_n = 1'b1;
+                else
+                    rst_axi_n = 1'b1;
+            end
+        join
+        if (core && (read_response != SLVERR || data !== 32'h0))
+            fail($sformatf("read of IRQ_STATUS caught by the core reset gave 0x%08h, response %0d", data, read_response));
+
+        // ID first, then the flag
+        check_id($sformatf("in the first access after the %s reset", which));
+        read_register(IRQ_STATUS, data);
+        if ((data & CLAMP_FLAG) !== (core ? 32'h0 : CLAMP_FLAG))
+            fail($sformatf("IRQ_STATUS reads 0x%08h in the access after the %s reset's ID read", data, which));
+        check_register(IRQ_ENABLE, 32'hFFFF_FFFF, core ? 32'h0 : (CLAMP_FLAG | 32'h07),
+                       $sformatf("IRQ_ENABLE after the %s reset", which));
+        wait_axi_cycles(2);
+        if (irq !== !core)
+            fail($sformatf("irq is %b after the %s reset", irq, which));
+        if (core) begin
+            shadow_reset();
+            check_settings("settings after the core reset with the clamp flag set", 12'hFFF);
+        end else begin
+            write_register(IRQ_STATUS, CLAMP_FLAG);
+            check_register(IRQ_STATUS, CLAMP_FLAG, 32'h0, "clamp flag after its clear");
+        end
+    endtask
+
     // Core reset alone, during a capture and AXI traffic
     task automatic run_reset_core();
         logic [31:0] data;
@@ -1340,6 +1403,7 @@
         start_acquisition();
         follow_events(32'h07, acq_latency);
         check_end(32'h07);
+        check_flag_across_reset(1'b1);
     endtask
 
     // AXI reset alone, during the FFT and a write
@@ -1406,6 +1470,7 @@
 
         follow_events(32'h07, acq_latency);
         check_end(32'h07);
+        check_flag_across_reset(1'b0);
         if (stall_cycles != 0)
             fail($sformatf("the sample input stalled for %0d cycles", stall_cycles));
     endtask
