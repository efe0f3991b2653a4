--- a/tests/unit/axi/Makefile
+++ b/tests/unit/axi/Makefile
@@ -8,7 +8,10 @@
 FILELIST := tests/unit/axi/files.f
 SHELL := /bin/bash
 SEED ?= 1
-VERILATOR_OPTIONS := --binary --timing --assert -Wno-fatal -Wno-lint -Wno-TIMESCALEMOD -Wno-SYNCASYNCNET -Wno-ZERODLY -j 4
+# The simulator's split of long functions loses the sync variable of a fork in this testbench
+# (a C++ compile error), so long functions stay whole.
+VERILATOR_OPTIONS := --binary --timing --assert -Wno-fatal -Wno-lint -Wno-TIMESCALEMOD -Wno-SYNCASYNCNET -Wno-ZERODLY -j 4 \
+	--output-split-cfuncs 0
 
 .PHONY: all verilator four_state negative negative-reset-sync
 
--- a/tests/unit/axi/tb.sv
+++ b/tests/unit/axi/tb.sv
@@ -47,7 +47,7 @@
     reg         st_fll = 1'b0;
     reg         st_pll = 1'b0;
     reg         st_busy = 1'b0;
-    reg  [5:0]  events = 6'd0;
+    reg  [6:0]  events = 7'd0;
     reg  [7:0]  res_bin = 8'd0;
     reg  [4:0]  res_rate = 5'd0;
     reg  [31:0] res_peak = 32'd0;
@@ -195,6 +195,7 @@
         .ev_lock_gained     (events[3]),
         .ev_lock_lost       (events[4]),
         .ev_slip            (events[5]),
+        .ev_clamp           (events[6]),
         .res_bin            (res_bin),
         .res_rate           (res_rate),
         .res_peak           (res_peak),
@@ -229,7 +230,7 @@
     localparam [1:0] SLVERR = 2'b10;
 
     // ID of this revision
-    localparam [31:0] ID_VALUE = 32'h4352_0001;
+    localparam [31:0] ID_VALUE = 32'h4352_0002;
 
     integer failures = 0;
     integer checks = 0;
@@ -251,7 +252,7 @@
 
     initial begin
         rw_address[0] = 12'h004;  rw_reset[0] = 32'h0000_0203;  rw_mask[0] = 32'h0000_0F03;
-        rw_address[1] = 12'h014;  rw_reset[1] = 32'h0000_0000;  rw_mask[1] = 32'h0000_003F;
+        rw_address[1] = 12'h014;  rw_reset[1] = 32'h0000_0000;  rw_mask[1] = 32'h0000_007F;
         rw_address[2] = 12'h018;  rw_reset[2] = 32'h0000_0C00;  rw_mask[2] = 32'h0000_FFFF;
         rw_address[3] = 12'h01C;  rw_reset[3] = 32'h8000_0000;  rw_mask[3] = 32'hFFFF_0000;
         rw_address[4] = 12'h020;  rw_reset[4] = 32'h7FFF_0000;  rw_mask[4] = 32'hFFFF_0000;
@@ -289,7 +290,7 @@
     function automatic [31:0] cfg_view(input integer index);
         case (index)
             0: cfg_view = {20'd0, cfg_power_gain, 6'd0, cfg_auto_restart, cfg_fourth_power};
-            1: cfg_view = {26'd0, u_registers.irq_enable};
+            1: cfg_view = {25'd0, u_registers.irq_enable};
             2: cfg_view = {16'd0, cfg_threshold};
             3: cfg_view = {doppler_low, 16'd0};
             4: cfg_view = {doppler_high, 16'd0};
@@ -770,19 +771,19 @@
 
     task automatic test_interrupts;
         integer latency;
-        write_expect(12'h014, 32'h0000_003F, 4'hF, OKAY);
-        shadow_write(12'h014, 32'h0000_003F, 4'hF);
+        write_expect(12'h014, 32'h0000_007F, 4'hF, OKAY);
+        shadow_write(12'h014, 32'h0000_007F, 4'hF);
         read_expect(12'h010, 32'd0, OKAY);
         check(irq === 1'b0, "irq with nothing pending");
 
         // each event sets its bit, and irq follows within three core cycles
-        for (int bit_index = 0; bit_index < 6; bit_index++) begin
+        for (int bit_index = 0; bit_index < 7; bit_index++) begin
             @(posedge clk_core);
             #1;
-            events = 6'd1 << bit_index;
+            events = 7'd1 << bit_index;
             @(posedge clk_core);
             #1;
-            events = 6'd0;
+            events = 7'd0;
             latency = 0;
             while (irq !== 1'b1 && latency < 8) begin
                 @(posedge clk_core);
@@ -802,43 +803,43 @@
         shadow_write(12'h014, 32'h0000_0001, 4'hF);
         @(posedge clk_core);
         #1;
-        events = 6'h3E;
+        events = 7'h7E;
         @(posedge clk_core);
         #1;
-        events = 6'd0;
+        events = 7'd0;
         axi_wait(3);
         check(irq === 1'b0, "irq from a masked event");
-        read_expect(12'h010, 32'h0000_003E, OKAY);
+        read_expect(12'h010, 32'h0000_007E, OKAY);
 
         // bits written 0 and writes without byte 0 leave the status alone
         write_expect(12'h010, 32'h0000_0006, 4'hE, OKAY);
-        read_expect(12'h010, 32'h0000_003E, OKAY);
+        read_expect(12'h010, 32'h0000_007E, OKAY);
         write_expect(12'h010, 32'h0000_0006, 4'h1, OKAY);
-        read_expect(12'h010, 32'h0000_0038, OKAY);
+        read_expect(12'h010, 32'h0000_0078, OKAY);
 
         // an event in the same cycle as the clear of its bit wins
         fork
-            write_expect(12'h010, 32'h0000_0038, 4'h1, OKAY);
+            write_expect(12'h010, 32'h0000_0078, 4'h1, OKAY);
             begin
                 wait (u_registers.execute === 1'b1);
                 #1;
-                events = 6'h08;
+                events = 7'h48;
                 @(posedge clk_core);
                 #1;
-                events = 6'd0;
+                events = 7'd0;
             end
         join
-        read_expect(12'h010, 32'h0000_0008, OKAY);
+        read_expect(12'h010, 32'h0000_0048, OKAY);
         write_expect(12'h010, 32'h0000_00FF, 4'hF, OKAY);
         read_expect(12'h010, 32'h0000_0000, OKAY);
 
         // enable of a pending bit raises irq
         @(posedge clk_core);
         #1;
-        events = 6'h20;
+        events = 7'h60;
         @(posedge clk_core);
         #1;
-        events = 6'd0;
+        events = 7'd0;
         axi_wait(3);
         check(irq === 1'b0, "irq before enable");
         write_expect(12'h014, 32'h0000_0020, 4'h1, OKAY);
@@ -850,6 +851,17 @@
         check(irq === 1'b0, "irq after the clear");
     endtask
 
+    // the clamp flag alone, pending until it is enabled
+    task automatic test_clamp_flag_enable;
+        write_expect(12'h014, 32'h0000_0040, 4'h1, OKAY);
+        shadow_write(12'h014, 32'h0000_0040, 4'h1);
+        axi_wait(1);
+        check(irq === 1'b1, "irq after enable of the pending clamp flag");
+        write_expect(12'h010, 32'h0000_0040, 4'h1, OKAY);
+        axi_wait(1);
+        check(irq === 1'b0, "irq after the clear of the clamp flag");
+    endtask
+
     task automatic test_back_pressure;
         reg [1:0] response;
         reg [31:0] data;
@@ -1179,6 +1191,42 @@
         read_expect(12'h018, shadow[2], OKAY);
     endtask
 
+    // The clamp flag and its enable keep their values through an AXI reset, with a read of
+    // the flag in flight, and clear in a core reset. Each reset is followed by a read in the
+    // first cycle after it ends.
+    task automatic test_clamp_flag_resets;
+        write_expect(12'h014, 32'h0000_0040, 4'h1, OKAY);
+        shadow_write(12'h014, 32'h0000_0040, 4'h1);
+        @(posedge clk_core);
+        #1;
+        events = 7'h40;
+        @(posedge clk_core);
+        #1;
+        events = 7'd0;
+        axi_wait(2);
+        check(irq === 1'b1, "irq from the clamp flag");
+
+        send_ar(12'h010, 0);
+        @(posedge clk_axi);
+        #2;
+        rst_axi_n = 1'b0;
+        axi_wait(3);
+        rst_axi_n = 1'b1;
+        read_expect(12'h010, 32'h0000_0040, OKAY);
+        read_expect(12'h014, 32'h0000_0040, OKAY);
+        axi_wait(1);
+        check(irq === 1'b1, "irq after an AXI reset with the clamp flag pending");
+
+        axi_wait(2);
+        rst_core_n = 1'b0;
+        axi_wait(3);
+        rst_core_n = 1'b1;
+        shadow_reset();
+        read_expect(12'h010, 32'h0000_0000, OKAY);
+        read_expect(12'h014, 32'h0000_0000, OKAY);
+        check(irq === 1'b0, "irq after a core reset that cleared the clamp flag");
+    endtask
+
     // An AXI reset alone keeps every core register. A write caught by it is either performed
     // once or not at all.
     task automatic test_axi_reset_write(input integer delay, input bit is_command);
@@ -1461,6 +1509,7 @@
         test_command();
         $display("SECTION interrupts");
         test_interrupts();
+        test_clamp_flag_enable();
         $display("SECTION back_pressure");
         test_back_pressure();
         $display("SECTION read_with_write");
@@ -1508,6 +1557,9 @@
             read_all_rw("after an AXI reset");
         end
 
+        $display("SECTION clamp_flag_resets");
+        test_clamp_flag_resets();
+
         $display("SECTION review");
         test_review_core();
         for (int edge_index = 0; edge_index < 3; edge_index++)
--- a/tests/unit/clamp/Makefile
+++ b/tests/unit/clamp/Makefile
@@ -0,0 +1,41 @@
+# Frequency clamp unit test: make verilator, make four_state, make negative, or make (all three)
+
+ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../../..)
+BUILD ?= $(ROOT)/build/clamp/unit
+TOOLS_MK ?= $(ROOT)/tools/tools.mk
+-include $(TOOLS_MK)
+
+FILELIST := tests/unit/clamp/clamp.f
+VECTORS := $(BUILD)/vectors.hex
+
+.PHONY: all verilator four_state negative
+
+all: verilator four_state negative
+
+$(VECTORS): make_vectors.py $(ROOT)/model/tracking.py
+	mkdir -p $(BUILD)
+	python3 make_vectors.py $@ > $(BUILD)/vectors.txt
+	cat $(BUILD)/vectors.txt
+
+verilator: $(VECTORS)
+	cd $(ROOT) && verilator --binary -Wno-fatal --top-module tb -f $(FILELIST) -Mdir $(BUILD)/verilator \
+		> $(BUILD)/verilator_build.log
+	$(BUILD)/verilator/Vtb +vectors=$(VECTORS) +count=$$(wc -l < $(VECTORS)) | tee $(BUILD)/verilator.log
+	grep -qx 'PASS frequency clamp unit test' $(BUILD)/verilator.log
+
+# four_state_simulation comes from the tools include: file list, top module, plusargs
+four_state: $(VECTORS)
+	cd $(ROOT) && $(call four_state_simulation,$(FILELIST),tb,+vectors=$(VECTORS) +count=$$(wc -l < $(VECTORS))) \
+		| tee $(BUILD)/four_state.log
+	grep -qx 'PASS frequency clamp unit test' $(BUILD)/four_state.log
+
+# The same test on a copy that takes the sum's sign from freq_next alone must fail.
+negative: $(VECTORS)
+	rm -rf $(BUILD)/negative && mkdir -p $(BUILD)/negative
+	sed 's/wire exact_sign = .*/wire exact_sign = freq_next[31];/' $(ROOT)/rtl/frequency_clamp.v > $(BUILD)/negative/frequency_clamp.v
+	! cmp -s $(ROOT)/rtl/frequency_clamp.v $(BUILD)/negative/frequency_clamp.v
+	printf '%s\n' $(BUILD)/negative/frequency_clamp.v tests/unit/clamp/clamp_tb.v > $(BUILD)/negative/clamp.f
+	cd $(ROOT) && verilator --binary -Wno-fatal --top-module tb -f $(BUILD)/negative/clamp.f -Mdir $(BUILD)/negative/verilator \
+		> $(BUILD)/negative/verilator_build.log
+	$(BUILD)/negative/verilator/Vtb +vectors=$(VECTORS) +count=$$(wc -l < $(VECTORS)) > $(BUILD)/negative/run.log
+	grep -qx 'FAIL frequency clamp unit test' $(BUILD)/negative/run.log
--- a/tests/unit/clamp/clamp.f
+++ b/tests/unit/clamp/clamp.f
@@ -0,0 +1,2 @@
+rtl/frequency_clamp.v
+tests/unit/clamp/clamp_tb.v
--- a/tests/unit/clamp/clamp_tb.v
+++ b/tests/unit/clamp/clamp_tb.v
@@ -0,0 +1,68 @@
+// Frequency clamp unit testbench: applies each vector and compares the word and the event
+
+module tb;
+
+    localparam MAXIMUM_VECTORS = 65536;
+
+    reg  [103:0] vectors [0:MAXIMUM_VECTORS - 1];
+    reg  [8*256-1:0] file;
+    integer      count;
+    integer      index;
+    integer      failures;
+    integer      clamped;
+    integer      events;
+
+    reg  [7:0]   flags;
+    reg  [31:0]  freq_next;
+    reg  [15:0]  doppler_low;
+    reg  [15:0]  doppler_high;
+    reg  [31:0]  expected;
+    wire [31:0]  word;
+    wire         clamp_event;
+
+    frequency_clamp dut (
+        .step             (flags[0]),
+        .handoff          (flags[1]),
+        .c8_valid         (flags[2]),
+        .freq_next        (freq_next),
+        .freq_sign        (flags[3]),
+        .rate_sign        (flags[4]),
+        .freq_step_sign   (flags[5]),
+        .handoff_sum_sign (flags[6]),
+        .doppler_low      (doppler_low),
+        .doppler_high     (doppler_high),
+        .clamped          (word),
+        .clamp_event      (clamp_event)
+    );
+
+    initial begin
+        if (!$value$plusargs("vectors=%s", file)) begin
+            $display("FAIL no +vectors");
+            $finish;
+        end
+        if (!$value$plusargs("count=%d", count))
+            count = 0;
+        $readmemh(file, vectors);
+        failures = 0;
+        clamped = 0;
+        events = 0;
+        for (index = 0; index < count; index = index + 1) begin
+            {flags, freq_next, doppler_low, doppler_high, expected} = vectors[index];
+            #1;
+            if (word !== expected || clamp_event !== flags[7]) begin
+                failures = failures + 1;
+                if (failures <= 10)
+                    $display("vector %0d: word %h event %b, model %h %b", index, word, clamp_event, expected, flags[7]);
+            end
+            clamped = clamped + (word !== freq_next);
+            events = events + (clamp_event === 1'b1);
+        end
+        $display("%0d vectors, %0d clamped, %0d events, %0d failures", count, clamped, events, failures);
+        if (failures == 0 && count > 0)
+            $display("PASS frequency clamp unit test");
+        else
+            $display("FAIL frequency clamp unit test");
+        $finish;
+    end
+
+endmodule
--- a/tests/unit/clamp/make_vectors.py
+++ b/tests/unit/clamp/make_vectors.py
@@ -0,0 +1,107 @@
+#!/usr/bin/env python3
+"""Input and expected output vectors of frequency_clamp, from the reference model's clamp."""
+
+import argparse
+import os
+import random
+import sys
+
+sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", ".."))
+
+from model import tracking  # noqa: E402
+
+WORD = 1 << 32
+WRITERS = ("advance", "load", "handoff")
+
+# Windows as bits 31:16 of DOPPLER_LOW and DOPPLER_HIGH
+WINDOWS = {
+    "positive": (0x2666, 0x3851),
+    "around_zero": (0xE666, 0x1999),
+    "negative": (0x9000, 0xC000),
+    "single": (0x1234, 0x1234),
+    "reset": (0x8000, 0x7FFF),
+    "low_above_high": (0x3000, 0x1000),
+    "low_above_high_by_one": (0x0001, 0x0000),
+}
+
+
+def signed32(value):
+    value %= WORD
+    return value - WORD if value >= WORD // 2 else value
+
+
+def vector(writer, a, b, window, step, rng):
+    """One line: flags (7:0), freq_next, low, high and the expected word."""
+    low, high = window
+    exact = signed32(a) + signed32(b)
+    word, clamped = tracking.clamp_frequency(exact, *tracking.doppler_window(
+        {"doppler_low": low << 16, "doppler_high": high << 16}))
+    freq_next = exact % WORD
+    noise = [rng.randrange(2) for _ in range(4)]
+    freq_sign = (a >> 31) & 1
+    addend_sign = (b >> 31) & 1
+    flags = {
+        "step": step,
+        "handoff": int(writer == "handoff"),
+        "c8_valid": int(writer == "load") if writer != "handoff" else noise[0],
+        "freq_sign": freq_sign if writer != "handoff" else noise[1],
+        "rate_sign": addend_sign if writer == "advance" else noise[2],
+        "freq_step_sign": addend_sign if writer == "load" else noise[3],
+        "handoff_sum_sign": int(exact < 0) if writer == "handoff" else rng.randrange(2),
+        "event": int(step and clamped),
+    }
+    bits = 0
+    for position, name in enumerate(("step", "handoff", "c8_valid", "freq_sign", "rate_sign",
+                                     "freq_step_sign", "handoff_sum_sign", "event")):
+        bits |= flags[name] << position
+    return (bits << 96) | (freq_next << 64) | (low << 48) | (high << 32) | word, clamped
+
+
+def operands(target, rng):
+    """Two words whose exact sum is target, of any signs that allow it."""
+    least = max(-(1 << 31), target - (1 << 31) + 1)
+    most = min((1 << 31) - 1, target + (1 << 31))
+    a = rng.randint(least, most)
+    return a % WORD, (target - a) % WORD
+
+
+def targets(window):
+    """Sums at and around both limits, far outside them, and past 32 bits both ways."""
+    low, high = (tracking.wrap(value, 16) for value in window)
+    edges = [low << 16, (low << 16) - 1, (high << 16) + 0xFFFF, (high << 16) + 0x10000,
+             ((low + high) // 2) << 16, (1 << 31) - 1, -(1 << 31)]
+    beyond = [(1 << 31) + 5, (1 << 32) - 2, -(1 << 31) - 1, -(1 << 32) + 1, (1 << 31) + (high << 16)]
+    return edges + beyond
+
+
+def main():
+    parser = argparse.ArgumentParser(description=__doc__)
+    parser.add_argument("file")
+    parser.add_argument("--random", type=int, default=1500)
+    arguments = parser.parse_args()
+    rng = random.Random(29)
+    lines = []
+    clamps = {"below": 0, "above": 0, "inside": 0}
+    for name, window in WINDOWS.items():
+        for writer in WRITERS:
+            for target in targets(window):
+                for step in (1, 0):
+                    a, b = operands(target, rng)
+                    line, clamped = vector(writer, a, b, window, step, rng)
+                    lines.append(line)
+            for _ in range(arguments.random):
+                a, b = rng.randrange(WORD), rng.randrange(WORD)
+                line, clamped = vector(writer, a, b, window, rng.randrange(4) != 0, rng)
+                lines.append(line)
+                exact = signed32(a) + signed32(b)
+                if clamped:
+                    clamps["below" if exact < tracking.wrap(window[0], 16) << 16 else "above"] += 1
+                else:
+                    clamps["inside"] += 1
+    with open(arguments.file, "w") as handle:
+        handle.write("".join("%026x\n" % line for line in lines))
+    print("%d vectors, random ones %s" % (len(lines), clamps))
+
+
+if __name__ == "__main__":
+    main()
--- a/tests/unit/tracking/check.py
+++ b/tests/unit/tracking/check.py
@@ -8,7 +8,7 @@
 sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", ".."))
 
 from model import tracking  # noqa: E402
-from make_signal import CASES, gain_config, handoff_words, signal  # noqa: E402
+from make_signal import CASES, WINDOW, gain_config, handoff_words, signal  # noqa: E402
 
 LOOP_CYCLES = 9
 WORD = 1 << 32
@@ -40,7 +40,7 @@
 
 
 def new_segment():
-    return {"R": [], "S": [], "L": [], "E": [], "T": {}, "F": [], "V": [], "N": []}
+    return {"R": [], "S": [], "L": [], "E": [], "T": {}, "F": [], "V": [], "N": [], "C": []}
 
 
 def signed32(value):
@@ -108,6 +108,8 @@
         for name in ("lock_gained", "lock_lost", "slip"):
             if name in out:
                 expected["E"].append((name, step))
+        if "clamp" in out:
+            expected["C"].append([step])
         if step >= case["trace_from"]:
             expected["T"][step] = state
     return expected
@@ -193,9 +195,11 @@
         total = signed32(rate_next) + values["c5_vel_step"]
         step_word = limit32(total) if case["steady_angles"] else total % WORD
         saturated += step_word != total % WORD
-        if words[load][0] != (words[load - 1][0] + step_word) % WORD:
-            failures.append("load at step %d: freq %d, freq before + rate_next + vel_step = %d"
-                            % (load, words[load][0], (words[load - 1][0] + step_word) % WORD))
+        loaded, _ = tracking.clamp_frequency(signed32(words[load - 1][0]) + signed32(step_word),
+                                             *tracking.doppler_window(WINDOW))
+        if words[load][0] != loaded:
+            failures.append("load at step %d: freq %d, freq before + rate_next + vel_step, clamped = %d"
+                            % (load, words[load][0], loaded))
         checked += 1
     print("  load sums: %d loads, %d with a saturated frequency step" % (checked, saturated))
     return checked, saturated
@@ -254,6 +258,7 @@
     compare_records(simulated, expected, "S", "symbols", failures, empty=hold)
     compare_records(simulated, expected, "F", "NCO words", failures)
     compare_records(simulated, expected, "V", "DUMP_LEVEL writes", failures, empty=not expected["V"])
+    compare_records(simulated, expected, "C", "clamp events", failures, empty=not expected["C"])
     if hold:
         check_hold(simulated, failures)
 
--- a/tests/unit/tracking/make_signal.py
+++ b/tests/unit/tracking/make_signal.py
@@ -13,6 +13,9 @@
 
 SAMPLE_LIMIT = 32767
 
+# The second revision clamps the frequency word to the Doppler window that the testbench writes
+WINDOW = {"doppler_low": 0xA5C30000, "doppler_high": 0x3C5A0000}
+
 # 10-sample symbols of amplitude 8000, chirping at 2 FFT bins (of 256) per 256-sample
 # segment, handed off a quarter bin high with the rate 10% low.
 FREQUENCY_STEP = 0.004
@@ -86,9 +89,12 @@
     "end": dict(BASE, seed=29, length=9000, pll_from=150, handoffs=[(200, None), (3500, None), (6000, None)],
                 ends=[(3015, 40), (5600, 300)], gap_from=4000),
     # PLL from dump P = 65,761, beyond the 16 bits of a dump count. The loop registers are traced
-    # from dump 65,400 on, across dump 65,536 and P.
+    # from dump 65,400 on, across dump 65,536 and P. The chirp is 32 times slower than in the
+    # other cases, because at the full chirp the carrier leaves WINDOW after about 27,000 samples
+    # and the clamped loop never locks.
     "pll_far": dict(BASE, seed=31, length=100 + (PLL_FAR + 240) * 10, pll_from=PLL_FAR,
-                    handoffs=[(100, None)], gap_from=100 + (PLL_FAR - 40) * 10, trace_from=65400 * 10),
+                    handoffs=[(100, None)], gap_from=100 + (PLL_FAR - 40) * 10, trace_from=65400 * 10,
+                    chirp=BASE["chirp"] / 32),
 }
 
 
@@ -97,6 +103,7 @@
     cfg = dict(zip(names, (gain & 0xFFFF for gain in case["gains"])))
     cfg["dump_length"] = case["dump_length"]
     cfg["symbol_shift"] = case["symbol_shift"]
+    cfg.update(WINDOW, revision="eco")
     return cfg
 
 
--- a/tests/unit/tracking/tracking.f
+++ b/tests/unit/tracking/tracking.f
@@ -6,5 +6,6 @@
 rtl/frequency_detector.v
 rtl/loop_discriminator.v
 rtl/loop_filter.v
+rtl/frequency_clamp.v
 rtl/lock_detector.v
 tests/unit/tracking/tracking_tb.v
--- a/tests/unit/tracking/tracking_tb.v
+++ b/tests/unit/tracking/tracking_tb.v
@@ -52,6 +52,7 @@
     wire        ev_lock_gained;
     wire        ev_lock_lost;
     wire        ev_slip;
+    wire        ev_clamp;
     wire        st_lock;
 
     reg  [55:0] stimulus [0:MAXIMUM_CYCLES - 1];
@@ -78,6 +79,7 @@
     reg         stepped;
     reg         load_seen;
     reg         level_written;
+    reg         clamp_seen;
     integer     load_steps;
     integer     load_cycles;
 
@@ -137,6 +139,7 @@
         .ev_lock_gained     (ev_lock_gained),
         .ev_lock_lost       (ev_lock_lost),
         .ev_slip            (ev_slip),
+        .ev_clamp           (ev_clamp),
         .st_lock            (st_lock)
     );
 
@@ -234,6 +237,7 @@
         level_written <= dut.step && !dut.handoff && dut.u_loop_discriminator.c1_valid
                          && dut.u_loop_discriminator.block_last;
         stepped <= dut.step;
+        clamp_seen <= ev_clamp;
         load_seen <= dut.step && dut.u_loop_filter.c8_valid;
         if (dut.step && dut.handoff)
             steps <= 0;
@@ -253,7 +257,7 @@
     always @(posedge clk) begin
         if (rst_n && ^{rot_valid, rot_dump_start, rot_dump, rot_hold, dump_level, doppler_low, doppler_high, trk_dump, trk_loaded, trk_ended, dem_valid, dem_lock, dem_slip,
                        nco_freq, nco_rate, symbol_count, slip_count, ev_lock_gained, ev_lock_lost, ev_slip,
-                       st_lock} === 1'bx) begin
+                       ev_clamp, st_lock} === 1'bx) begin
             $fdisplay(log, "X %0d", cycle);
             $error("unknown control output in cycle %0d", cycle);
         end
@@ -281,6 +285,8 @@
             $fdisplay(log, "E lock_lost %0d", steps);
         if (ev_slip)
             $fdisplay(log, "E slip %0d", steps);
+        if (clamp_seen)
+            $fdisplay(log, "C %0d", steps);
         if (stepped && steps >= trace_from && (dut.symbol_valid || dut.u_loop_discriminator.c1_valid || dut.u_loop_discriminator.c2_valid
                         || dut.loop_valid || dut.u_loop_filter.c4_valid || dut.u_loop_filter.c5_valid
                         || dut.u_loop_filter.c6_valid || dut.u_loop_filter.c7_valid || dut.u_loop_filter.c8_valid))
