# AXI slave and register file unit test: make verilator, make four_state, make negative, or make (all three)

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../../..)
BUILD := $(ROOT)/build/axi/unit
TOOLS_MK ?= $(ROOT)/tools/tools.mk
-include $(TOOLS_MK)

FILELIST := tests/unit/axi/files.f
SHELL := /bin/bash
SEED ?= 1
VERILATOR_OPTIONS := --binary --timing --assert -Wno-fatal -Wno-lint -Wno-TIMESCALEMOD -Wno-SYNCASYNCNET -Wno-ZERODLY -j 4

.PHONY: all verilator four_state negative negative-reset-sync

all: verilator four_state negative

verilator:
	mkdir -p $(BUILD)
	cd $(ROOT) && verilator $(VERILATOR_OPTIONS) --top-module tb -f $(FILELIST) -Mdir $(BUILD)/verilator \
		> $(BUILD)/verilator_build.log
	$(BUILD)/verilator/Vtb +seed=$(SEED)

# four_state_simulation comes from the tools include: file list, top module, plusargs
four_state:
	cd $(ROOT) && $(call four_state_simulation,$(FILELIST),tb,+seed=$(SEED))

# The same test on a copy whose synchronizer asserts without a clock must fail.
negative-reset-sync:
	rm -rf $(BUILD)/negative && mkdir -p $(BUILD)/negative
	cp $(ROOT)/rtl/reset_sync.v $(BUILD)/negative/reset_sync.v
	perl -0pi -e 's/always \@\(posedge clk\)\n\s*stages <= \{stages\[0\], rst_in_n\};/always \@(posedge clk or negedge rst_in_n)\n        if (!rst_in_n)\n            stages <= 2\x27b00;\n        else\n            stages <= {stages[0], 1\x27b1};/' $(BUILD)/negative/reset_sync.v
	! cmp -s $(ROOT)/rtl/reset_sync.v $(BUILD)/negative/reset_sync.v
	sed 's|^.*reset_sync\.v$$|$(BUILD)/negative/reset_sync.v|' $(ROOT)/$(FILELIST) > $(BUILD)/negative/files.f
	cd $(ROOT) && verilator $(VERILATOR_OPTIONS) --top-module tb -f $(BUILD)/negative/files.f -Mdir $(BUILD)/negative/verilator \
		> $(BUILD)/negative/verilator_build.log
	! $(BUILD)/negative/verilator/Vtb +seed=$(SEED) > $(BUILD)/negative/run.log 2>&1
	grep -q 'handshake output changed' $(BUILD)/negative/run.log
	grep -q 'never answered' $(BUILD)/negative/run.log

# Checks that no other spoil reaches, each on a spoiled copy of one RTL file that must make
# it fail with its own message and no other, and still run to its end. A check that guards
# one section's case gets a spoil that acts only on that section's addresses or data, so
# that the rest of the test runs as usual.
SPOILS := write_data start_after_reset b_without_write read_lost never_taken readies_axi b_after_axi_reset

# COMMAND write changed on its way to the core, in a bit that the register file ignores
write_data_file := axi_lite_slave.v
write_data_edit := s/assign request_data = w_data;/assign request_data = w_data ^ {aw_address == 10\x27h002, 31\x27d0};/
write_data_message := write performed as

# command flops with a synchronous reset, so that a start lives one cycle into the reset
start_after_reset_file := register_file.v
start_after_reset_edit := s/always \@\(posedge clk or negedge rst_n\) begin\n(\s*if \(!rst_n\) begin\n\s*cmd_start)/always \@(posedge clk) begin\n$$1/
start_after_reset_message := start pulse without a performed write

# B given twice for a sweep write of 0x028 beside a read of 0x004, while bready stays high
b_without_write_file := axi_lite_slave.v
b_without_write_edit := s/(wire bvalid_next = write_done \| \(s_axi_bvalid & ~b_accept\));/reg b_repeated = 1\x27b0;\n\n    always \@(posedge clk)\n        b_repeated <= b_accept;\n\n    $$1 | (b_accept & ~b_repeated & (ar_address == 10\x27h001) & (aw_address == 10\x27h00A));/
b_without_write_message := B response without a write

# no R for a read of 0x004 that a core reset caught before the register file performed it
read_lost_file := axi_lite_slave.v
read_lost_edit := s/wire rvalid_next = read_done \|/wire rvalid_next = (read_done & (acknowledge_seen | (ar_address != 10\x27h001))) |/
read_lost_message := a read taken by the fabric is never answered

# readies held low for 64 edges, once, when bready and rready rise together after a read of 0x028
never_taken_file := axi_lite_slave.v
never_taken_edit := s/(\n    always \@\(posedge clk or negedge link_rst_n\))/\n    reg [6:0] refuse_count = 7\x27d0;\n    reg refuse_done = 1\x27b0;\n    wire refuse_start = ~refuse_done & s_axi_bready & s_axi_rready & ~s_axi_bvalid & ~s_axi_rvalid & (ar_address == 10\x27h00A);\n    wire refuse = refuse_start | (refuse_count != 7\x27d0);\n\n    always \@(posedge clk) begin\n        refuse_done <= refuse_done | refuse_start;\n        refuse_count <= refuse_start ? 7\x27d64 : refuse_count - {6\x27d0, refuse};\n    end\n$$1/; s/(s_axi_(?:aw|w|ar)ready <= core_up[^;]*);/$$1 & ~refuse;/g
never_taken_message := transfer never taken after the reset

# write readies held low while bready is high after the SLVERR for the review's write of 0x0BAD
readies_axi_file := axi_lite_slave.v
readies_axi_edit := s/(s_axi_(?:aw|w)ready <= core_up[^;]*);/$$1 & ~(s_axi_bready & bresp_error & (w_data == 32\x27h0000_0BAD));/g
readies_axi_message := readies already low at the edge 5 ns after rst_axi_n falls

# one B, after the first AXI reset that catches a write to 0x030 with data below 2^21, as
# the review's writes have
b_after_axi_reset_file := axi_lite_slave.v
b_after_axi_reset_edit := s/(wire bvalid_next = write_done \| \(s_axi_bvalid & ~b_accept\));/reg late_answer = 1\x27b0;\n    reg late_done = 1\x27b0;\n\n    always \@(posedge clk) begin\n        late_answer <= ~axi_rst_n & ~late_done & (aw_address == 10\x27h00C) & (w_data[31:21] == 11\x27d0);\n        late_done <= late_done | (late_answer & axi_rst_n);\n    end\n\n    $$1 | (late_answer & axi_rst_n);/
b_after_axi_reset_message := B response after the AXI reset

.PHONY: $(addprefix negative-,$(SPOILS))

negative: negative-reset-sync $(addprefix negative-,$(SPOILS))

# The summary line shows that the run reached its end, without a time-out or an RTL assertion.
$(addprefix negative-,$(SPOILS)): negative-%:
	rm -rf $(BUILD)/negative-$* && mkdir -p $(BUILD)/negative-$*
	cp $(ROOT)/rtl/$($*_file) $(BUILD)/negative-$*/$($*_file)
	perl -0pi -e '$($*_edit)' $(BUILD)/negative-$*/$($*_file)
	! cmp -s $(ROOT)/rtl/$($*_file) $(BUILD)/negative-$*/$($*_file)
	sed 's|^rtl/$($*_file)$$|$(BUILD)/negative-$*/$($*_file)|' $(ROOT)/$(FILELIST) > $(BUILD)/negative-$*/files.f
	cd $(ROOT) && verilator $(VERILATOR_OPTIONS) --top-module tb -f $(BUILD)/negative-$*/files.f \
	    -Mdir $(BUILD)/negative-$*/verilator > $(BUILD)/negative-$*/verilator_build.log
	! $(BUILD)/negative-$*/verilator/Vtb +seed=$(SEED) > $(BUILD)/negative-$*/run.log 2>&1
	grep -q 'FAIL [0-9]* of [0-9]* checks' $(BUILD)/negative-$*/run.log
	grep -m 3 '^FAIL [0-9]* $($*_message)' $(BUILD)/negative-$*/run.log
	! grep '^FAIL [0-9]* ' $(BUILD)/negative-$*/run.log | grep -v '^FAIL [0-9]* $($*_message)'
