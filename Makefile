# Carrier recovery block: verification, layout and sign-off
#
#   make ci          what continuous integration runs
#   make verify      sign-off checks of the RTL and its testbench (lock, design, bench, mutants, coverage)
#   make unit        unit tests of every unit, in Verilator and the four-state simulator
#   make unit-negative  the AXI, sequencer, capture and tracking unit checks on spoiled RTL copies, each must fail
#   make cases       the testbench vectors from the reference model
#   make place       synthesis and layout through detailed placement
#   make signoff     every level from a clean checkout to GDS, the hand-off views, then the full sign-off
#   make compact     the compact derivative to GDS (compact-place: through detailed placement)
#   make eco-source  the second revision's sources: a copy with the patches of eco/ applied
#   make eco-bench   the bench runs on that copy; eco-unit, eco-verify and eco-cases likewise
#   make bench-id-negative  each revision's bench on the other revision's vectors, each must fail on ID

SIGNOFF_CONFIG := signoff/carrier_recovery.toml
SIGNOFF_OUT := build/signoff
# --record where a change moved the figures on purpose
SIGNOFF_FLAGS ?=
# Sign-off runs side by side in make signoff (see the README for the memory)
SIGNOFF_JOBS ?= 2

# One sign-off run: configuration, run name, further options. The run's peak
# memory goes to NAME.memory. A run that ends with any verdict lets the
# reports on its parasitics follow, and signoff-verdicts judges the verdicts
# at the end. A run without a verdict line stops here.
define signoff_run
	mkdir -p $(SIGNOFF_OUT)
	python3 scripts/peak_memory.py $(SIGNOFF_OUT)/$(2).memory -- \
	    signoff run $(1) --out $(SIGNOFF_OUT)/$(2) -j 8 $(3) $(SIGNOFF_FLAGS) | tee $(SIGNOFF_OUT)/$(2).log || true
	cat $(SIGNOFF_OUT)/$(2).memory
	grep -q '^SIGNOFF \(PASS\|OPEN\|FAIL\)' $(SIGNOFF_OUT)/$(2).log
endef

include tools/tools.mk
include tools/flow.mk
include tools/views.mk

.PHONY: eco-source eco-synth eco-cases eco-bench eco-bench-four-state eco-unit eco-verify signoff-eco signoff-metal
.PHONY: eco-check eco-check-negative eco-scan-shift eco-reset-known eco-flow-check eco-clamp-check
.PHONY: ci views signoff signoff-all signoff-verdicts signoff-base flow-check-final scan-shift-final lock verify reset-known reset-known-negative bench-id-negative scan-shift scan-shift-negative cases bench bench-extra bench-four-state lanes3 unit unit-front unit-search unit-tracking unit-axi unit-negative

BENCH_RUNS := workload qpsk_long residual_carrier full_scale rate_edge acq_fail residual_fail reset_core reset_axi axi_access refinement symbol_offset
BENCH_DIR := build/bench

ci: lock verify bench-extra reset-known reset-known-negative bench-id-negative place flow-check scan-shift scan-shift-negative equivalence early flow-negative \
    compact-place lowpower-place fast-place dense-place dense-rtl-same lanes2-place

lock:
	signoff lock

# Every level to GDS, the full sign-off and the project's own checks, with
# SIGNOFF_JOBS jobs whatever make was given, and the verdicts judged last
signoff:
	$(MAKE) -k -j$(SIGNOFF_JOBS) signoff-all; status=$$?; $(MAKE) signoff-verdicts && [ $$status -eq 0 ]

SIGNOFF_RUNS := carrier_recovery-base carrier_recovery-eco carrier_recovery-metal carrier_recovery_compact \
    carrier_recovery_lowpower carrier_recovery_fast carrier_recovery_dense carrier_recovery_lanes2

# Sign-offs run in two lanes, each one run at a time, so that two side by side
# never exceed about 40 GB: the second revision's three (20.7 to 23.1 GB at
# their peaks in release 1.4) in one, and the speed grade and the derivatives
# (16.6 to 17.2 GB) in the other. A run waits for the one before it in its
# lane, whatever its verdict.
signoff-eco: | signoff-base
signoff-metal: | signoff-eco
signoff-compact: | signoff-fast
signoff-lowpower: | signoff-compact
signoff-dense: | signoff-lowpower
signoff-lanes2: | signoff-metal

# Every configuration's verdict, lock check and peak memory. Each must be
# PASS, or OPEN where its misses are listed in signoff/pending (under
# --release, sign-off itself gives FAIL for anything open), and each run must
# have compared the lock itself, which it can only do in a checkout beside
# the locked files.
signoff-verdicts:
	@failed=0; for run in $(SIGNOFF_RUNS); do \
	    verdict=$$(grep -h '^SIGNOFF ' $(SIGNOFF_OUT)/$$run.log 2>/dev/null | tail -1 | cut -d' ' -f1,2); \
	    lock=$$(grep -h -m 1 '^[A-Z/]* *lock ' $(SIGNOFF_OUT)/$$run.log 2>/dev/null | awk '{print $$1}'); \
	    memory=$$(cat $(SIGNOFF_OUT)/$$run.memory 2>/dev/null | tr '\n' ' '); \
	    printf '%-28s %-14s lock %-5s %s\n' $$run "$${verdict:-no verdict}" "$${lock:-none}" "$${memory:-no memory record}"; \
	    case "$$verdict" in "SIGNOFF PASS"|"SIGNOFF OPEN") ;; *) failed=1 ;; esac; \
	    [ "$$lock" = PASS ] || failed=1; \
	done; exit $$failed

signoff-all: signoff-base views scan-shift scan-shift-final reset-known lanes3 bench-extra flow-check flow-check-final \
    signoff-eco signoff-metal eco-equivalence eco-clamp-check metal-taps-negative metal-negative eco-check eco-check-negative eco-scan-shift \
    eco-reset-known eco-flow-check layout-record-check \
    signoff-compact compact-equivalence compact-flow-check-final compact-scan-shift compact-reset-known \
    compact-reset-known-negative compact-spares spares-negative clock-tree \
    signoff-lowpower lowpower-power lowpower-equivalence lowpower-flow-check-final lowpower-scan-shift \
    lowpower-reset-known lowpower-spares lowpower-unit lowpower-lockstep lowpower-gates-negative \
    signoff-fast fast-power fast-equivalence fast-flow-check-final fast-scan-shift fast-reset-known fast-spares \
    fast-unit fast-bench fast-bench-negative fast-lockstep fast-rtl-equivalence \
    signoff-dense dense-power dense-equivalence dense-flow-check-final dense-scan-shift dense-reset-known dense-spares \
    dense-rtl-same dense-rtl-same-negative dense-repair dense-repair-negative dense-hold-correlation dense-channels \
    compact-channels compact-hold-correlation scan-enable-timing scan-enable-timing-negative clock-tree-negative loop-stages \
    signoff-lanes2 lanes2-power lanes2-equivalence lanes2-flow-check-final lanes2-scan-shift lanes2-reset-known lanes2-spares \
    lanes2-repair lanes2-hold-correlation lanes2-channels lanes2-bench lanes2-unit lanes2-unit-negative \
    lanes2-last-hypothesis lanes2-last-hypothesis-negative lanes2-rate-step lanes2-rate-step-negative \
    dense-slew-causes

signoff-base: base
	python3 scripts/power_sources.py $(BASE_DIR)/final.def $(BASE_DIR)/power_sources.toml
	$(call signoff_run,$(SIGNOFF_CONFIG),carrier_recovery-base,)

verify:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out $(SIGNOFF_OUT)/verify -j 8

cases:
	python3 model/gen_cases.py

# every run of the top-level testbench in Verilator, then in the four-state simulator
bench:
	mkdir -p $(BENCH_DIR)
	verilator --binary --timing -Wno-fatal -f tb/bench.f --top carrier_recovery_tb -j 4 -Mdir $(BENCH_DIR)/obj > $(BENCH_DIR).log 2>&1 \
	    || (tail -20 $(BENCH_DIR).log; exit 1)
	set -e; for run in $(BENCH_RUNS); do \
	    $(BENCH_DIR)/obj/Vcarrier_recovery_tb +test=$$run +period_ns=12.82 > $(BENCH_DIR)/$$run.log 2>&1; \
	    grep -qx 'BENCH PASS' $(BENCH_DIR)/$$run.log || { echo "run $$run failed"; exit 1; }; \
	    echo "run $$run passed"; \
	done

# cases beyond the sign-off bench's twelve runs, as folder:run pairs, read by the bench's
# run of that name from tests/cases/<folder>
BENCH_EXTRA := half_dump:symbol_offset low_snr:qpsk_long high_amplitude:qpsk_long

bench-extra:
	mkdir -p $(BENCH_DIR)
	verilator --binary --timing -Wno-fatal -f tb/bench.f --top carrier_recovery_tb -j 4 -Mdir $(BENCH_DIR)/obj > $(BENCH_DIR).log 2>&1 \
	    || (tail -20 $(BENCH_DIR).log; exit 1)
	set -e; for extra in $(BENCH_EXTRA); do \
	    folder=$${extra%%:*}; run=$${extra##*:}; \
	    $(BENCH_DIR)/obj/Vcarrier_recovery_tb +test=$$run +cases=tests/cases/$$folder +period_ns=12.82 > $(BENCH_DIR)/$$folder.log 2>&1; \
	    grep -qx 'BENCH PASS' $(BENCH_DIR)/$$folder.log || { echo "case $$folder failed"; exit 1; }; \
	    echo "case $$folder passed"; \
	done
	set -e; for extra in $(BENCH_EXTRA); do \
	    folder=$${extra%%:*}; run=$${extra##*:}; \
	    $(call four_state_simulation,tb/bench.f,carrier_recovery_tb,+test=$$run +cases=tests/cases/$$folder +period_ns=12.82) \
	        > $(BENCH_DIR)/$$folder.four_state.log 2>&1; \
	    grep -qx 'BENCH PASS' $(BENCH_DIR)/$$folder.four_state.log || { echo "case $$folder failed in four states"; exit 1; }; \
	    echo "case $$folder passed in four states"; \
	done

bench-four-state:
	mkdir -p $(BENCH_DIR)
	set -e; for run in $(BENCH_RUNS); do \
	    $(call four_state_simulation,tb/bench.f,carrier_recovery_tb,+test=$$run +period_ns=12.82) > $(BENCH_DIR)/$$run.four_state.log 2>&1; \
	    grep -qx 'BENCH PASS' $(BENCH_DIR)/$$run.four_state.log || { echo "run $$run failed"; exit 1; }; \
	    echo "run $$run passed"; \
	done

# three search lanes (review finding R6), outside the sign-off bench because it overrides LANES
lanes3:
	mkdir -p $(BENCH_DIR)
	$(call four_state_simulation,tests/lanes3/lanes3.f,carrier_recovery_lanes3_tb,+period_ns=12.82) > $(BENCH_DIR)/lanes3.log 2>&1
	grep -qx 'BENCH PASS' $(BENCH_DIR)/lanes3.log

unit: unit-front unit-search unit-tracking unit-axi

unit-front:
	$(MAKE) -C tests/unit/front

unit-search:
	$(MAKE) -C tests/unit/search

unit-tracking:
	$(MAKE) -C tests/unit/tracking

unit-axi:
	$(MAKE) -C tests/unit/axi

# checks of the AXI, sequencer and capture unit tests, each on a spoiled copy of one RTL file
unit-negative:
	$(MAKE) -C tests/unit/axi negative
	$(MAKE) -C tests/unit/search negative
	$(MAKE) -C tests/unit/front negative
	$(MAKE) -C tests/unit/tracking negative

# no control output unknown in and after each reset, in four-state simulation
reset-known:
	mkdir -p build/four_state
	$(call four_state_simulation,tests/four_state/reset_tb.f,reset_tb,) > build/four_state/reset.log 2>&1
	grep -qx 'BENCH PASS' build/four_state/reset.log

# the same check on a copy whose symbol valid loses its reset must fail
reset-known-negative:
	rm -rf build/four_state/bad && mkdir -p build/four_state/bad
	cp -r rtl build/four_state/bad/rtl
	sed -i "/if (!rst_n) begin/,/end else begin/{/dem_valid <= 1'b0;/d}" build/four_state/bad/rtl/symbol_port.v
	sed 's|^-y rtl|-y build/four_state/bad/rtl|' tests/four_state/reset_tb.f > build/four_state/bad/reset_tb.f
	$(call four_state_simulation,build/four_state/bad/reset_tb.f,reset_tb,) > build/four_state/bad/reset.log 2>&1 || true
	grep -q 'unknown control output' build/four_state/bad/reset.log
	! grep -qx 'BENCH PASS' build/four_state/bad/reset.log

# The ID check on the wrong revision: the base RTL with the second revision's vectors, and
# the second revision's RTL with the base vectors. The workload vectors of the two revisions
# differ only in ID, so the read after the first reset must be the first check that fails.
ID_NEGATIVE_DIR := build/bench/id_negative

bench-id-negative: eco-source
	rm -rf $(ID_NEGATIVE_DIR) && mkdir -p $(ID_NEGATIVE_DIR)
	sed -e 's|^-y rtl|-y $(ECO_SOURCE)/rtl|' -e 's|^tb/|$(ECO_SOURCE)/tb/|' tb/bench.f > $(ID_NEGATIVE_DIR)/eco_bench.f
	verilator --binary --timing -Wno-fatal -f tb/bench.f --top carrier_recovery_tb -j 4 \
	    -Mdir $(ID_NEGATIVE_DIR)/base > $(ID_NEGATIVE_DIR)/base_build.log 2>&1 || (tail -20 $(ID_NEGATIVE_DIR)/base_build.log; exit 1)
	verilator --binary --timing -Wno-fatal -f $(ID_NEGATIVE_DIR)/eco_bench.f --top carrier_recovery_tb -j 4 \
	    -Mdir $(ID_NEGATIVE_DIR)/eco > $(ID_NEGATIVE_DIR)/eco_build.log 2>&1 || (tail -20 $(ID_NEGATIVE_DIR)/eco_build.log; exit 1)
	$(ID_NEGATIVE_DIR)/base/Vcarrier_recovery_tb +test=workload +period_ns=12.82 +cases=tests/cases/eco \
	    > $(ID_NEGATIVE_DIR)/base_rtl_eco_cases.log 2>&1 || true
	$(ID_NEGATIVE_DIR)/eco/Vcarrier_recovery_tb +test=workload +period_ns=12.82 +cases=tests/cases \
	    > $(ID_NEGATIVE_DIR)/eco_rtl_base_cases.log 2>&1 || true
	grep -m 1 '^CHECK FAILED' $(ID_NEGATIVE_DIR)/base_rtl_eco_cases.log | grep 'ID reads 0x43520001 .*expected 0x43520002'
	grep -m 1 '^CHECK FAILED' $(ID_NEGATIVE_DIR)/eco_rtl_base_cases.log | grep 'ID reads 0x43520002 .*expected 0x43520001'
	grep -qx 'BENCH FAIL' $(ID_NEGATIVE_DIR)/base_rtl_eco_cases.log
	grep -qx 'BENCH FAIL' $(ID_NEGATIVE_DIR)/eco_rtl_base_cases.log
	! grep -qx 'BENCH PASS' $(ID_NEGATIVE_DIR)/base_rtl_eco_cases.log
	! grep -qx 'BENCH PASS' $(ID_NEGATIVE_DIR)/eco_rtl_base_cases.log

SCAN_SHIFT_DIR = $(FLOW_DIR)/scan_shift

# every chain shifts its own pattern through the stitched netlist
scan-shift: $(detail_place_STAMP)
	python3 scripts/scan_shift_bench.py $(RESULTS_DIR)/detail_place.v $(REPORTS_DIR)/scan_chains.txt $(SCAN_SHIFT_DIR)
	$(call four_state_simulation,$(SCAN_SHIFT_DIR)/scan_shift_tb.f,scan_shift_tb,) > $(SCAN_SHIFT_DIR)/shift.log 2>&1; \
	    status=$$?; grep -iv warning $(SCAN_SHIFT_DIR)/shift.log; \
	    [ $$status -eq 0 ] && grep -qx 'SCAN SHIFT PASS' $(SCAN_SHIFT_DIR)/shift.log

# the same check on a copy with chain 3 cut in the middle must fail on that chain
scan-shift-negative: $(detail_place_STAMP)
	python3 scripts/scan_shift_bench.py $(RESULTS_DIR)/detail_place.v $(REPORTS_DIR)/scan_chains.txt \
	    $(SCAN_SHIFT_DIR)/broken --break-chain 3
	! $(call four_state_simulation,$(SCAN_SHIFT_DIR)/broken/scan_shift_tb.f,scan_shift_tb,) \
	    > $(SCAN_SHIFT_DIR)/broken/shift.log 2>&1
	grep -iv warning $(SCAN_SHIFT_DIR)/broken/shift.log
	grep -q '^ *3 .* FAIL' $(SCAN_SHIFT_DIR)/broken/shift.log
	! grep -qx 'SCAN SHIFT PASS' $(SCAN_SHIFT_DIR)/broken/shift.log

# floorplan, keep-out, routing-layer and scan targets on the routed layout
flow-check-final: base
	CHECK_DEF=$(BASE_DIR)/final.def $(OPENROAD) scripts/check_floorplan.tcl

# every chain of the routed netlist, with its hold buffers
scan-shift-final: base
	python3 scripts/scan_shift_bench.py $(BASE_DIR)/final.v $(REPORTS_DIR)/scan_chains.txt $(SCAN_SHIFT_DIR)/final
	$(call four_state_simulation,$(SCAN_SHIFT_DIR)/final/scan_shift_tb.f,scan_shift_tb,) > $(SCAN_SHIFT_DIR)/final/shift.log 2>&1; \
	    status=$$?; grep -iv warning $(SCAN_SHIFT_DIR)/final/shift.log; \
	    [ $$status -eq 0 ] && grep -qx 'SCAN SHIFT PASS' $(SCAN_SHIFT_DIR)/final/shift.log

# Second revision (frequency clamp)
# The base sources stay as they are. The copy in build/eco/src gets every patch of eco/, and
# a patch that does not apply exactly stops the build.
ECO_SOURCE := build/eco/src
ECO_PATCHES := eco/rtl.patch eco/design.patch eco/constraints.patch $(wildcard eco/bench.patch eco/tests.patch)

eco-source:
	rm -rf $(ECO_SOURCE) && mkdir -p $(ECO_SOURCE)
	cp -r rtl tb tests model constraints design.json $(ECO_SOURCE)/
	set -e; for patch in $(ECO_PATCHES); do \
	    patch -p1 -d $(ECO_SOURCE) --forward --fuzz=0 --no-backup-if-mismatch -r - -s < $$patch; \
	done
	python3 scripts/eco_design.py $(ECO_SOURCE)

# Synthesis of the patched RTL with the base's script, netlist in build/eco/synth. The
# flow's folders are exported, so the call names each of them.
ECO_FLOW := build/eco

# It builds the operators as the base's synthesis did, so that the changed layout, which
# keeps the base's cells, can be proved equal to it, and it always runs anew, since its
# stamp does not follow those inputs.
eco-synth: eco-source $(synth_STAMP)
	rm -f $(ECO_FLOW)/stamps/synth.*
	$(MAKE) synth FLOW_DIR=$(ECO_FLOW) RTL_LIST=$(ECO_SOURCE)/rtl_files.f SDC_FILE=$(ECO_SOURCE)/constraints/layout.sdc \
	    SYNTH_LIKE=$(SYNTH_NETLIST:.v=.choices) \
	    SYNTH_NETLIST=$(ECO_FLOW)/synth/carrier_recovery.v MACRO_VIEWS=$(ECO_FLOW)/macros \
	    RESULTS_DIR=$(ECO_FLOW)/results REPORTS_DIR=$(ECO_FLOW)/reports LOG_DIR=$(ECO_FLOW)/logs

# the second revision's testbench vectors, in tests/cases/eco
eco-cases:
	python3 model/gen_cases.py --revision eco

# every run of the top-level testbench on the patched copy, in Verilator
ECO_BENCH_DIR := build/eco/bench

eco-bench: eco-source
	mkdir -p $(ECO_BENCH_DIR)
	sed -e 's|^-y rtl|-y $(ECO_SOURCE)/rtl|' -e 's|^tb/|$(ECO_SOURCE)/tb/|' tb/bench.f > $(ECO_BENCH_DIR)/bench.f
	verilator --binary --timing -Wno-fatal -f $(ECO_BENCH_DIR)/bench.f --top carrier_recovery_tb -j 4 \
	    -Mdir $(ECO_BENCH_DIR)/obj > $(ECO_BENCH_DIR).log 2>&1 || (tail -20 $(ECO_BENCH_DIR).log; exit 1)
	set -e; for run in $(BENCH_RUNS); do \
	    $(ECO_BENCH_DIR)/obj/Vcarrier_recovery_tb +test=$$run +period_ns=12.82 > $(ECO_BENCH_DIR)/$$run.log 2>&1; \
	    grep -qx 'BENCH PASS' $(ECO_BENCH_DIR)/$$run.log || { echo "run $$run failed"; exit 1; }; \
	    echo "run $$run passed"; \
	done

eco-bench-four-state: eco-source
	mkdir -p $(ECO_BENCH_DIR)
	sed -e 's|^-y rtl|-y $(ECO_SOURCE)/rtl|' -e 's|^tb/|$(ECO_SOURCE)/tb/|' tb/bench.f > $(ECO_BENCH_DIR)/bench.f
	set -e; for run in $(BENCH_RUNS); do \
	    $(call four_state_simulation,$(ECO_BENCH_DIR)/bench.f,carrier_recovery_tb,+test=$$run +period_ns=12.82) \
	        > $(ECO_BENCH_DIR)/$$run.four_state.log 2>&1; \
	    grep -qx 'BENCH PASS' $(ECO_BENCH_DIR)/$$run.four_state.log || { echo "run $$run failed"; exit 1; }; \
	    echo "run $$run passed"; \
	done

# unit tests of the tracking unit, the AXI side and the clamp on the patched copy, and the
# four-state check that no control output is unknown in or after each reset
ECO_UNIT = $(MAKE) -C $(ECO_SOURCE)/tests/unit/$(1) BUILD=$(abspath build/eco/unit/$(1)) TOOLS_MK=$(abspath tools/tools.mk)

eco-unit: eco-source
	$(call ECO_UNIT,clamp)
	$(call ECO_UNIT,tracking)
	$(call ECO_UNIT,axi)
	mkdir -p build/eco/four_state
	sed 's|^-y rtl|-y $(ECO_SOURCE)/rtl|' tests/four_state/reset_tb.f > build/eco/four_state/reset_tb.f
	$(call four_state_simulation,build/eco/four_state/reset_tb.f,reset_tb,) > build/eco/four_state/reset.log 2>&1
	grep -qx 'BENCH PASS' build/eco/four_state/reset.log

eco-verify: eco-source
	signoff run $(SIGNOFF_CONFIG) -D variant=eco -D design=$(ECO_SOURCE)/design.json \
	    --only lock,design,bench,mutants,coverage --out $(SIGNOFF_OUT)/eco-verify -j 4

# Full sign-off of the second revision's final layout with its patched design,
# constraints and bench, and the resynthesized patched RTL for equivalence: the eco
# configuration against the base, the metal configuration against the clamp stage
define signoff_second_revision
	$(call signoff_run,$(SIGNOFF_CONFIG),carrier_recovery-$(1),-D variant=$(1) -D design=$(ECO_SOURCE)/design.json \
	    -D constraints=$(ECO_SOURCE)/constraints -D layout=$(ECO_LAYOUT) -D netlist=$(ECO_FLOW)/synth/carrier_recovery.v)
endef

signoff-eco: eco eco-synth
	$(call signoff_second_revision,eco)

signoff-metal: eco eco-synth
	$(call signoff_second_revision,metal)

# The clamp stage's routed layout is the one that its record run signed off, bit for bit
CLAMP_DEF_MD5 := 8cc4328a0917827aaf5824ba9e0e2df1

eco-clamp-check: eco
	md5sum $(ECO_CLAMP)/final.def
	[ "$$(md5sum < $(ECO_CLAMP)/final.def | cut -d' ' -f1)" = $(CLAMP_DEF_MD5) ]

# the change stays in the two regions, moves base cells only inside them, and adds and
# moves at most 250 cells
eco-check: eco base
	python3 scripts/check_eco.py $(BASE_DIR)/final.def $(ECO_LAYOUT)/final.def 250

# the same check on a copy with one added cell moved out of its region must fail, as
# must one on a copy with a base cell of the FFT engine moved
eco-check-negative: eco base
	awk '!moved && /^ *- eco_clamp_[0-9]+ .*PLACED/ { sub(/PLACED \( [0-9]+ [0-9]+ \)/, "PLACED ( 100000 100000 )"); moved = 1 } { print }' \
	    $(ECO_LAYOUT)/final.def > $(ECO_DIR)/outside.def
	! python3 scripts/check_eco.py $(BASE_DIR)/final.def $(ECO_DIR)/outside.def 250 > $(ECO_DIR)/outside.log
	grep -q 'lies outside the regions' $(ECO_DIR)/outside.log
	awk '!moved && /^ *- u_fft_engine\.[^ ]* sky130_fd_sc_hd__[a-z].*PLACED/ { sub(/PLACED \( [0-9]+ /, "PLACED ( 460 "); moved = 1 } { print }' \
	    $(ECO_LAYOUT)/final.def > $(ECO_DIR)/base_moved.def
	! python3 scripts/check_eco.py $(BASE_DIR)/final.def $(ECO_DIR)/base_moved.def 250 > $(ECO_DIR)/base_moved.log
	grep -q 'moved outside the regions' $(ECO_DIR)/base_moved.log

# Every configuration keeps the routed layout of its record sign-off, bit for bit
BASE_DEF_MD5 := fd35564513bcfb3111cc748eead98c52
METAL_DEF_MD5 := 936fa255e6701dbcc112b923d63026b6
COMPACT_DEF_MD5 := 29c93b93f747817f7fe7f2dd11fae261
LOWPOWER_DEF_MD5 := 3a32cf4d30032427a5385bf08ed18a37
FAST_DEF_MD5 := 76271edbb320bfeaaa2ecfc3f2735b5f
DENSE_DEF_MD5 := 6ac787021c94495b92424fc5f7f0532b
LANES2_DEF_MD5 := d5377c441f064b0b14fe4b6abe9b08c5

layout-record-check: base eco eco-clamp-check compact lowpower fast dense lanes2
	set -e; for entry in "$(BASE_DIR) $(BASE_DEF_MD5)" "$(ECO_LAYOUT) $(METAL_DEF_MD5)" "$(COMPACT_DIR) $(COMPACT_DEF_MD5)" \
	        "$(LOWPOWER_DIR) $(LOWPOWER_DEF_MD5)" "$(FAST_DIR) $(FAST_DEF_MD5)" "$(DENSE_DIR) $(DENSE_DEF_MD5)" \
	        "$(LANES2_DIR) $(LANES2_DEF_MD5)"; do \
	    set -- $$entry; \
	    md5sum $$1/final.def; \
	    [ "$$(md5sum < $$1/final.def | cut -d' ' -f1)" = $$2 ] || { echo "$$1: not the record layout"; exit 1; }; \
	done

# every chain of the changed netlist, with the new flip-flops
eco-scan-shift: eco
	python3 scripts/scan_shift_bench.py $(ECO_LAYOUT)/final.v $(ECO_REPORTS)/scan_chains.txt $(ECO_DIR)/scan_shift
	$(call four_state_simulation,$(ECO_DIR)/scan_shift/scan_shift_tb.f,scan_shift_tb,) > $(ECO_DIR)/scan_shift/shift.log 2>&1; \
	    status=$$?; grep -iv warning $(ECO_DIR)/scan_shift/shift.log; \
	    [ $$status -eq 0 ] && grep -qx 'SCAN SHIFT PASS' $(ECO_DIR)/scan_shift/shift.log

# no control output unknown in and after each reset, on the patched RTL
eco-reset-known: eco-source
	mkdir -p $(ECO_DIR)/four_state
	sed 's|^-y rtl|-y $(ECO_SOURCE)/rtl|' tests/four_state/reset_tb.f > $(ECO_DIR)/four_state/reset_tb.f
	$(call four_state_simulation,$(ECO_DIR)/four_state/reset_tb.f,reset_tb,) > $(ECO_DIR)/four_state/reset.log 2>&1
	grep -qx 'BENCH PASS' $(ECO_DIR)/four_state/reset.log

# floorplan, keep-out, routing-layer and scan targets on the changed layout; the two new
# registers of the loop filter can only join chain 6, the one chain through that region
eco-flow-check: eco
	CHECK_DEF=$(ECO_LAYOUT)/final.def CHECK_SCAN_SPREAD=3 $(OPENROAD) scripts/check_floorplan.tcl

# worst slack into each of the loop update's nine stages, from each revision's and the
# derivative's sign-off netlist and parasitics (the loop structure note), the base also
# against the full clock
LOOP_DIR := build/loop

loop-stages: signoff-base signoff-eco signoff-compact signoff-lowpower signoff-fast signoff-dense signoff-lanes2
	mkdir -p $(LOOP_DIR)
	set -e; for entry in "base $(BASE_DIR) constraints carrier_recovery-base" \
	        "base_clock $(BASE_DIR) $(ECO_SOURCE)/constraints carrier_recovery-base" \
	        "eco $(ECO_LAYOUT) $(ECO_SOURCE)/constraints carrier_recovery-eco" \
	        "compact $(COMPACT_DIR) $(ECO_SOURCE)/constraints carrier_recovery_compact" \
	        "lowpower $(LOWPOWER_DIR) $(LOWPOWER_SOURCE)/constraints carrier_recovery_lowpower" \
	        "fast $(FAST_DIR) $(FAST_SOURCE)/constraints carrier_recovery_fast" \
	        "dense $(DENSE_DIR) $(DENSE_SOURCE)/constraints carrier_recovery_dense" \
	        "lanes2 $(LANES2_DIR) $(LANES2_SOURCE)/constraints carrier_recovery_lanes2"; do \
	    set -- $$entry; \
	    for corner in ss_100C_1v60 ff_n40C_1v95; do \
	        LOOP_NETLIST=$$2/final.v LOOP_SPEF=$(SIGNOFF_OUT)/$$4/parasitics/$$corner.spef LOOP_SDC=$$3/func.sdc \
	            LOOP_CORNER=$$corner LOOP_SRAM_VIEWS="$(MACRO_VIEWS)/signoff/$$corner/*.lib" \
	            LOOP_REPORT=$(LOOP_DIR)/$${1}_$$corner.txt sta -no_splash -exit scripts/loop_stages.tcl \
	            > $(LOOP_DIR)/$${1}_$$corner.log 2>&1 || { tail -20 $(LOOP_DIR)/$${1}_$$corner.log; exit 1; }; \
	        cat $(LOOP_DIR)/$${1}_$$corner.txt; \
	    done; \
	done

# the README's picture of the routed base layout
readme-picture: base
	PICTURE_DEF=$(BASE_DIR)/final.def PICTURE_PNG=doc/images/layout.png QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) flow/readme_picture.tcl > $(LOG_DIR)/readme_picture.log 2>&1 || (tail -20 $(LOG_DIR)/readme_picture.log; exit 1)

# the README's picture of the routed derivative, at the scale of the base's
compact-picture: compact
	PICTURE_DEF=$(COMPACT_DIR)/final.def PICTURE_PNG=doc/images/compact_layout.png PICTURE_WIDTH=780 \
	    QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/readme_picture.tcl > $(COMPACT_FLOW)/logs/readme_picture.log 2>&1 \
	    || (tail -20 $(COMPACT_FLOW)/logs/readme_picture.log; exit 1)

# placement picture of the change in the loop-filter region, for the documents
eco-picture: eco base
	$(PYTHON_EXE) scripts/eco_picture.py $(BASE_DIR)/final.def $(ECO_LAYOUT)/final.def doc/images/eco_loop_filter.png

# Compact derivative
# The second revision's patched RTL, synthesized afresh as one netlist and laid
# out by the same stages with the derivative's settings (flow/settings_compact.tcl),
# in folders of its own. The flow's folders are exported, so the call names each.
COMPACT_FLOW := build/compact
COMPACT_DIR := build/compact_layout
COMPACT_MAKE = $(MAKE) FLOW_VARIANT=compact CLOSURE=1 FLOW_DIR=$(COMPACT_FLOW) RTL_LIST=$(ECO_SOURCE)/rtl_files.f \
    SDC_FILE=$(ECO_SOURCE)/constraints/layout.sdc REPORT_SDC_FILE=$(ECO_SOURCE)/constraints/func.sdc \
    SYNTH_NETLIST=$(COMPACT_FLOW)/synth/carrier_recovery.v MACRO_VIEWS=$(COMPACT_FLOW)/macros \
    RESULTS_DIR=$(COMPACT_FLOW)/results REPORTS_DIR=$(COMPACT_FLOW)/reports LOG_DIR=$(COMPACT_FLOW)/logs \
    CHECK_DEF=$(COMPACT_FLOW)/results/detail_place.def BASE_DIR=$(COMPACT_DIR) EARLY_DIR=build/signoff/compact-early

.PHONY: compact-place compact compact-equivalence compact-flow-check-final compact-scan-shift compact-reset-known compact-reset-known-negative compact-spares spares-negative \
    signoff-compact clock-tree layout-record-check compact-picture

# through detailed placement, with the floorplan and spare checks (continuous integration)
compact-place: eco-source
	$(COMPACT_MAKE) place flow-check early EARLY_CONFIG=signoff/carrier_recovery_compact.toml
	python3 scripts/check_spares.py $(COMPACT_FLOW)/results/detail_place.def 300

# to GDS, copied to build/compact_layout for sign-off
compact: eco-source
	$(COMPACT_MAKE) base

# the final netlist proved equal to the patched RTL; sign-off's own comparison leaves
# about 1,070 points of the FFT's bank write data to random simulation
compact-equivalence: compact
	$(COMPACT_MAKE) equivalence EQUIVALENCE_STAGE=final

compact-flow-check-final: compact
	$(COMPACT_MAKE) flow-check CHECK_DEF=$(COMPACT_DIR)/final.def

# no standard cell lies more than 300 um from a spare group
compact-spares: compact
	python3 scripts/check_spares.py $(COMPACT_DIR)/final.def 300

# the same check on the base, whose spares lie in its two ECO regions, must fail
spares-negative: base
	! python3 scripts/check_spares.py $(BASE_DIR)/final.def 300 > build/spares_base.log
	cat build/spares_base.log
	grep -q 'spare groups: FAIL' build/spares_base.log

# No functional output unknown in and after each reset, on the derivative's routed
# netlist with the kit's cell models. Its RTL is the second revision's, which
# eco-reset-known checks with the scan outputs too.
COMPACT_FOUR_STATE := $(COMPACT_FLOW)/four_state

compact-reset-known: compact
	mkdir -p $(COMPACT_FOUR_STATE)
	sed 's|^-y rtl|-DGATE_LEVEL\n$(COMPACT_DIR)/final.v|' tests/four_state/reset_tb.f > $(COMPACT_FOUR_STATE)/reset_tb.f
	$(call four_state_simulation,$(COMPACT_FOUR_STATE)/reset_tb.f,reset_tb,) > $(COMPACT_FOUR_STATE)/reset.log 2>&1
	grep -qx 'BENCH PASS' $(COMPACT_FOUR_STATE)/reset.log

# The same check on a netlist copy must fail, where the symbol valid register loses
# its reset and holds its own output
compact-reset-known-negative: compact
	mkdir -p $(COMPACT_FOUR_STATE)/bad
	perl -0777 -pe 's/(\\u_symbol_port\.dem_valid\S*\s+\(\.D\()([^)]*)(\),\s*\.Q\()([^)]*)(\),\s*\.RESET_B\()[^)]*\)/$${1}$${4}$${3}$${4}$${5}1\x27b1)/s' \
	    $(COMPACT_DIR)/final.v > $(COMPACT_FOUR_STATE)/bad/final.v
	! cmp -s $(COMPACT_DIR)/final.v $(COMPACT_FOUR_STATE)/bad/final.v
	sed 's|^-y rtl|-DGATE_LEVEL\n$(COMPACT_FOUR_STATE)/bad/final.v|' tests/four_state/reset_tb.f > $(COMPACT_FOUR_STATE)/bad/reset_tb.f
	$(call four_state_simulation,$(COMPACT_FOUR_STATE)/bad/reset_tb.f,reset_tb,) > $(COMPACT_FOUR_STATE)/bad/reset.log 2>&1 || true
	grep -q 'unknown control output' $(COMPACT_FOUR_STATE)/bad/reset.log
	! grep -qx 'BENCH PASS' $(COMPACT_FOUR_STATE)/bad/reset.log

signoff-compact: compact
	python3 scripts/power_sources.py $(COMPACT_DIR)/final.def $(COMPACT_DIR)/power_sources.toml
	$(call signoff_run,signoff/carrier_recovery_compact.toml,carrier_recovery_compact,)

# Clock buffers, insertion delay and skew of every configuration, and the two
# clocks' arrivals at their crossing registers, on sign-off's parasitics, one
# corner a session. The dense derivative's plan bounds the arrival difference
# at the crossing pairs at the slow corner (last field; - for none).
CLOCK_DIR := build/clock_tree
DENSE_CROSSING_BOUND := 0.2

clock-tree: signoff-base signoff-eco signoff-compact signoff-lowpower signoff-fast signoff-dense signoff-lanes2
	mkdir -p $(CLOCK_DIR)
	set -e; for entry in "base $(BASE_DIR) carrier_recovery-base . -" \
	        "eco $(ECO_LAYOUT) carrier_recovery-eco $(ECO_SOURCE) -" \
	        "compact $(COMPACT_DIR) carrier_recovery_compact $(ECO_SOURCE) -" \
	        "lowpower $(LOWPOWER_DIR) carrier_recovery_lowpower $(ECO_SOURCE) -" \
	        "fast $(FAST_DIR) carrier_recovery_fast $(FAST_SOURCE) -" \
	        "dense $(DENSE_DIR) carrier_recovery_dense $(DENSE_SOURCE) $(DENSE_CROSSING_BOUND)" \
	        "lanes2 $(LANES2_DIR) carrier_recovery_lanes2 $(LANES2_SOURCE) $(DENSE_CROSSING_BOUND)"; do \
	    set -- $$entry; \
	    for corner in ss_100C_1v60 ff_n40C_1v95; do \
	        bound=; if [ $$corner = ss_100C_1v60 ] && [ $$5 != - ]; then bound=$$5; fi; \
	        CLOCK_CROSSING_BOUND=$$bound CLOCK_NETLIST=$$2/final.v CLOCK_SPEF=$(SIGNOFF_OUT)/$$3/parasitics/$$corner.spef \
	            CLOCK_SDC=$$4/constraints/func.sdc CLOCK_CORNER=$$corner \
	            CLOCK_SRAM_VIEWS="$(MACRO_VIEWS)/signoff/$$corner/*.lib" CLOCK_REPORT=$(CLOCK_DIR)/$${1}_$$corner.txt \
	            sta -no_splash -exit scripts/clock_tree.tcl > $(CLOCK_DIR)/$${1}_$$corner.log 2>&1 \
	            || { tail -20 $(CLOCK_DIR)/$${1}_$$corner.log; exit 1; }; \
	        cat $(CLOCK_DIR)/$${1}_$$corner.txt; \
	    done; \
	done

# The bound on the compact derivative's crossings at 0.1 ns must fail
clock-tree-negative: signoff-compact
	mkdir -p $(CLOCK_DIR)
	! CLOCK_CROSSING_BOUND=0.1 CLOCK_NETLIST=$(COMPACT_DIR)/final.v \
	    CLOCK_SPEF=$(SIGNOFF_OUT)/carrier_recovery_compact/parasitics/ss_100C_1v60.spef \
	    CLOCK_SDC=$(ECO_SOURCE)/constraints/func.sdc CLOCK_CORNER=ss_100C_1v60 \
	    CLOCK_SRAM_VIEWS="$(MACRO_VIEWS)/signoff/ss_100C_1v60/*.lib" CLOCK_REPORT=$(CLOCK_DIR)/negative.txt \
	    sta -no_splash -exit scripts/clock_tree.tcl > $(CLOCK_DIR)/negative.log 2>&1
	grep 'crossing bound: FAIL' $(CLOCK_DIR)/negative.txt

# Worst slack of scan_en's fall from shift to capture, and of its rise back,
# against the 40 ns shift period on each routed layout, with sign-off's
# parasitics: setup at the slow corner, hold at the fast one
SCAN_ENABLE_DIR := build/scan_enable

.PHONY: scan-enable-timing scan-enable-timing-negative

scan-enable-timing: signoff-base signoff-eco signoff-compact signoff-lowpower signoff-fast signoff-dense signoff-lanes2
	mkdir -p $(SCAN_ENABLE_DIR)
	set -e; for entry in "base $(BASE_DIR)/final.v carrier_recovery-base constraints" \
	        "eco $(ECO_LAYOUT)/final.v carrier_recovery-eco $(ECO_SOURCE)/constraints" \
	        "compact $(COMPACT_DIR)/final.v carrier_recovery_compact $(ECO_SOURCE)/constraints" \
	        "lowpower $(LOWPOWER_DIR)/final.v carrier_recovery_lowpower $(LOWPOWER_SOURCE)/constraints" \
	        "fast $(FAST_DIR)/final.v carrier_recovery_fast $(FAST_SOURCE)/constraints" \
	        "dense $(DENSE_DIR)/final.v carrier_recovery_dense $(DENSE_SOURCE)/constraints" \
	        "lanes2 $(LANES2_DIR)/final.v carrier_recovery_lanes2 $(LANES2_SOURCE)/constraints"; do \
	    set -- $$entry; \
	    for corner in ss_100C_1v60 ff_n40C_1v95; do \
	        SCAN_ENABLE_NETLIST=$$2 SCAN_ENABLE_SPEF=$(SIGNOFF_OUT)/$$3/parasitics/$$corner.spef \
	            SCAN_ENABLE_SDC=$$4/shift.sdc SCAN_ENABLE_CORNER=$$corner \
	            SCAN_ENABLE_SRAM_VIEWS="$(MACRO_VIEWS)/signoff/$$corner/*.lib" \
	            SCAN_ENABLE_REPORT=$(SCAN_ENABLE_DIR)/$${1}_$$corner.txt \
	            sta -no_splash -exit scripts/scan_enable_timing.tcl > $(SCAN_ENABLE_DIR)/$${1}_$$corner.log 2>&1 \
	            || { tail -20 $(SCAN_ENABLE_DIR)/$${1}_$$corner.log; exit 1; }; \
	        cat $(SCAN_ENABLE_DIR)/$${1}_$$corner.txt; \
	        grep -q '^PASS' $(SCAN_ENABLE_DIR)/$${1}_$$corner.txt; \
	    done; \
	done

# The speed grade with the tester's input delay stretched to 39.9 ns must fail
scan-enable-timing-negative: signoff-fast
	mkdir -p $(SCAN_ENABLE_DIR)
	! SCAN_ENABLE_INPUT_DELAY=39.9 SCAN_ENABLE_NETLIST=$(FAST_DIR)/final.v \
	    SCAN_ENABLE_SPEF=$(SIGNOFF_OUT)/carrier_recovery_fast/parasitics/ss_100C_1v60.spef \
	    SCAN_ENABLE_SDC=$(FAST_SOURCE)/constraints/shift.sdc SCAN_ENABLE_CORNER=ss_100C_1v60 \
	    SCAN_ENABLE_SRAM_VIEWS="$(MACRO_VIEWS)/signoff/ss_100C_1v60/*.lib" \
	    SCAN_ENABLE_REPORT=$(SCAN_ENABLE_DIR)/negative.txt \
	    sta -no_splash -exit scripts/scan_enable_timing.tcl > $(SCAN_ENABLE_DIR)/negative.log 2>&1
	cat $(SCAN_ENABLE_DIR)/negative.txt
	grep -q '^FAIL: negative setup slack' $(SCAN_ENABLE_DIR)/negative.txt
	! grep -q '^PASS' $(SCAN_ENABLE_DIR)/negative.txt

compact-scan-shift: compact
	python3 scripts/scan_shift_bench.py $(COMPACT_DIR)/final.v $(COMPACT_FLOW)/reports/scan_chains.txt $(COMPACT_FLOW)/scan_shift
	$(call four_state_simulation,$(COMPACT_FLOW)/scan_shift/scan_shift_tb.f,scan_shift_tb,) > $(COMPACT_FLOW)/scan_shift/shift.log 2>&1; \
	    status=$$?; grep -iv warning $(COMPACT_FLOW)/scan_shift/shift.log; \
	    [ $$status -eq 0 ] && grep -qx 'SCAN SHIFT PASS' $(COMPACT_FLOW)/scan_shift/shift.log

# Low-power derivative
# The compact derivative's function and floorplan with clock gates on the SRAM
# ports, the tracking unit's step registers and the configuration registers.
# Its sources are a copy of the base with the second revision's patches and then
# those of lowpower/, and it is laid out by the same stages with the compact
# derivative's settings and then its own (flow/settings_lowpower.tcl).
LOWPOWER_SOURCE := build/lowpower/src
LOWPOWER_PATCHES := lowpower/sram_clocks.patch lowpower/step_clock.patch lowpower/access_clock.patch
LOWPOWER_TEST_PATCHES := lowpower/tests.patch
LOWPOWER_FLOW := build/lowpower
LOWPOWER_DIR := build/lowpower_layout
LOWPOWER_MAKE = $(MAKE) FLOW_VARIANT="compact lowpower" CLOSURE=1 FLOW_DIR=$(LOWPOWER_FLOW) \
    RTL_LIST=$(LOWPOWER_SOURCE)/rtl_files.f SDC_FILE=$(LOWPOWER_SOURCE)/constraints/layout.sdc \
    REPORT_SDC_FILE=$(LOWPOWER_SOURCE)/constraints/func.sdc SYNTH_NETLIST=$(LOWPOWER_FLOW)/synth/carrier_recovery.v \
    MACRO_VIEWS=$(LOWPOWER_FLOW)/macros RESULTS_DIR=$(LOWPOWER_FLOW)/results REPORTS_DIR=$(LOWPOWER_FLOW)/reports \
    LOG_DIR=$(LOWPOWER_FLOW)/logs CHECK_DEF=$(LOWPOWER_FLOW)/results/detail_place.def BASE_DIR=$(LOWPOWER_DIR) \
    EARLY_DIR=build/signoff/lowpower-early

.PHONY: lowpower-source lowpower-place lowpower lowpower-bench lowpower-unit lowpower-verify signoff-lowpower \
    lowpower-equivalence lowpower-flow-check-final lowpower-scan-shift lowpower-reset-known lowpower-spares lowpower-picture \
    lowpower-gates-negative lowpower-power lowpower-lockstep

lowpower-source:
	rm -rf $(LOWPOWER_SOURCE) && mkdir -p $(LOWPOWER_SOURCE)
	cp -r rtl tb tests model constraints design.json $(LOWPOWER_SOURCE)/
	set -e; for patch in $(ECO_PATCHES) $(LOWPOWER_PATCHES) $(LOWPOWER_TEST_PATCHES); do \
	    patch -p1 -d $(LOWPOWER_SOURCE) --forward --fuzz=0 --no-backup-if-mismatch -r - -s < $$patch; \
	done
	python3 scripts/eco_design.py $(LOWPOWER_SOURCE)

# through detailed placement, with the floorplan and spare checks (continuous integration)
lowpower-place: lowpower-source
	$(LOWPOWER_MAKE) place flow-check early EARLY_CONFIG=signoff/carrier_recovery_lowpower.toml
	python3 scripts/check_spares.py $(LOWPOWER_FLOW)/results/detail_place.def 300

# to GDS, copied to build/lowpower_layout for sign-off
lowpower: lowpower-source
	$(LOWPOWER_MAKE) base

# every run of the top-level testbench, and the unit tests of the changed units
LOWPOWER_BENCH_DIR := build/lowpower/bench

lowpower-bench: lowpower-source eco-source
	mkdir -p $(LOWPOWER_BENCH_DIR)
	sed -e 's|^-y rtl|-y $(LOWPOWER_SOURCE)/rtl|' -e 's|^tb/|$(LOWPOWER_SOURCE)/tb/|' tb/bench.f > $(LOWPOWER_BENCH_DIR)/bench.f
	verilator --binary --timing -Wno-fatal -f $(LOWPOWER_BENCH_DIR)/bench.f --top carrier_recovery_tb -j 4 \
	    -Mdir $(LOWPOWER_BENCH_DIR)/obj > $(LOWPOWER_BENCH_DIR).log 2>&1 || (tail -20 $(LOWPOWER_BENCH_DIR).log; exit 1)
	set -e; for run in $(BENCH_RUNS); do \
	    $(LOWPOWER_BENCH_DIR)/obj/Vcarrier_recovery_tb +test=$$run +period_ns=12.82 > $(LOWPOWER_BENCH_DIR)/$$run.log 2>&1; \
	    grep -qx 'BENCH PASS' $(LOWPOWER_BENCH_DIR)/$$run.log || { echo "run $$run failed"; exit 1; }; \
	    echo "run $$run passed"; \
	done

LOWPOWER_UNIT = $(MAKE) -C $(LOWPOWER_SOURCE)/tests/unit/$(1) BUILD=$(abspath build/lowpower/unit/$(1)) TOOLS_MK=$(abspath tools/tools.mk)

lowpower-unit: lowpower-source
	$(call LOWPOWER_UNIT,front)
	$(call LOWPOWER_UNIT,search)
	$(call LOWPOWER_UNIT,tracking)
	$(call LOWPOWER_UNIT,axi)
	$(call LOWPOWER_UNIT,clamp)

lowpower-verify: lowpower-source
	signoff run signoff/carrier_recovery_lowpower.toml --only lock,design,bench,mutants,coverage \
	    --out $(SIGNOFF_OUT)/lowpower-verify -j 4

# the final netlist proved equal to the derivative's own RTL
lowpower-equivalence: lowpower
	$(LOWPOWER_MAKE) equivalence EQUIVALENCE_STAGE=final

lowpower-flow-check-final: lowpower
	$(LOWPOWER_MAKE) flow-check CHECK_DEF=$(LOWPOWER_DIR)/final.def

lowpower-spares: lowpower
	python3 scripts/check_spares.py $(LOWPOWER_DIR)/final.def 300

lowpower-scan-shift: lowpower
	python3 scripts/scan_shift_bench.py $(LOWPOWER_DIR)/final.v $(LOWPOWER_FLOW)/reports/scan_chains.txt $(LOWPOWER_FLOW)/scan_shift
	$(call four_state_simulation,$(LOWPOWER_FLOW)/scan_shift/scan_shift_tb.f,scan_shift_tb,) > $(LOWPOWER_FLOW)/scan_shift/shift.log 2>&1; \
	    status=$$?; grep -iv warning $(LOWPOWER_FLOW)/scan_shift/shift.log; \
	    [ $$status -eq 0 ] && grep -qx 'SCAN SHIFT PASS' $(LOWPOWER_FLOW)/scan_shift/shift.log

# no functional output unknown in and after each reset, on the routed netlist
lowpower-reset-known: lowpower
	mkdir -p $(LOWPOWER_FLOW)/four_state
	sed 's|^-y rtl|-DGATE_LEVEL\n$(LOWPOWER_DIR)/final.v|' tests/four_state/reset_tb.f > $(LOWPOWER_FLOW)/four_state/reset_tb.f
	$(call four_state_simulation,$(LOWPOWER_FLOW)/four_state/reset_tb.f,reset_tb,) > $(LOWPOWER_FLOW)/four_state/reset.log 2>&1
	grep -qx 'BENCH PASS' $(LOWPOWER_FLOW)/four_state/reset.log

# Sign-off reads the SRAM views that the base's synthesis writes, and the second
# revision's bench, which the derivative shares, reads its vectors from that copy.
signoff-lowpower: lowpower eco-source $(synth_STAMP)
	python3 scripts/power_sources.py $(LOWPOWER_DIR)/final.def $(LOWPOWER_DIR)/power_sources.toml
	$(call signoff_run,signoff/carrier_recovery_lowpower.toml,carrier_recovery_lowpower,)

# The derivative's tracking unit against the compact derivative's, every output in
# every cycle, on random samples, gaps, commands, writes and resets, and the same on
# copies whose step clock misses one of its enable terms, each of which must fail
lowpower-lockstep: lowpower-source eco-source
	$(MAKE) -C tests/lowpower verilator negative four_state

# Each new gate's assertion must fire on a copy whose enable is tied high: the
# workload run of the bench on the tracking unit's step clock, the register
# file's access clock and the write port of every 256x32 macro. A last copy
# clocks the 256x32 write gates on the inverted clock, which moves each write
# half a cycle earlier and shows at no port, so only the assertion sees it.
LOWPOWER_NEGATIVE := build/lowpower/negative

define gate_negative
	rm -rf $(LOWPOWER_NEGATIVE)/$(1) && mkdir -p $(LOWPOWER_NEGATIVE)
	cp -r $(LOWPOWER_SOURCE)/rtl $(LOWPOWER_NEGATIVE)/$(1)
	perl -0777 -pi -e '$(3)' $(LOWPOWER_NEGATIVE)/$(1)/$(2)
	! cmp -s $(LOWPOWER_SOURCE)/rtl/$(2) $(LOWPOWER_NEGATIVE)/$(1)/$(2)
	sed -e 's|^-y rtl|-y $(LOWPOWER_NEGATIVE)/$(1)|' -e 's|^tb/|$(LOWPOWER_SOURCE)/tb/|' tb/bench.f > $(LOWPOWER_NEGATIVE)/$(1).f
	verilator --binary --timing -Wno-fatal -f $(LOWPOWER_NEGATIVE)/$(1).f --top carrier_recovery_tb -j 4 \
	    -Mdir $(LOWPOWER_NEGATIVE)/$(1)_obj > $(LOWPOWER_NEGATIVE)/$(1)_build.log 2>&1
	$(LOWPOWER_NEGATIVE)/$(1)_obj/Vcarrier_recovery_tb +test=workload +period_ns=12.82 > $(LOWPOWER_NEGATIVE)/$(1).log 2>&1 || true
	grep -m 1 '$(4)' $(LOWPOWER_NEGATIVE)/$(1).log
	! grep -qx 'BENCH PASS' $(LOWPOWER_NEGATIVE)/$(1).log
endef

lowpower-gates-negative: lowpower-source eco-source
	$(call gate_negative,step,tracking.v,s/wire\s+step_enable = .*;/wire step_enable = 1\x27b1;/,step clock without a step)
	$(call gate_negative,access,register_file.v,s/\.enable    \(execute \| ~rst_n\)/.enable    (1\x27b1)/,access clock without an access)
	$(call gate_negative,write,sram_256x32.v,s/\.enable    \(wr_en\)/.enable    (1\x27b1)/,write port clocked without a write)
	$(call gate_negative,phase,sram_256x32.v,s/u_write_gate \x28\n        \.clk       \x28clk\x29/u_write_gate \x28\n        .clk       \x28~clk\x29/,write port clocked without a write)

# power by group and unit from the sign-off run's per-instance table
lowpower-power: signoff-lowpower
	python3 scripts/power_breakdown.py $(SIGNOFF_OUT)/carrier_recovery_lowpower/power/instances.tsv $(LOWPOWER_DIR)/final.v \
	    $(SIGNOFF_OUT)/carrier_recovery_lowpower/activity/activity.tcl | tee build/lowpower_power.txt
	python3 scripts/cell_breakdown.py $(LOWPOWER_DIR)/final.def --before $(LOWPOWER_FLOW)/results/detail_route.def \
	    --label "low-power derivative" | tee -a build/lowpower_power.txt

lowpower-picture: lowpower
	PICTURE_DEF=$(LOWPOWER_DIR)/final.def PICTURE_PNG=doc/images/lowpower_layout.png PICTURE_WIDTH=780 \
	    QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/readme_picture.tcl > $(LOWPOWER_FLOW)/logs/readme_picture.log 2>&1 \
	    || (tail -20 $(LOWPOWER_FLOW)/logs/readme_picture.log; exit 1)

# The ECO stage, its GDS and its equivalence check
include tools/eco.mk

# 90 MHz speed grade
# The compact derivative's function, outline and floorplan at clk_core 11.11 ns.
# Its sources are a copy of the base with the second revision's patches and then
# those of fast/ (the loop's shorter sums, and constraints derived from the
# period), and it is laid out by the same stages with the compact derivative's
# settings and then its own (flow/settings_fast.tcl).
FAST_SOURCE := build/fast/src
FAST_PATCHES := fast/rtl.patch fast/constraints.patch fast/design.patch
FAST_TEST_PATCHES := fast/tests.patch
FAST_FLOW := build/fast
FAST_DIR := build/fast_layout
FAST_PERIOD := 11.11
FAST_MAKE = $(MAKE) FLOW_VARIANT="compact fast" CLOSURE=1 FLOW_DIR=$(FAST_FLOW) \
    RTL_LIST=$(FAST_SOURCE)/rtl_files.f SDC_FILE=$(FAST_SOURCE)/constraints/layout.sdc \
    REPORT_SDC_FILE=$(FAST_SOURCE)/constraints/func.sdc SYNTH_NETLIST=$(FAST_FLOW)/synth/carrier_recovery.v \
    MACRO_VIEWS=$(FAST_FLOW)/macros RESULTS_DIR=$(FAST_FLOW)/results REPORTS_DIR=$(FAST_FLOW)/reports \
    LOG_DIR=$(FAST_FLOW)/logs CHECK_DEF=$(FAST_FLOW)/results/detail_place.def BASE_DIR=$(FAST_DIR) \
    EARLY_DIR=build/signoff/fast-early

.PHONY: fast-source fast-place fast fast-cases fast-bench fast-bench-negative fast-unit fast-verify signoff-fast fast-equivalence fast-rtl-equivalence \
    fast-flow-check-final fast-scan-shift fast-reset-known fast-spares fast-lockstep fast-power fast-picture

fast-source:
	rm -rf $(FAST_SOURCE) && mkdir -p $(FAST_SOURCE)
	cp -r rtl tb tests model constraints design.json $(FAST_SOURCE)/
	set -e; for patch in $(ECO_PATCHES) $(FAST_PATCHES) $(FAST_TEST_PATCHES); do \
	    patch -p1 -d $(FAST_SOURCE) --forward --fuzz=0 --no-backup-if-mismatch -r - -s < $$patch; \
	done
	python3 scripts/eco_design.py $(FAST_SOURCE)

# through detailed placement, with the floorplan and spare checks (continuous integration)
fast-place: fast-source
	$(FAST_MAKE) place flow-check early EARLY_CONFIG=signoff/carrier_recovery_fast.toml
	python3 scripts/check_spares.py $(FAST_FLOW)/results/detail_place.def 300

# to GDS, copied to build/fast_layout for sign-off
fast: fast-source
	$(FAST_MAKE) base

# the speed grade's variant of the rate_edge case (tests/cases/fast), from the reference model
fast-cases:
	python3 model/gen_cases.py --revision fast

# every run of the top-level testbench at the speed grade's period on the second revision's
# vectors, and its own rate_edge
FAST_BENCH_DIR := build/fast/bench

fast-bench: fast-source eco-source
	mkdir -p $(FAST_BENCH_DIR)
	sed -e 's|^-y rtl|-y $(FAST_SOURCE)/rtl|' -e 's|^tb/|$(FAST_SOURCE)/tb/|' tb/bench.f > $(FAST_BENCH_DIR)/bench.f
	verilator --binary --timing -Wno-fatal -f $(FAST_BENCH_DIR)/bench.f --top carrier_recovery_tb -j 4 \
	    -Mdir $(FAST_BENCH_DIR)/obj > $(FAST_BENCH_DIR).log 2>&1 || (tail -20 $(FAST_BENCH_DIR).log; exit 1)
	set -e; for run in $(BENCH_RUNS); do \
	    $(FAST_BENCH_DIR)/obj/Vcarrier_recovery_tb +test=$$run +period_ns=$(FAST_PERIOD) > $(FAST_BENCH_DIR)/$$run.log 2>&1; \
	    grep -qx 'BENCH PASS' $(FAST_BENCH_DIR)/$$run.log || { echo "run $$run failed"; exit 1; }; \
	    echo "run $$run passed"; \
	done
	$(FAST_BENCH_DIR)/obj/Vcarrier_recovery_tb +test=rate_edge +cases=$(FAST_SOURCE)/tests/cases/fast \
	    +period_ns=$(FAST_PERIOD) > $(FAST_BENCH_DIR)/rate_edge_fast.log 2>&1
	grep -qx 'BENCH PASS' $(FAST_BENCH_DIR)/rate_edge_fast.log
	echo "run rate_edge of tests/cases/fast passed"

# The speed grade's rate_edge on a copy whose lower window sum reads bit 1 of DOPPLER_LOW
# inverted, which must fail; every run of the second revision's vectors passes that copy
FAST_NEGATIVE_DIR := build/fast/bench_negative

fast-bench-negative: fast-source
	rm -rf $(FAST_NEGATIVE_DIR) && mkdir -p $(FAST_NEGATIVE_DIR)
	cp -r $(FAST_SOURCE)/rtl $(FAST_NEGATIVE_DIR)/rtl
	sed -i 's/doppler_low, 16.h0000};/doppler_low ^ 16'"'"'h0002, 16'"'"'h0000};/' $(FAST_NEGATIVE_DIR)/rtl/frequency_clamp.v
	! cmp -s $(FAST_SOURCE)/rtl/frequency_clamp.v $(FAST_NEGATIVE_DIR)/rtl/frequency_clamp.v
	sed -e 's|^-y rtl|-y $(FAST_NEGATIVE_DIR)/rtl|' -e 's|^tb/|$(FAST_SOURCE)/tb/|' tb/bench.f > $(FAST_NEGATIVE_DIR)/bench.f
	verilator --binary --timing -Wno-fatal -f $(FAST_NEGATIVE_DIR)/bench.f --top carrier_recovery_tb -j 4 \
	    -Mdir $(FAST_NEGATIVE_DIR)/obj > $(FAST_NEGATIVE_DIR)/build.log 2>&1 || (tail -20 $(FAST_NEGATIVE_DIR)/build.log; exit 1)
	$(FAST_NEGATIVE_DIR)/obj/Vcarrier_recovery_tb +test=rate_edge +cases=$(FAST_SOURCE)/tests/cases/fast \
	    +period_ns=$(FAST_PERIOD) > $(FAST_NEGATIVE_DIR)/rate_edge_fast.log 2>&1 || true
	grep -q 'CHECK FAILED.*register 0x0c0' $(FAST_NEGATIVE_DIR)/rate_edge_fast.log
	! grep -qx 'BENCH PASS' $(FAST_NEGATIVE_DIR)/rate_edge_fast.log

# unit tests of the units against the model, on the speed grade's copy
FAST_UNIT = $(MAKE) -C $(FAST_SOURCE)/tests/unit/$(1) BUILD=$(abspath build/fast/unit/$(1)) TOOLS_MK=$(abspath tools/tools.mk)

fast-unit: fast-source
	$(call FAST_UNIT,front)
	$(call FAST_UNIT,search)
	$(call FAST_UNIT,tracking)
	$(call FAST_UNIT,axi)
	$(call FAST_UNIT,clamp)

fast-verify: fast-source
	signoff run signoff/carrier_recovery_fast.toml --only lock,design,bench,mutants,coverage \
	    --out $(SIGNOFF_OUT)/fast-verify -j 4

# the final netlist proved equal to the speed grade's own RTL
fast-equivalence: fast
	$(FAST_MAKE) equivalence EQUIVALENCE_STAGE=final

fast-flow-check-final: fast
	$(FAST_MAKE) flow-check CHECK_DEF=$(FAST_DIR)/final.def

fast-spares: fast
	python3 scripts/check_spares.py $(FAST_DIR)/final.def 300

fast-scan-shift: fast
	python3 scripts/scan_shift_bench.py $(FAST_DIR)/final.v $(FAST_FLOW)/reports/scan_chains.txt $(FAST_FLOW)/scan_shift
	$(call four_state_simulation,$(FAST_FLOW)/scan_shift/scan_shift_tb.f,scan_shift_tb,) > $(FAST_FLOW)/scan_shift/shift.log 2>&1; \
	    status=$$?; grep -iv warning $(FAST_FLOW)/scan_shift/shift.log; \
	    [ $$status -eq 0 ] && grep -qx 'SCAN SHIFT PASS' $(FAST_FLOW)/scan_shift/shift.log

# no functional output unknown in and after each reset, on the routed netlist
fast-reset-known: fast
	mkdir -p $(FAST_FLOW)/four_state
	sed 's|^-y rtl|-DGATE_LEVEL\n$(FAST_DIR)/final.v|' tests/four_state/reset_tb.f > $(FAST_FLOW)/four_state/reset_tb.f
	$(call four_state_simulation,$(FAST_FLOW)/four_state/reset_tb.f,reset_tb,) > $(FAST_FLOW)/four_state/reset.log 2>&1
	grep -qx 'BENCH PASS' $(FAST_FLOW)/four_state/reset.log

# Sign-off reads the SRAM views that the base's synthesis writes, and the second
# revision's bench, which the speed grade shares, reads its vectors from that copy.
signoff-fast: fast eco-source $(synth_STAMP)
	python3 scripts/power_sources.py $(FAST_DIR)/final.def $(FAST_DIR)/power_sources.toml
	$(call signoff_run,signoff/carrier_recovery_fast.toml,carrier_recovery_fast,)

# The speed grade's tracking unit against the compact derivative's, every output in
# every cycle, on random samples, gaps, commands, writes and resets, and the same on
# copies with one of the shortened sums spoiled, each of which must fail
fast-lockstep: fast-source eco-source
	$(MAKE) -C tests/fast verilator negative four_state

# The speed grade's loop discriminator and loop filter proved equal to the compact
# derivative's, register by register, and the same proof on a copy whose upper
# window test reads the wrong bit of its sum, which must fail. Inner wires whose
# meaning changed are kept out of the matching (tests/fast/blacklist.txt).
FAST_RTL_EQUIVALENCE := build/fast/rtl_equivalence
empty :=
space := $(empty) $(empty)
LOOP_MODULES := frequency_clamp loop_filter loop_discriminator
LOOP_RENAME = s/^module ($(subst $(space),|,$(LOOP_MODULES))) /module $(1)_\1 /; s/^( +)(frequency_clamp) (u_)/\1$(1)_\2 \3/

# Folder, changed RTL folder
define loop_equivalence
	rm -rf $(1) && mkdir -p $(1)/reference $(1)/changed
	set -e; for module in $(LOOP_MODULES); do \
	    sed -E '$(call LOOP_RENAME,reference)' $(ECO_SOURCE)/rtl/$$module.v > $(1)/reference/$$module.v; \
	    sed -E '$(call LOOP_RENAME,changed)' $(2)/$$module.v > $(1)/changed/$$module.v; \
	done
	cp tests/fast/equivalence.ys tests/fast/blacklist.txt $(1)/
endef

fast-rtl-equivalence: fast-source eco-source
	$(call loop_equivalence,$(FAST_RTL_EQUIVALENCE)/proof,$(FAST_SOURCE)/rtl)
	cd $(FAST_RTL_EQUIVALENCE)/proof && yosys -q -l equivalence.log equivalence.ys
	grep -c 'Equivalence successfully proven' $(FAST_RTL_EQUIVALENCE)/proof/equivalence.log | grep -qx 2
	rm -rf $(FAST_RTL_EQUIVALENCE)/spoiled_rtl && cp -r $(FAST_SOURCE)/rtl $(FAST_RTL_EQUIVALENCE)/spoiled_rtl
	sed -i 's/!high_margin\[33\]/!high_margin[32]/' $(FAST_RTL_EQUIVALENCE)/spoiled_rtl/frequency_clamp.v
	! cmp -s $(FAST_SOURCE)/rtl/frequency_clamp.v $(FAST_RTL_EQUIVALENCE)/spoiled_rtl/frequency_clamp.v
	$(call loop_equivalence,$(FAST_RTL_EQUIVALENCE)/spoiled,$(FAST_RTL_EQUIVALENCE)/spoiled_rtl)
	! (cd $(FAST_RTL_EQUIVALENCE)/spoiled && yosys -q -l equivalence.log equivalence.ys)
	grep 'ERROR: Found [0-9]* unproven' $(FAST_RTL_EQUIVALENCE)/spoiled/equivalence.log

# power by group and unit from the sign-off run's per-instance table
fast-power: signoff-fast
	python3 scripts/power_breakdown.py $(SIGNOFF_OUT)/carrier_recovery_fast/power/instances.tsv $(FAST_DIR)/final.v \
	    $(SIGNOFF_OUT)/carrier_recovery_fast/activity/activity.tcl | tee build/fast_power.txt
	python3 scripts/cell_breakdown.py $(FAST_DIR)/final.def --before $(FAST_FLOW)/results/detail_route.def \
	    --label "speed grade" | tee -a build/fast_power.txt

fast-picture: fast
	PICTURE_DEF=$(FAST_DIR)/final.def PICTURE_PNG=doc/images/fast_layout.png PICTURE_WIDTH=780 \
	    QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/readme_picture.tcl > $(FAST_FLOW)/logs/readme_picture.log 2>&1 \
	    || (tail -20 $(FAST_FLOW)/logs/readme_picture.log; exit 1)

# Dense derivative
# The compact derivative's function and clocks on a 3:2 core at 65% starting
# utilization. Its sources are a copy of the base with the second revision's
# patches and then those of dense/ (the layout constraints' scan_en budget),
# and it is laid out by the same stages with the compact derivative's settings
# and then its own (flow/settings_dense.tcl).
DENSE_SOURCE := build/dense/src
DENSE_PATCHES := dense/constraints.patch
DENSE_FLOW := build/dense
DENSE_DIR := build/dense_layout
DENSE_MAKE = $(MAKE) FLOW_VARIANT="compact dense" CLOSURE=1 FLOW_DIR=$(DENSE_FLOW) \
    RTL_LIST=$(DENSE_SOURCE)/rtl_files.f SDC_FILE=$(DENSE_SOURCE)/constraints/layout.sdc \
    REPORT_SDC_FILE=$(DENSE_SOURCE)/constraints/func.sdc SYNTH_NETLIST=$(DENSE_FLOW)/synth/carrier_recovery.v \
    MACRO_VIEWS=$(DENSE_FLOW)/macros RESULTS_DIR=$(DENSE_FLOW)/results REPORTS_DIR=$(DENSE_FLOW)/reports \
    LOG_DIR=$(DENSE_FLOW)/logs CHECK_DEF=$(DENSE_FLOW)/results/detail_place.def BASE_DIR=$(DENSE_DIR) \
    EARLY_DIR=build/signoff/dense-early

.PHONY: dense-source dense-place dense dense-rtl-same dense-rtl-same-negative clock-tree-negative signoff-dense dense-equivalence dense-flow-check-final \
    dense-scan-shift dense-reset-known dense-spares dense-power dense-picture

dense-source:
	rm -rf $(DENSE_SOURCE) && mkdir -p $(DENSE_SOURCE)
	cp -r rtl tb tests model constraints design.json $(DENSE_SOURCE)/
	set -e; for patch in $(ECO_PATCHES) $(DENSE_PATCHES); do \
	    patch -p1 -d $(DENSE_SOURCE) --forward --fuzz=0 --no-backup-if-mismatch -r - -s < $$patch; \
	done
	python3 scripts/eco_design.py $(DENSE_SOURCE)

# through detailed placement, with the floorplan and spare checks (continuous integration)
dense-place: dense-source
	$(DENSE_MAKE) place flow-check early EARLY_CONFIG=signoff/carrier_recovery_dense.toml
	python3 scripts/check_spares.py $(DENSE_FLOW)/results/detail_place.def 300

# to GDS, copied to build/dense_layout for sign-off
dense: dense-source
	$(DENSE_MAKE) base

# The derivative's RTL, bench and design description are the second revision's,
# file for file; only the layout constraints differ
dense-rtl-same: dense-source eco-source
	diff -r $(ECO_SOURCE)/rtl $(DENSE_SOURCE)/rtl
	diff -r $(ECO_SOURCE)/tb $(DENSE_SOURCE)/tb
	sed 's|$(DENSE_SOURCE)/|$(ECO_SOURCE)/|' $(DENSE_SOURCE)/design.json | cmp - $(ECO_SOURCE)/design.json
	set -e; for mode in func shift interfaces; do cmp $(ECO_SOURCE)/constraints/$$mode.sdc $(DENSE_SOURCE)/constraints/$$mode.sdc; done

# the same check on a copy with one RTL line changed must fail
dense-rtl-same-negative: dense-source eco-source
	rm -rf build/dense/rtl_negative && cp -r $(DENSE_SOURCE)/rtl build/dense/rtl_negative
	sed -i '0,/<=/s/<=/<= ~/' build/dense/rtl_negative/symbol_port.v
	! diff -r -q $(ECO_SOURCE)/rtl build/dense/rtl_negative

# the final netlist proved equal to the derivative's own RTL
dense-equivalence: dense
	$(DENSE_MAKE) equivalence EQUIVALENCE_STAGE=final

dense-flow-check-final: dense
	$(DENSE_MAKE) flow-check CHECK_DEF=$(DENSE_DIR)/final.def

dense-spares: dense
	python3 scripts/check_spares.py $(DENSE_DIR)/final.def 300

dense-scan-shift: dense
	python3 scripts/scan_shift_bench.py $(DENSE_DIR)/final.v $(DENSE_FLOW)/reports/scan_chains.txt $(DENSE_FLOW)/scan_shift
	$(call four_state_simulation,$(DENSE_FLOW)/scan_shift/scan_shift_tb.f,scan_shift_tb,) > $(DENSE_FLOW)/scan_shift/shift.log 2>&1; \
	    status=$$?; grep -iv warning $(DENSE_FLOW)/scan_shift/shift.log; \
	    [ $$status -eq 0 ] && grep -qx 'SCAN SHIFT PASS' $(DENSE_FLOW)/scan_shift/shift.log

# no functional output unknown in and after each reset, on the routed netlist
dense-reset-known: dense
	mkdir -p $(DENSE_FLOW)/four_state
	sed 's|^-y rtl|-DGATE_LEVEL\n$(DENSE_DIR)/final.v|' tests/four_state/reset_tb.f > $(DENSE_FLOW)/four_state/reset_tb.f
	$(call four_state_simulation,$(DENSE_FLOW)/four_state/reset_tb.f,reset_tb,) > $(DENSE_FLOW)/four_state/reset.log 2>&1
	grep -qx 'BENCH PASS' $(DENSE_FLOW)/four_state/reset.log

# Sign-off reads the SRAM views that the base's synthesis writes
signoff-dense: dense $(synth_STAMP)
	python3 scripts/power_sources.py $(DENSE_DIR)/final.def $(DENSE_DIR)/power_sources.toml
	$(call signoff_run,signoff/carrier_recovery_dense.toml,carrier_recovery_dense,)

# power by group and unit from the sign-off run's per-instance table, and the
# placed cells by cause beside the compact derivative's
dense-power: signoff-dense compact
	python3 scripts/power_breakdown.py $(SIGNOFF_OUT)/carrier_recovery_dense/power/instances.tsv $(DENSE_DIR)/final.v \
	    $(SIGNOFF_OUT)/carrier_recovery_dense/activity/activity.tcl | tee build/dense_power.txt
	python3 scripts/cell_breakdown.py $(DENSE_DIR)/final.def --before $(DENSE_FLOW)/results/detail_route.def \
	    --label "dense derivative" | tee -a build/dense_power.txt

dense-picture: dense
	PICTURE_DEF=$(DENSE_DIR)/final.def PICTURE_PNG=doc/images/dense_layout.png PICTURE_WIDTH=751 \
	    QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/readme_picture.tcl > $(DENSE_FLOW)/logs/readme_picture.log 2>&1 \
	    || (tail -20 $(DENSE_FLOW)/logs/readme_picture.log; exit 1)

# Routing demand and cell area of each channel of a layout, from its global
# routes and its final DEF (area budget of the dense derivative)
CHANNEL_DIR := build/channels

define channel_usage
	mkdir -p $(CHANNEL_DIR)/$(1)
	FLOW_VARIANT="$(2)" CHANNEL_DB=$(3)/results/global_route.odb CHANNEL_UNIT_DEF=$(4)/final.def \
	    CHANNEL_OUT=$(CHANNEL_DIR)/$(1) $(LAYOUT_TOOL) scripts/channel_usage.tcl > $(CHANNEL_DIR)/$(1)/channel_usage.log 2>&1 \
	    || (tail -30 $(CHANNEL_DIR)/$(1)/channel_usage.log; exit 1)
	cat $(CHANNEL_DIR)/$(1)/channels.txt
endef

.PHONY: compact-channels dense-channels compact-hold-correlation dense-hold-correlation dense-repair dense-repair-negative

compact-channels: compact
	$(call channel_usage,compact,compact,$(COMPACT_FLOW),$(COMPACT_DIR))

dense-channels: dense
	$(call channel_usage,dense,compact dense,$(DENSE_FLOW),$(DENSE_DIR))

# Hold slack of every endpoint near the margin with the flow's parasitics and
# with sign-off's, on a routed layout: name, flow folder, layout folder,
# constraints folder, sign-off run, settings
HOLD_DIR := build/hold_correlation

define hold_correlation
	mkdir -p $(HOLD_DIR)
	FLOW_VARIANT="$(6)" MACRO_VIEWS=$(2)/macros HOLD_DB=$(2)/results/final.odb HOLD_SDC=$(4)/layout.sdc \
	    HOLD_SPEF=$(SIGNOFF_OUT)/$(5)/parasitics/ff_n40C_1v95.spef HOLD_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
	    HOLD_SLACK_LIMIT=1.0 HOLD_OUT=$(HOLD_DIR)/$(1).tsv $(LAYOUT_TOOL) scripts/hold_correlation.tcl \
	    > $(HOLD_DIR)/$(1).log 2>&1 || (tail -30 $(HOLD_DIR)/$(1).log; exit 1)
	python3 scripts/hold_correlation.py $(HOLD_DIR)/$(1).tsv $(7) | tee $(HOLD_DIR)/$(1).txt
endef

compact-hold-correlation: signoff-compact
	$(call hold_correlation,compact,$(COMPACT_FLOW),$(COMPACT_DIR),$(ECO_SOURCE)/constraints,carrier_recovery_compact,compact,)

# the dense derivative's own, against the 0.1 ns that its flow keeps; the same
# table against 0.01 ns must fail
dense-hold-correlation: signoff-dense
	$(call hold_correlation,dense,$(DENSE_FLOW),$(DENSE_DIR),$(DENSE_SOURCE)/constraints,carrier_recovery_dense,compact dense,--margin 0.1)
	! python3 scripts/hold_correlation.py $(HOLD_DIR)/dense.tsv --margin 0.01 > $(HOLD_DIR)/dense_negative.txt
	grep -q 'hold correlation: FAIL' $(HOLD_DIR)/dense_negative.txt

# Placed cells by cause and by the net they serve, against the dense
# derivative's target of 22,000 repair and hold cells; a limit of 1,000 must fail
DENSE_REPAIR = python3 scripts/repair_breakdown.py $(DENSE_FLOW)/synth/carrier_recovery.v $(DENSE_DIR)/final.v $(DENSE_DIR)/final.def \
    $(DENSE_FLOW)/results/place.def $(addprefix $(DENSE_FLOW)/results/,$(addsuffix .def,detail_place cts scan_enable repair \
    global_route antenna detail_route closure final)) --liberty $(LIB_FILES) $(DENSE_FLOW)/macros/ss_100C_1v60/*.lib

dense-repair: dense
	$(DENSE_REPAIR) --limit 22000 | tee build/dense_repair.txt

dense-repair-negative: dense
	! $(DENSE_REPAIR) --limit 1000 > build/dense_repair_negative.txt
	grep -q '^repair cells: FAIL' build/dense_repair_negative.txt

# Slew repair cells by the stage that added them, the net they buffer and its
# driver, against the limit that each stage repairs to and sign-off's
DENSE_SLEW_CAUSES = python3 scripts/slew_causes.py $(DENSE_DIR)/final.def $(DENSE_FLOW)/results/place.def \
    $(addprefix $(DENSE_FLOW)/results/,$(addsuffix .def,detail_place cts scan_enable repair global_route antenna \
    detail_route closure final)) --liberty $(LIB_FILES) $(DENSE_FLOW)/macros/ss_100C_1v60/*.lib \
    --lef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef $(DENSE_FLOW)/macros/*.lef \
    --sdc $(DENSE_SOURCE)/constraints/interfaces.sdc --rc $(PLATFORM_DIR)/setRC.tcl \
    --settings flow/settings.tcl flow/settings_compact.tcl flow/settings_dense.tcl

.PHONY: dense-slew-causes

dense-slew-causes: dense
	$(DENSE_SLEW_CAUSES) > build/dense_slew_causes.txt

# Two-lane derivative
# The second revision's function at LANES = 2 with the dense derivative's
# clocks, ports and constraints, eight SRAM macros, on a 3:2 core at 65%
# starting utilization. Its sources are a copy of the base with the second
# revision's patches, then the dense derivative's and then those of lanes2/
# (LANES = 2, the bench's vectors at two lanes), and it is laid out by the same
# stages with the compact and dense derivatives' settings and then its own
# (flow/settings_lanes2.tcl).
LANES2_SOURCE := build/lanes2/src
LANES2_PATCHES := lanes2/rtl.patch lanes2/design.patch $(wildcard lanes2/bench.patch lanes2/tests.patch)
LANES2_FLOW := build/lanes2
LANES2_DIR := build/lanes2_layout
LANES2_MAKE = $(MAKE) FLOW_VARIANT="compact dense lanes2" CLOSURE=1 FLOW_DIR=$(LANES2_FLOW) \
    RTL_LIST=$(LANES2_SOURCE)/rtl_files.f SDC_FILE=$(LANES2_SOURCE)/constraints/layout.sdc \
    REPORT_SDC_FILE=$(LANES2_SOURCE)/constraints/func.sdc SYNTH_NETLIST=$(LANES2_FLOW)/synth/carrier_recovery.v \
    MACRO_VIEWS=$(LANES2_FLOW)/macros RESULTS_DIR=$(LANES2_FLOW)/results REPORTS_DIR=$(LANES2_FLOW)/reports \
    LOG_DIR=$(LANES2_FLOW)/logs CHECK_DEF=$(LANES2_FLOW)/results/detail_place.def BASE_DIR=$(LANES2_DIR) \
    EARLY_DIR=build/signoff/lanes2-early

.PHONY: lanes2-source lanes2-place lanes2 lanes2-cases lanes2-bench lanes2-unit lanes2-unit-negative \
    lanes2-last-hypothesis lanes2-last-hypothesis-negative lanes2-verify lanes2-equivalence lanes2-flow-check-final \
    lanes2-spares lanes2-scan-shift lanes2-reset-known signoff-lanes2 lanes2-power lanes2-picture lanes2-channels \
    lanes2-hold-correlation lanes2-repair lanes2-rate-step lanes2-rate-step-negative

lanes2-source:
	rm -rf $(LANES2_SOURCE) && mkdir -p $(LANES2_SOURCE)
	cp -r rtl tb tests model constraints design.json $(LANES2_SOURCE)/
	set -e; for patch in $(ECO_PATCHES) $(DENSE_PATCHES) $(LANES2_PATCHES); do \
	    patch -p1 -d $(LANES2_SOURCE) --forward --fuzz=0 --no-backup-if-mismatch -r - -s < $$patch; \
	done
	python3 scripts/eco_design.py $(LANES2_SOURCE)

# through detailed placement, with the floorplan and spare checks (continuous integration)
lanes2-place: lanes2-source
	$(LANES2_MAKE) place flow-check early EARLY_CONFIG=signoff/carrier_recovery_lanes2.toml
	python3 scripts/check_spares.py $(LANES2_FLOW)/results/detail_place.def 300

# to GDS, copied to build/lanes2_layout for sign-off
lanes2: lanes2-source
	$(LANES2_MAKE) base

# the two-lane testbench vectors, in tests/cases/lanes2
lanes2-cases:
	python3 model/gen_cases.py --revision lanes2

# every run of the top-level testbench on the copy with the two-lane vectors, in Verilator
LANES2_BENCH_DIR := build/lanes2/bench

lanes2-bench: lanes2-source
	mkdir -p $(LANES2_BENCH_DIR)
	sed -e 's|^-y rtl|-y $(LANES2_SOURCE)/rtl|' -e 's|^tb/|$(LANES2_SOURCE)/tb/|' tb/bench.f > $(LANES2_BENCH_DIR)/bench.f
	verilator --binary --timing -Wno-fatal -f $(LANES2_BENCH_DIR)/bench.f --top carrier_recovery_tb -j 4 \
	    -Mdir $(LANES2_BENCH_DIR)/obj > $(LANES2_BENCH_DIR).log 2>&1 || (tail -20 $(LANES2_BENCH_DIR).log; exit 1)
	set -e; for run in $(BENCH_RUNS); do \
	    $(LANES2_BENCH_DIR)/obj/Vcarrier_recovery_tb +test=$$run +period_ns=12.82 +cases=$(LANES2_SOURCE)/tests/cases/lanes2 \
	        > $(LANES2_BENCH_DIR)/$$run.log 2>&1; \
	    grep -qx 'BENCH PASS' $(LANES2_BENCH_DIR)/$$run.log || { echo "run $$run failed"; exit 1; }; \
	    echo "run $$run passed"; \
	done

lanes2-verify: lanes2-source
	signoff run signoff/carrier_recovery_lanes2.toml --only lock,design,bench,mutants,coverage \
	    --out $(SIGNOFF_OUT)/lanes2-verify -j 4

# The search, handoff and sequencer unit tests against the model at two lanes,
# in Verilator and in the four-state simulator
LANES2_UNIT_DIR := build/lanes2/unit

lanes2-unit: lanes2-source
	$(MAKE) -C $(LANES2_SOURCE)/tests/unit/search verilator four_state LANES_SET=2 \
	    OUT=$(abspath $(LANES2_UNIT_DIR)/search) TOOLS_MK=$(abspath tools/tools.mk)

# Each of those tests at two lanes on a copy with one RTL file sized for four
# lanes, which must fail: a 3-bit pass counter in the search (16 passes), and
# 15-bit constants for the handoff's time correction (43,904) and the
# sequencer's epoch (43,520). Each spoiled file still holds the four-lane
# values. The copy takes the tests and the model along, because the tests
# read the RTL beside them.
LANES2_NEGATIVE := build/lanes2/unit/negative

# name, RTL file, substitution, run, failure
define lanes2_unit_negative
	rm -rf $(LANES2_NEGATIVE)/$(1) && mkdir -p $(LANES2_NEGATIVE)/$(1)/tests/unit
	cp -r $(LANES2_SOURCE)/rtl $(LANES2_SOURCE)/model $(LANES2_NEGATIVE)/$(1)/
	cp -r $(LANES2_SOURCE)/tests/unit/search $(LANES2_NEGATIVE)/$(1)/tests/unit/
	perl -pi -e '$(3)' $(LANES2_NEGATIVE)/$(1)/rtl/$(2)
	! cmp -s $(LANES2_SOURCE)/rtl/$(2) $(LANES2_NEGATIVE)/$(1)/rtl/$(2)
	! python3 $(LANES2_NEGATIVE)/$(1)/tests/unit/search/run_tests.py --lanes 2 --out $(LANES2_NEGATIVE)/$(1)/out \
	    --runs $(4) verilator > $(LANES2_NEGATIVE)/$(1)/summary.log
	cat $(LANES2_NEGATIVE)/$(1)/summary.log
	grep '$(5)' $(LANES2_NEGATIVE)/$(1)/out/verilator_2_$(4).log
endef

lanes2-unit-negative: lanes2-source
	$(call lanes2_unit_negative,pass_counter,rate_search.v,s/reg \[3:0\]  pass;/reg [2:0]  pass;/,last_hypothesis,^FAIL noise)
	$(call lanes2_unit_negative,elapsed_width,handoff.v,s/localparam \[15:0\] ELAPSED_COARSE/localparam [14:0] ELAPSED_COARSE/,handoff,^FAIL row)
	$(call lanes2_unit_negative,epoch_width,acq_control.v,s/localparam \[31:0\] EPOCH/localparam [14:0] EPOCH/,sequence,Assertion failed in tb_acq_control.dut)

# The whole block at two lanes on a carrier that only hypothesis 31 matches,
# the last lane of the last pass, in the four-state simulator. The same run on
# a copy whose merge leaves out hypothesis 31 must fail on RESULT_RATE.
LANES2_LAST_DIR := build/lanes2/last_hypothesis
LANES2_LAST_CASE := +case=$(LANES2_SOURCE)/tests/cases/lanes2/last_hypothesis +period_ns=12.82
LANES2_LIST = sed -e 's|^-y rtl|-y $(1)|' -e 's|^tb/|$(LANES2_SOURCE)/tb/|' -e 's|^tests/|$(LANES2_SOURCE)/tests/|' \
    tests/lanes2/lanes2.f > $(2)

lanes2-last-hypothesis: lanes2-source
	mkdir -p $(LANES2_LAST_DIR)
	$(call LANES2_LIST,$(LANES2_SOURCE)/rtl,$(LANES2_LAST_DIR)/lanes2.f)
	$(call four_state_simulation,$(LANES2_LAST_DIR)/lanes2.f,carrier_recovery_lanes2_tb,$(LANES2_LAST_CASE)) \
	    > $(LANES2_LAST_DIR)/last_hypothesis.log 2>&1
	grep 'irq after' $(LANES2_LAST_DIR)/last_hypothesis.log
	grep -qx 'BENCH PASS' $(LANES2_LAST_DIR)/last_hypothesis.log

lanes2-last-hypothesis-negative: lanes2-source
	rm -rf $(LANES2_LAST_DIR)/spoiled && mkdir -p $(LANES2_LAST_DIR)/spoiled
	cp -r $(LANES2_SOURCE)/rtl $(LANES2_LAST_DIR)/spoiled/rtl
	sed -i 's/(merge_index < 6.d32)/(merge_index < 6'"'"'d31)/' $(LANES2_LAST_DIR)/spoiled/rtl/rate_search.v
	! cmp -s $(LANES2_SOURCE)/rtl/rate_search.v $(LANES2_LAST_DIR)/spoiled/rtl/rate_search.v
	$(call LANES2_LIST,$(LANES2_LAST_DIR)/spoiled/rtl,$(LANES2_LAST_DIR)/spoiled/lanes2.f)
	$(call four_state_simulation,$(LANES2_LAST_DIR)/spoiled/lanes2.f,carrier_recovery_lanes2_tb,$(LANES2_LAST_CASE)) \
	    > $(LANES2_LAST_DIR)/spoiled/last_hypothesis.log 2>&1 || true
	grep 'CHECK FAILED.*register 0x084' $(LANES2_LAST_DIR)/spoiled/last_hypothesis.log
	! grep -qx 'BENCH PASS' $(LANES2_LAST_DIR)/spoiled/last_hypothesis.log

# the final netlist proved equal to the derivative's own RTL
lanes2-equivalence: lanes2
	$(LANES2_MAKE) equivalence EQUIVALENCE_STAGE=final

lanes2-flow-check-final: lanes2
	$(LANES2_MAKE) flow-check CHECK_DEF=$(LANES2_DIR)/final.def

lanes2-spares: lanes2
	python3 scripts/check_spares.py $(LANES2_DIR)/final.def 300

lanes2-scan-shift: lanes2
	python3 scripts/scan_shift_bench.py $(LANES2_DIR)/final.v $(LANES2_FLOW)/reports/scan_chains.txt $(LANES2_FLOW)/scan_shift
	$(call four_state_simulation,$(LANES2_FLOW)/scan_shift/scan_shift_tb.f,scan_shift_tb,) > $(LANES2_FLOW)/scan_shift/shift.log 2>&1; \
	    status=$$?; grep -iv warning $(LANES2_FLOW)/scan_shift/shift.log; \
	    [ $$status -eq 0 ] && grep -qx 'SCAN SHIFT PASS' $(LANES2_FLOW)/scan_shift/shift.log

# no functional output unknown in and after each reset, on the routed netlist
lanes2-reset-known: lanes2
	mkdir -p $(LANES2_FLOW)/four_state
	sed 's|^-y rtl|-DGATE_LEVEL\n$(LANES2_DIR)/final.v|' tests/four_state/reset_tb.f > $(LANES2_FLOW)/four_state/reset_tb.f
	$(call four_state_simulation,$(LANES2_FLOW)/four_state/reset_tb.f,reset_tb,) > $(LANES2_FLOW)/four_state/reset.log 2>&1
	grep -qx 'BENCH PASS' $(LANES2_FLOW)/four_state/reset.log

# Sign-off reads the SRAM views that the base's synthesis writes
signoff-lanes2: lanes2 $(synth_STAMP)
	python3 scripts/power_sources.py $(LANES2_DIR)/final.def $(LANES2_DIR)/power_sources.toml
	$(call signoff_run,signoff/carrier_recovery_lanes2.toml,carrier_recovery_lanes2,)

# power by group and unit from the sign-off run's per-instance table
lanes2-power: signoff-lanes2
	python3 scripts/power_breakdown.py $(SIGNOFF_OUT)/carrier_recovery_lanes2/power/instances.tsv $(LANES2_DIR)/final.v \
	    $(SIGNOFF_OUT)/carrier_recovery_lanes2/activity/activity.tcl | tee build/lanes2_power.txt
	python3 scripts/cell_breakdown.py $(LANES2_DIR)/final.def --before $(LANES2_FLOW)/results/detail_route.def \
	    --label "two-lane derivative" | tee -a build/lanes2_power.txt

lanes2-picture: lanes2
	PICTURE_DEF=$(LANES2_DIR)/final.def PICTURE_PNG=doc/images/lanes2_layout.png PICTURE_WIDTH=696 \
	    QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/readme_picture.tcl > $(LANES2_FLOW)/logs/readme_picture.log 2>&1 \
	    || (tail -20 $(LANES2_FLOW)/logs/readme_picture.log; exit 1)

# the channels of its own global routes (area budget of the two-lane derivative)
lanes2-channels: lanes2
	$(call channel_usage,lanes2,compact dense lanes2,$(LANES2_FLOW),$(LANES2_DIR))

# sign-off's hold against the flow's on its own layout, against the 0.1 ns margin
lanes2-hold-correlation: signoff-lanes2
	$(call hold_correlation,lanes2,$(LANES2_FLOW),$(LANES2_DIR),$(LANES2_SOURCE)/constraints,carrier_recovery_lanes2,compact dense lanes2,--margin 0.1)

# placed cells by cause, beside the dense derivative's
LANES2_REPAIR = python3 scripts/repair_breakdown.py $(LANES2_FLOW)/synth/carrier_recovery.v $(LANES2_DIR)/final.v $(LANES2_DIR)/final.def \
    $(LANES2_FLOW)/results/place.def $(addprefix $(LANES2_FLOW)/results/,$(addsuffix .def,detail_place cts scan_enable repair \
    global_route antenna detail_route closure final)) --liberty $(LIB_FILES) $(LANES2_FLOW)/macros/ss_100C_1v60/*.lib

lanes2-repair: lanes2
	$(LANES2_REPAIR) --limit 22000 | tee build/lanes2_repair.txt

# RATE_STEP at its two-lane limit of 0x0130, over true rates 0.40 to 0.60 of a step past
# hypotheses 10 to 12 and 20 to 22. In the model the refinement offset must stay within
# -128 to 127 bins and f_L within 8 fourth-power bins of the carrier, and the chain
# testbench must give the model's REFINE_RESULT on the extreme cases. The negative runs
# the same check at 0x017C, which must fail on hypothesis 12 + 0.482 step with the RTL
# still matching the model, and then a chain testbench left at RATE_STEP 0x0100, whose
# results must differ from the model's.
LANES2_RATE_STEP_DIR := build/lanes2/rate_step
LANES2_RATE_STEP = python3 $(LANES2_SOURCE)/tests/lanes2/rate_step_limit.py \
    --command '$(call four_state_simulation,{list},{top},)'

lanes2-rate-step: lanes2-source
	mkdir -p $(LANES2_RATE_STEP_DIR)
	$(LANES2_RATE_STEP) --rate-step 0x0130 --out $(LANES2_RATE_STEP_DIR)/limit > $(LANES2_RATE_STEP_DIR)/limit.log; \
	    status=$$?; cat $(LANES2_RATE_STEP_DIR)/limit.log; exit $$status

lanes2-rate-step-negative: lanes2-source
	rm -rf $(LANES2_RATE_STEP_DIR)/negative && mkdir -p $(LANES2_RATE_STEP_DIR)/negative
	! $(LANES2_RATE_STEP) --rate-step 0x017C --out $(LANES2_RATE_STEP_DIR)/negative/half_step \
	    > $(LANES2_RATE_STEP_DIR)/negative/half_step.log
	grep -v '^FAIL hypothesis' $(LANES2_RATE_STEP_DIR)/negative/half_step.log
	grep '^FAIL hypothesis 12 + 0.482 step' $(LANES2_RATE_STEP_DIR)/negative/half_step.log
	grep -q '^PASS RTL hypothesis 12 + 0.482 step' $(LANES2_RATE_STEP_DIR)/negative/half_step.log
	! grep -q '^FAIL RTL' $(LANES2_RATE_STEP_DIR)/negative/half_step.log
	! $(LANES2_RATE_STEP) --rate-step 0x0130 --bench-rate-step 0x0100 --hypotheses 12 \
	    --out $(LANES2_RATE_STEP_DIR)/negative/bench_step > $(LANES2_RATE_STEP_DIR)/negative/bench_step.log
	cat $(LANES2_RATE_STEP_DIR)/negative/bench_step.log
	grep -q '^FAIL RTL hypothesis 12 + 0.482 step' $(LANES2_RATE_STEP_DIR)/negative/bench_step.log
	! grep -q '^FAIL hypothesis' $(LANES2_RATE_STEP_DIR)/negative/bench_step.log
