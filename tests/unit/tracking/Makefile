# Tracking unit test: make verilator, make four_state, or make (both), over every case

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../../..)
BUILD ?= $(ROOT)/build/tracking/unit
TOOLS_MK ?= $(ROOT)/tools/tools.mk
SHELL := /bin/bash
-include $(TOOLS_MK)

FILELIST := tests/unit/tracking/tracking.f
CASES := clean slip restart saturation hold dump_slip zero_gain rate_limit end pll_far
SOURCES := $(shell sed 's|^|$(ROOT)/|' tracking.f)

.PHONY: all verilator four_state

all: verilator four_state

$(BUILD)/%/stimulus.hex: make_signal.py $(ROOT)/model/tracking.py
	mkdir -p $(BUILD)/$*
	python3 make_signal.py $* $(BUILD)/$*

$(BUILD)/verilator/Vtb: $(SOURCES)
	mkdir -p $(BUILD)
	cd $(ROOT) && verilator --binary --timing --assert -Wno-fatal -Wno-WIDTH -Wno-INITIALDLY -j 4 \
		--top-module tb -f $(FILELIST) -Mdir $(BUILD)/verilator > $(BUILD)/verilator_build.log

verilator: $(BUILD)/verilator/Vtb $(foreach case,$(CASES),$(BUILD)/$(case)/stimulus.hex)
	set -e; for case in $(CASES); do \
		$(BUILD)/verilator/Vtb +folder=$(BUILD)/$$case +log=$(BUILD)/$$case/verilator.log > /dev/null; \
		python3 check.py $$case $(BUILD)/$$case/verilator.log; \
	done

# four_state_simulation comes from the tools include: file list, top module, plusargs
four_state: $(foreach case,$(CASES),$(BUILD)/$(case)/stimulus.hex)
	set -e; for case in $(CASES); do \
		cd $(ROOT) && $(call four_state_simulation,$(FILELIST),tb,+folder=$(BUILD)/$$case +log=$(BUILD)/$$case/four_state.log) > /dev/null; \
		cd $(ROOT)/tests/unit/tracking && python3 check.py $$case $(BUILD)/$$case/four_state.log; \
	done

# Each check below is run once in Verilator on a spoiled copy of one RTL file, and must fail
# with its own message: spoil name, RTL file, substitution, case, message. Other messages that
# follow from the same fault may come with it. The character code stands for the quote, which
# the fields cannot hold.
NEGATIVE := $(ROOT)/build/tracking/negative
SPOILS := end_ignored pll_from_16 update_count_16

end_ignored := tracking.v~s/(wire        finish = ).*;/$$1 1\x27b0;/~end~end reports for the end at sample
pll_from_16 := loop_discriminator.v~s/input  wire \[16:0\]        pll_from/input  wire [15:0]        pll_from/~pll_far~phase correction loaded for dump 225
update_count_16 := loop_discriminator.v~s/reg \[16:0\]        update_count;/reg [15:0]        update_count;/~pll_far~PLL on from dump None

.PHONY: negative $(addprefix negative-,$(SPOILS))

negative: $(addprefix negative-,$(SPOILS))

$(addprefix negative-,$(SPOILS)): negative-%:
	rm -rf $(NEGATIVE)/$* && mkdir -p $(NEGATIVE)/$*
	set -e; IFS='~' read -r file substitution case message <<< '$($*)'; \
	    folder=$(NEGATIVE)/$*; \
	    cp $(ROOT)/rtl/$$file $$folder/$$file; \
	    perl -0pi -e "$$substitution" $$folder/$$file; \
	    ! cmp -s $(ROOT)/rtl/$$file $$folder/$$file; \
	    sed "s|^rtl/$$file$$|$$folder/$$file|" tracking.f > $$folder/tracking.f; \
	    (cd $(ROOT) && verilator --binary --timing --assert -Wno-fatal -Wno-WIDTH -Wno-INITIALDLY -j 4 \
	        --top-module tb -f $$folder/tracking.f -Mdir $$folder/verilator > $$folder/verilator_build.log); \
	    mkdir -p $$folder/$$case; \
	    python3 make_signal.py $$case $$folder/$$case; \
	    $$folder/verilator/Vtb +folder=$$folder/$$case +log=$$folder/$$case/verilator.log > /dev/null; \
	    ! python3 check.py $$case $$folder/$$case/verilator.log > $$folder/check.log; \
	    grep '^FAIL' $$folder/check.log; \
	    grep -qE "^FAIL [0-9]* ?($$message)" $$folder/check.log
