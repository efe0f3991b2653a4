# Search unit tests: make verilator, make four_state, or make (both), at 4, 3 and 2 lanes, and make negative

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../../..)
TOOLS_MK ?= $(ROOT)/tools/tools.mk
-include $(TOOLS_MK)

PYTHON ?= python3
SHELL := /bin/bash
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

# Each check below is run once on a spoiled copy of one RTL file, at four lanes, and must
# fail with its own message and no other: spoil name, RTL file, substitution, runs, message.
NEGATIVE := $(ROOT)/build/search/negative
SPOILS := phase11_status abort_refine slip_ungated slip_never pll_from_16 residual_stop abort_end_kept abort_end_dropped

phase11_status := acq_control.v~s/assign st_fll = \(st_phase == PHASE_FLL\)/assign st_fll = (st_phase == PHASE_REFINE) | (st_phase == PHASE_FLL)/~sequence_stall~phase 11 status
abort_refine := acq_control.v~s/(if \(cmd_abort\) begin\n\s*st_phase <= )PHASE_IDLE;/$$1(st_phase == PHASE_REFINE) ? PHASE_REFINE : PHASE_IDLE;/~sequence_stall~idle after abort in phase 11
slip_ungated := register_file.v~s/\(\|request_strobe\[1:0\]\) & st_pll;/(|request_strobe[1:0]);/~sequence slip_edge_1~DUMP_SLIP (held around|at the edge of) nR
slip_never := register_file.v~s/\(\|request_strobe\[1:0\]\) & st_pll;/(|request_strobe[1:0]) \& st_pll \& st_fll;/~sequence slip_edge_2~DUMP_SLIP (held around|at the edge of) nR

# P in 16 bits, and a failed residual check that stops tracking at nR instead of ending it
# after that sample, both as before the 17-bit P and trk_end. The character codes stand for
# the quote and tilde, which the fields cannot hold.
pll_from_16 := acq_control.v~s/output reg  \[16:0\] trk_pll_from/output reg  [15:0] trk_pll_from/~pll_far~trk_pll_from
residual_stop := acq_control.v~s/\n\s*trk_end <= \x7eresidual_pass;//; s/(ev_residual_fail <= 1\x27b1;)/$$1 trk_stop <= 1\x27b1;/~sequence~trk_stop without an abort|trk_end at a failed check|one end per failed check
abort_end_kept := acq_control.v~s/\n\s*if \(tracking\)\n\s*trk_end <= 1\x27b0;//~end_abort~trk_stop on abort in phase 8
abort_end_dropped := acq_control.v~s/if \(tracking\)\n\s*(trk_end <= 1\x27b0;)/$$1/~end_abort_late~trk_end kept on abort after nR|trk_end dropped before trk_ended|one trk_ended after nR

.PHONY: negative $(addprefix negative-,$(SPOILS))

negative: $(addprefix negative-,$(SPOILS))

$(addprefix negative-,$(SPOILS)): negative-%:
	rm -rf $(NEGATIVE)/$* && mkdir -p $(NEGATIVE)/$*
	set -e; IFS='~' read -r file substitution labels message <<< '$($*)'; \
	    cp $(ROOT)/rtl/$$file $(NEGATIVE)/$*/$$file; \
	    perl -0pi -e "$$substitution" $(NEGATIVE)/$*/$$file; \
	    ! cmp -s $(ROOT)/rtl/$$file $(NEGATIVE)/$*/$$file; \
	    ! $(PYTHON) $(ROOT)/tests/unit/search/run_tests.py --out $(NEGATIVE)/$* --lanes 4 --spoil $(NEGATIVE)/$*/$$file \
	        --runs "$$labels" verilator > $(NEGATIVE)/$*/summary.log; \
	    cat $(NEGATIVE)/$*/summary.log; \
	    for label in $$labels; do \
	        grep -E "^FAIL attempt [0-9-]+: +($$message)" $(NEGATIVE)/$*/verilator_4_$$label.log; \
	        ! grep '^FAIL' $(NEGATIVE)/$*/verilator_4_$$label.log | grep -Ev "^FAIL attempt [0-9-]+: +($$message)|^FAIL [0-9]+ errors"; \
	    done
