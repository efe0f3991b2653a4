# Tracking unit test: make verilator, make four_state, or make (both), over every case

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../../..)
BUILD ?= $(ROOT)/build/tracking/unit
TOOLS_MK ?= $(ROOT)/tools/tools.mk
-include $(TOOLS_MK)

FILELIST := tests/unit/tracking/tracking.f
CASES := clean slip restart saturation hold dump_slip zero_gain rate_limit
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
