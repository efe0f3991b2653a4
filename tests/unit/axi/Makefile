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
# it fail with its own message and no other: RTL file, substitution, message.
SPOILS := write_data start_after_reset

write_data := axi_lite_slave.v~s/assign request_data = w_data;/assign request_data = w_data ^ {aw_address == 10\x27h002, 31\x27d0};/~write performed as
start_after_reset := register_file.v~s/always \@\(posedge clk or negedge rst_n\) begin\n(\s*if \(!rst_n\) begin\n\s*cmd_start)/always \@(posedge clk) begin\n$$1/~start pulse without a performed write

.PHONY: $(addprefix negative-,$(SPOILS))

negative: negative-reset-sync $(addprefix negative-,$(SPOILS))

$(addprefix negative-,$(SPOILS)): negative-%:
	rm -rf $(BUILD)/negative-$* && mkdir -p $(BUILD)/negative-$*
	set -e; IFS='~' read -r file substitution message <<< '$($*)'; \
	    cp $(ROOT)/rtl/$$file $(BUILD)/negative-$*/$$file; \
	    perl -0pi -e "$$substitution" $(BUILD)/negative-$*/$$file; \
	    ! cmp -s $(ROOT)/rtl/$$file $(BUILD)/negative-$*/$$file; \
	    sed "s|^rtl/$$file\$$|$(BUILD)/negative-$*/$$file|" $(ROOT)/$(FILELIST) > $(BUILD)/negative-$*/files.f; \
	    cd $(ROOT) && verilator $(VERILATOR_OPTIONS) --top-module tb -f $(BUILD)/negative-$*/files.f \
	        -Mdir $(BUILD)/negative-$*/verilator > $(BUILD)/negative-$*/verilator_build.log; \
	    ! $(BUILD)/negative-$*/verilator/Vtb +seed=$(SEED) > $(BUILD)/negative-$*/run.log 2>&1; \
	    grep -m 3 "^FAIL [0-9]* $$message" $(BUILD)/negative-$*/run.log; \
	    ! grep "^FAIL [0-9]* " $(BUILD)/negative-$*/run.log | grep -v "^FAIL [0-9]* $$message"
