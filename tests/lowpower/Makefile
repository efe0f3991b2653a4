# Low-power tracking unit against the compact derivative's, in lock step: make verilator, make negative, make four_state

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
BUILD ?= $(ROOT)/build/lowpower/lockstep
REFERENCE_SOURCE ?= $(ROOT)/build/eco/src
LOWPOWER_SOURCE ?= $(ROOT)/build/lowpower/src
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
LOWPOWER_FILES := $(foreach module,$(MODULES) clock_gate,$(LOWPOWER_SOURCE)/rtl/$(module).v)

.PHONY: all reference verilator four_state negative negative-slip negative-stop negative-reset

all: verilator negative four_state

reference: $(REFERENCE_FILES)
	! grep -En '^ +($(NAMES)) u_' $(REFERENCE_FILES)

$(BUILD)/reference/%.v: $(REFERENCE_SOURCE)/rtl/%.v
	mkdir -p $(BUILD)/reference
	sed -E '$(RENAME)' $< > $@
	grep -q '^module $*_reference ' $@

# File list: cell models, the renamed reference, the low-power copy and the testbench.
# $(1) is the folder of the list, $(2) the low-power tracking.v.
define file_list
	mkdir -p $(1)
	printf '%s\n' --timescale 1ns/1ps -DFUNCTIONAL -DUNIT_DELAY= -DCLOCK_GATED_TRACKING \
	    '-v $(CELL_MODELS)/primitives.v' '-v $(CELL_MODELS)/sky130_fd_sc_hd.v' \
	    $(REFERENCE_FILES) $(filter-out $(LOWPOWER_SOURCE)/rtl/tracking.v,$(LOWPOWER_FILES)) $(2) \
	    $(TESTBENCH) > $(1)/files.f
endef

$(BUILD)/files.f: Makefile | reference
	$(call file_list,$(BUILD),$(LOWPOWER_SOURCE)/rtl/tracking.v)

$(BUILD)/verilator/Vtracking_lockstep_tb: $(BUILD)/files.f $(REFERENCE_FILES) $(LOWPOWER_FILES) $(TESTBENCH)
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

# The same run on a copy of the low-power tracking.v whose clock gate misses one of its
# enable terms must fail: a DUMP_SLIP write between samples, a stop between samples, or
# the reset that starts low at time 0 without an edge, which only a two-state simulator shows.
negative: negative-slip negative-stop negative-reset

slip_edit := s/^( *wire +step_enable = .*) \|\| input_slip/\1/
stop_edit := s/^( *wire +step_enable = .*) \|\| input_stop/\1/
reset_edit := s/^( *wire +step_enable = .*) \|\| !rst_n/\1/

negative-slip negative-stop negative-reset: negative-%: | reference
	rm -rf $(BUILD)/negative-$* && mkdir -p $(BUILD)/negative-$*
	sed -E '$($*_edit)' $(LOWPOWER_SOURCE)/rtl/tracking.v > $(BUILD)/negative-$*/tracking.v
	! cmp -s $(LOWPOWER_SOURCE)/rtl/tracking.v $(BUILD)/negative-$*/tracking.v
	$(call file_list,$(BUILD)/negative-$*,$(BUILD)/negative-$*/tracking.v)
	verilator $(VERILATOR_OPTIONS) --top-module tracking_lockstep_tb -f $(BUILD)/negative-$*/files.f \
	    -Mdir $(BUILD)/negative-$*/verilator > $(BUILD)/negative-$*/verilator_build.log 2>&1
	! $(BUILD)/negative-$*/verilator/Vtracking_lockstep_tb +seed=$(SEED) +cycles=$(CYCLES) \
	    > $(BUILD)/negative-$*/run.log 2>&1
	grep -qx 'LOCKSTEP FAIL' $(BUILD)/negative-$*/run.log
	grep -m 5 '^MISMATCH' $(BUILD)/negative-$*/run.log
