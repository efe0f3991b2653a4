--- a/rtl/carrier_recovery.v
+++ b/rtl/carrier_recovery.v
@@ -95,6 +95,7 @@
     wire        ev_lock_gained;
     wire        ev_lock_lost;
     wire        ev_slip;
+    wire        ev_clamp;
     wire [7:0]  res_bin;
     wire [4:0]  res_rate;
     wire [31:0] res_peak;
@@ -206,6 +207,7 @@
         .ev_lock_gained     (ev_lock_gained),
         .ev_lock_lost       (ev_lock_lost),
         .ev_slip            (ev_slip),
+        .ev_clamp           (ev_clamp),
         .res_bin            (res_bin),
         .res_rate           (res_rate),
         .res_peak           (res_peak),
@@ -557,6 +559,7 @@
         .ev_lock_gained     (ev_lock_gained),
         .ev_lock_lost       (ev_lock_lost),
         .ev_slip            (ev_slip),
+        .ev_clamp           (ev_clamp),
         .st_lock            (st_lock)
     );
 
--- a/rtl/frequency_clamp.v
+++ b/rtl/frequency_clamp.v
@@ -0,0 +1,41 @@
+// Clamp of the NCO frequency register's input to the Doppler window
+//
+// The selected writer's sum is taken as an exact 33-bit value: its low 32 bits are freq_next,
+// and its sign comes from the operands' signs, because two operands of opposite sign cannot
+// overflow and two of equal sign give their own sign. Bits 32:16 of that value are compared
+// with the 16-bit limits, and a value outside the window is replaced by the nearer limit.
+// A window with DOPPLER_LOW above DOPPLER_HIGH turns the clamp off, and freq_next wraps.
+
+module frequency_clamp (
+    input  wire        step,
+    input  wire        handoff,
+    input  wire        c8_valid,
+    input  wire [31:0] freq_next,
+    input  wire        freq_sign,
+    input  wire        rate_sign,
+    input  wire        freq_step_sign,
+    input  wire        handoff_sum_sign,
+    input  wire [15:0] doppler_low,
+    input  wire [15:0] doppler_high,
+    output wire [31:0] clamped,
+    output wire        clamp_event
+);
+
+    // Sign of the exact sum
+    wire addend_sign = c8_valid ? freq_step_sign : rate_sign;
+    wire loop_sign = (freq_sign == addend_sign) ? freq_sign : freq_next[31];
+    wire exact_sign = handoff ? handoff_sum_sign : loop_sign;
+
+    // Window tests on bits 32:16
+    wire signed [16:0] top = {exact_sign, freq_next[31:16]};
+    wire signed [16:0] low = {doppler_low[15], doppler_low};
+    wire signed [16:0] high = {doppler_high[15], doppler_high};
+
+    wire enabled = $signed(doppler_low) <= $signed(doppler_high);
+    wire below = enabled && (top < low);
+    wire above = enabled && (top > high);
+
+    assign clamped = below ? {doppler_low, 16'h0000} : (above ? {doppler_high, 16'hFFFF} : freq_next);
+    assign clamp_event = step && (below || above);
+
+endmodule
--- a/rtl/loop_filter.v
+++ b/rtl/loop_filter.v
@@ -31,7 +31,8 @@
     output reg  [31:0]        freq,
     output reg  [31:0]        rate,
     output reg  [31:0]        correction,
-    output wire               busy
+    output wire               busy,
+    output wire               clamp_event
 );
 
     localparam signed [32:0] ACC_HALF = 33'sd2048;
@@ -94,6 +95,7 @@
     // are steady long before they are used, so they are registered here to keep
     // the wire out of the paths into the frequency register and the multipliers.
     reg        [31:0] handoff_sum;
+    reg               handoff_sum_sign;
     reg        [31:0] handoff_rate_local;
     reg signed [15:0] fll_gain_acc_local;
     reg signed [15:0] fll_gain_vel_local;
@@ -101,8 +103,11 @@
     reg signed [15:0] pll_gain_vel_local;
     reg signed [15:0] pll_gain_phase_local;
 
+    wire       [31:0] handoff_total = handoff_freq + handoff_rate;
+
     always @(posedge clk) begin
-        handoff_sum <= handoff_freq + handoff_rate;
+        handoff_sum <= handoff_total;
+        handoff_sum_sign <= (handoff_freq[31] == handoff_rate[31]) ? handoff_freq[31] : handoff_total[31];
         handoff_rate_local <= handoff_rate;
         fll_gain_acc_local <= fll_gain_acc;
         fll_gain_vel_local <= fll_gain_vel;
@@ -144,6 +149,24 @@
     wire [31:0] freq_loaded = freq + c8_freq_step;
     wire [31:0] freq_next = handoff ? handoff_sum : (c8_valid ? freq_loaded : freq_advanced);
 
+    // Clamp to the Doppler window
+    wire [31:0] freq_clamped;
+
+    frequency_clamp u_frequency_clamp (
+        .step             (step),
+        .handoff          (handoff),
+        .c8_valid         (c8_valid),
+        .freq_next        (freq_next),
+        .freq_sign        (freq[31]),
+        .rate_sign        (rate[31]),
+        .freq_step_sign   (c8_freq_step[31]),
+        .handoff_sum_sign (handoff_sum_sign),
+        .doppler_low      (doppler_low),
+        .doppler_high     (doppler_high),
+        .clamped          (freq_clamped),
+        .clamp_event      (clamp_event)
+    );
+
     assign busy = c4_valid || c5_valid || c6_valid || c7_valid || c8_valid;
 
     // Valid chain
@@ -228,7 +251,7 @@
             rate <= 32'd0;
             correction <= 32'd0;
         end else if (step) begin
-            freq <= freq_next;
+            freq <= freq_clamped;
             if (handoff) begin
                 rate <= handoff_rate_local;
                 correction <= 32'd0;
--- a/rtl/register_file.v
+++ b/rtl/register_file.v
@@ -58,6 +58,7 @@
     input  wire        ev_lock_gained,
     input  wire        ev_lock_lost,
     input  wire        ev_slip,
+    input  wire        ev_clamp,
 
     input  wire [7:0]  res_bin,
     input  wire [4:0]  res_rate,
@@ -117,7 +118,7 @@
     localparam [9:0] ADDR_SYMBOL_COUNT    = 10'h032;
     localparam [9:0] ADDR_SLIP_COUNT      = 10'h033;
 
-    localparam [31:0] ID_VALUE = 32'h4352_0001;
+    localparam [31:0] ID_VALUE = 32'h4352_0002;
 
     // reset values
     localparam [3:0]  RESET_POWER_GAIN     = 4'd2;
@@ -162,10 +163,10 @@
     wire write_enable = execute & request_write;
 
     // sticky events and enables
-    reg [5:0] irq_status;
-    reg [5:0] irq_enable;
+    reg [6:0] irq_status;
+    reg [6:0] irq_enable;
 
-    wire [5:0] events = {ev_slip, ev_lock_lost, ev_lock_gained, ev_residual_fail, ev_acq_fail, ev_acq_done};
+    wire [6:0] events = {ev_clamp, ev_slip, ev_lock_lost, ev_lock_gained, ev_residual_fail, ev_acq_fail, ev_acq_done};
 
     // read view and access rules
     reg [31:0] read_value;
@@ -187,8 +188,8 @@
                 read_value = {24'd0, st_busy, st_pll, st_fll, st_lock, st_phase};
                 writable = 1'b0;
             end
-            ADDR_IRQ_STATUS:      read_value = {26'd0, irq_status};
-            ADDR_IRQ_ENABLE:      read_value = {26'd0, irq_enable};
+            ADDR_IRQ_STATUS:      read_value = {26'd0, irq_status[5:0]};
+            ADDR_IRQ_ENABLE:      read_value = {26'd0, irq_enable[5:0]};
             ADDR_THRESHOLD:       read_value = {16'd0, cfg_threshold};
             ADDR_DOPPLER_LOW:     read_value = {doppler_low, 16'd0};
             ADDR_DOPPLER_HIGH:    read_value = {doppler_high, 16'd0};
@@ -229,6 +230,10 @@
                 endcase
             end
         endcase
+
+        // clamp flag and its enable
+        read_value[6] = read_value[6] | ((request_address == ADDR_IRQ_STATUS) & irq_status[6])
+                        | ((request_address == ADDR_IRQ_ENABLE) & irq_enable[6]);
     end
 
     // response, valid while acknowledge is high
@@ -247,7 +252,7 @@
             cfg_fourth_power <= 1'b1;
             cfg_auto_restart <= 1'b1;
             cfg_power_gain <= RESET_POWER_GAIN;
-            irq_enable <= 6'd0;
+            irq_enable <= 7'd0;
             cfg_threshold <= RESET_THRESHOLD;
             cfg_rate_base <= RESET_RATE_BASE;
             cfg_rate_step <= RESET_RATE_STEP;
@@ -270,7 +275,7 @@
                     cfg_auto_restart <= write_value[1];
                     cfg_power_gain <= write_value[11:8];
                 end
-                ADDR_IRQ_ENABLE:     irq_enable <= write_value[5:0];
+                ADDR_IRQ_ENABLE:     irq_enable <= write_value[6:0];
                 ADDR_THRESHOLD:      cfg_threshold <= write_value[15:0];
                 ADDR_RATE_BASE:      cfg_rate_base <= write_value[15:0];
                 ADDR_RATE_STEP:      cfg_rate_step <= write_value[15:0];
@@ -321,7 +326,7 @@
     // commands and interrupt status
     wire command_write = write_enable & (request_address == ADDR_COMMAND) & request_strobe[0];
     wire status_write = write_enable & (request_address == ADDR_IRQ_STATUS) & request_strobe[0];
-    wire [5:0] irq_clear = status_write ? request_data[5:0] : 6'd0;
+    wire [6:0] irq_clear = status_write ? request_data[6:0] : 7'd0;
 
     // An event in the same cycle as a write-1-to-clear of its bit keeps the bit set, so no
     // event is lost to a clear that was meant for an earlier one.
@@ -329,7 +334,7 @@
         if (!rst_n) begin
             cmd_start <= 1'b0;
             cmd_abort <= 1'b0;
-            irq_status <= 6'd0;
+            irq_status <= 7'd0;
         end else begin
             cmd_start <= command_write & request_data[0] & ~request_data[1];
             cmd_abort <= command_write & request_data[1];
--- a/rtl/tracking.v
+++ b/rtl/tracking.v
@@ -76,6 +76,7 @@
     output wire        ev_lock_gained,
     output wire        ev_lock_lost,
     output wire        ev_slip,
+    output wire        ev_clamp,
     output wire        st_lock
 );
 
@@ -438,7 +439,8 @@
         .freq               (nco_freq),
         .rate               (nco_rate),
         .correction         (correction),
-        .busy               (filter_busy)
+        .busy               (filter_busy),
+        .clamp_event        (ev_clamp)
     );
 
     lock_detector u_lock_detector (
