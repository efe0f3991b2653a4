# Speed grade's tracking unit against the compact derivative's, in lock step: make verilator, make negative, make four_state

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
BUILD ?= $(ROOT)/build/fast/lockstep
REFERENCE_SOURCE ?= $(ROOT)/build/eco/src
FAST_SOURCE ?= $(ROOT)/build/fast/src
TOOLS_MK ?= $(ROOT)/tools/tools.mk
-include $(TOOLS_MK)

SHELL := /bin/bash
SEED ?= 1
CYCLES ?= 200000
FOUR_STATE_CYCLES ?= 20000

MODULES := tracking carrier_nco sincos_rom derotator integrate_dump frequency_detector loop_discriminator loop_filter frequency_clamp lock_detector
CELL_MODELS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
TESTBENCH := $(ROOT)/tests/lockstep/tracking_lockstep_tb.v
VERILATOR_OPTIONS := --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-ZERODLY -j 4

empty :=
space := $(empty) $(empty)
NAMES := $(subst $(space),|,$(MODULES))

# Module names and instantiations get the suffix, instance names stay as they are
RENAME := s/^module ($(NAMES)) /module \1_reference /; s/^( +)($(NAMES)) (u_[a-z_]+ \()/\1\2_reference \3/

REFERENCE_FILES := $(foreach module,$(MODULES),$(BUILD)/reference/$(module).v)
FAST_FILES := $(foreach module,$(MODULES),$(FAST_SOURCE)/rtl/$(module).v)

.PHONY: all reference verilator four_state negative negative-magnitude negative-costas negative-high

all: verilator negative four_state

reference: $(REFERENCE_FILES)
	! grep -En '^ +($(NAMES)) u_' $(REFERENCE_FILES)

$(BUILD)/reference/%.v: $(REFERENCE_SOURCE)/rtl/%.v
	mkdir -p $(BUILD)/reference
	sed -E '$(RENAME)' $< > $@
	grep -q '^module $*_reference ' $@

# File list: cell models, the renamed reference, the speed grade's copy and the testbench.
# $(1) is the folder of the list, $(2) the speed grade's files.
define file_list
	mkdir -p $(1)
	printf '%s\n' --timescale 1ns/1ps -DFUNCTIONAL -DUNIT_DELAY= \
	    '-v $(CELL_MODELS)/primitives.v' '-v $(CELL_MODELS)/sky130_fd_sc_hd.v' \
	    $(REFERENCE_FILES) $(2) $(TESTBENCH) > $(1)/files.f
endef

$(BUILD)/files.f: Makefile | reference
	$(call file_list,$(BUILD),$(FAST_FILES))

$(BUILD)/verilator/Vtracking_lockstep_tb: $(BUILD)/files.f $(REFERENCE_FILES) $(FAST_FILES) $(TESTBENCH)
	verilator $(VERILATOR_OPTIONS) --top-module tracking_lockstep_tb -f $(BUILD)/files.f \
	    -Mdir $(BUILD)/verilator > $(BUILD)/verilator_build.log 2>&1

verilator: $(BUILD)/verilator/Vtracking_lockstep_tb
	set -o pipefail; $(BUILD)/verilator/Vtracking_lockstep_tb +seed=$(SEED) +cycles=$(CYCLES) | tee $(BUILD)/verilator.log
	grep -qx 'LOCKSTEP PASS' $(BUILD)/verilator.log

# four_state_simulation comes from the tools include: file list, top module, plusargs
four_state: $(BUILD)/files.f
	set -o pipefail; cd $(ROOT) && $(call four_state_simulation,$(BUILD)/files.f,tracking_lockstep_tb,+seed=$(SEED) +cycles=$(FOUR_STATE_CYCLES)) \
	    | tee $(BUILD)/four_state.log
	grep -qx 'LOCKSTEP PASS' $(BUILD)/four_state.log

# The same run on a copy with one shortened sum spoiled must fail: the magnitude without
# its ones term, the Costas error without its ones term, or the upper window test
# reading bit 32 of its margin in place of the sign.
negative: negative-magnitude negative-costas negative-high

magnitude_module := loop_discriminator
magnitude_edit := s/^( *c1_magnitude <= magnitude_i \+ magnitude_q) \+ magnitude_ones;/\1;/
costas_module := loop_discriminator
costas_edit := s/^( *c1_costas <= costas_a \+ costas_b) \+ costas_ones;/\1;/
high_module := frequency_clamp
high_edit := s/high_margin\[33\]/high_margin[32]/

negative-magnitude negative-costas negative-high: negative-%: | reference
	rm -rf $(BUILD)/negative-$* && mkdir -p $(BUILD)/negative-$*
	sed -E '$($*_edit)' $(FAST_SOURCE)/rtl/$($*_module).v > $(BUILD)/negative-$*/$($*_module).v
	! cmp -s $(FAST_SOURCE)/rtl/$($*_module).v $(BUILD)/negative-$*/$($*_module).v
	$(call file_list,$(BUILD)/negative-$*,$(filter-out %/$($*_module).v,$(FAST_FILES)) $(BUILD)/negative-$*/$($*_module).v)
	verilator $(VERILATOR_OPTIONS) --top-module tracking_lockstep_tb -f $(BUILD)/negative-$*/files.f \
	    -Mdir $(BUILD)/negative-$*/verilator > $(BUILD)/negative-$*/verilator_build.log 2>&1
	! $(BUILD)/negative-$*/verilator/Vtracking_lockstep_tb +seed=$(SEED) +cycles=$(CYCLES) \
	    > $(BUILD)/negative-$*/run.log 2>&1
	grep -qx 'LOCKSTEP FAIL' $(BUILD)/negative-$*/run.log
	grep -m 5 '^MISMATCH' $(BUILD)/negative-$*/run.log
