# AXI slave and register file unit test: make verilator, make four_state, or make (both)

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../../..)
BUILD := $(ROOT)/build/axi/unit
TOOLS_MK ?= $(ROOT)/tools/tools.mk
-include $(TOOLS_MK)

FILELIST := tests/unit/axi/files.f
SEED ?= 1

.PHONY: all verilator four_state

all: verilator four_state

verilator:
	mkdir -p $(BUILD)
	cd $(ROOT) && verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-TIMESCALEMOD \
		-Wno-SYNCASYNCNET -j 4 --top-module tb -f $(FILELIST) -Mdir $(BUILD)/verilator \
		> $(BUILD)/verilator_build.log
	$(BUILD)/verilator/Vtb +seed=$(SEED)

# four_state_simulation comes from the tools include: file list, top module, plusargs
four_state:
	cd $(ROOT) && $(call four_state_simulation,$(FILELIST),tb,+seed=$(SEED))
