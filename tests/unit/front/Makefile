# Capture and FFT unit test: make verilator, make four_state, or make (both), and make negative

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../../..)
BUILD := $(ROOT)/build/front/unit
TOOLS_MK ?= $(ROOT)/tools/tools.mk
-include $(TOOLS_MK)

SEED ?= 1
SHELL := /bin/bash

.PHONY: all verilator four_state

all: verilator four_state

verilator:
	cd $(ROOT) && python3 tests/unit/front/run_front.py --build $(BUILD)/verilator --seed $(SEED)

# four_state_simulation comes from the tools include: file list, top module, plusargs.
# The script fills in the file list and top module and adds the plusargs of each case.
four_state:
	cd $(ROOT) && python3 tests/unit/front/run_front.py --build $(BUILD)/four_state --seed $(SEED) \
		--simulator-command '$(call four_state_simulation,{filelist},{top},)'

# The directed case of capture source 3 on spoiled copies of sample_input.v, each of which
# must fail with its own message and no other: edit, first message, pattern of every message.
SPOILS := rotated_stale rotated_dump_start rotated_index

# the derotated registers taken in the first gated cycle, as the stream sources are
rotated_stale_edit := s/wire dump_match = waiting & ~start_seen &/wire dump_match = (waiting | start_seen) \&/
rotated_stale_message := rotated write 0: sample
rotated_stale_pattern := rotated write

# source 3 waits for a dump start, as source 2 does
rotated_dump_start_edit := s/rot_valid_port & \(\(source == SOURCE_ROTATED\) \| \(rot_dump_start_port & /rot_valid_port \& rot_dump_start_port \& ((source == SOURCE_ROTATED) | (/
rotated_dump_start_message := rotated write 0: sample
rotated_dump_start_pattern := rotated write

# cap_index taken for source 3 too
rotated_index_edit := s/if \(first_sample & ~residual\)/if (first_sample \& (source != SOURCE_DUMP))/
rotated_index_message := cap_index \[
rotated_index_pattern := cap_index \[

.PHONY: negative $(addprefix negative-,$(SPOILS))

negative: $(addprefix negative-,$(SPOILS))

$(addprefix negative-,$(SPOILS)): negative-%:
	rm -rf $(BUILD)/negative-$* && mkdir -p $(BUILD)/negative-$*
	perl -0pe '$($*_edit)' $(ROOT)/rtl/sample_input.v > $(BUILD)/negative-$*/sample_input.v
	! cmp -s $(ROOT)/rtl/sample_input.v $(BUILD)/negative-$*/sample_input.v
	cd $(ROOT) && ! python3 tests/unit/front/run_front.py --build $(BUILD)/negative-$* --seed $(SEED) \
	    --spoil $(BUILD)/negative-$*/sample_input.v rotated > $(BUILD)/negative-$*/run.log
	cat $(BUILD)/negative-$*/run.log
	grep -q '^FAIL rotated:' $(BUILD)/negative-$*/run.log
	grep -q '^    $($*_message)' $(BUILD)/negative-$*/run.log
	! grep '^    ' $(BUILD)/negative-$*/run.log | grep -v '^    $($*_pattern)'
