# Capture and FFT unit test: make verilator, make four_state, or make (both)

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../../..)
BUILD := $(ROOT)/build/front/unit
TOOLS_MK ?= $(ROOT)/tools/tools.mk
-include $(TOOLS_MK)

SEED ?= 1

.PHONY: all verilator four_state

all: verilator four_state

verilator:
	cd $(ROOT) && python3 tests/unit/front/run_front.py --build $(BUILD)/verilator --seed $(SEED)

# four_state_simulation comes from the tools include: file list, top module, plusargs.
# The script fills in the file list and top module and adds the plusargs of each case.
four_state:
	cd $(ROOT) && python3 tests/unit/front/run_front.py --build $(BUILD)/four_state --seed $(SEED) \
		--simulator-command '$(call four_state_simulation,{filelist},{top},)'
