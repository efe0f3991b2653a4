# AXI slave and register file unit test: make verilator, make four_state, make negative, or make (all three)

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../../..)
BUILD := $(ROOT)/build/axi/unit
TOOLS_MK ?= $(ROOT)/tools/tools.mk
-include $(TOOLS_MK)

FILELIST := tests/unit/axi/files.f
SEED ?= 1
VERILATOR_OPTIONS := --binary --timing --assert -Wno-fatal -Wno-lint -Wno-TIMESCALEMOD -Wno-SYNCASYNCNET -Wno-ZERODLY -j 4

.PHONY: all verilator four_state negative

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
negative:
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
