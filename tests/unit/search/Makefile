# Search unit tests: make verilator, make four_state, or make (both), at 4, 3 and 2 lanes

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../../..)
TOOLS_MK ?= $(ROOT)/tools/tools.mk
-include $(TOOLS_MK)

PYTHON ?= python3
LANES_SET ?= 4 3 2
OUT ?= $(ROOT)/build/search/unit
RUN := $(PYTHON) $(ROOT)/tests/unit/search/run_tests.py --out $(OUT) --lanes "$(LANES_SET)"

.PHONY: all verilator four_state

all: verilator four_state

verilator:
	$(RUN) verilator

# four_state_simulation comes from the tools include: file list, top module, plusargs.
# The script fills in the file list and top module and adds the plusargs of each run.
four_state:
	$(RUN) fourstate --command '$(call four_state_simulation,{list},{top},)'
