# Synthesis with gatesyn, the layout stages in laypnr, the equivalence check in eqcheck, and GDS

FLOW_DIR ?= build/flow
FLOW_HOME ?= /opt/orfs/flow

export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/sky130hd
export LIB_FILES ?= $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
export FAST_LIB_FILES ?= $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
export MACRO_VIEWS ?= $(FLOW_DIR)/macros
export RESULTS_DIR ?= $(FLOW_DIR)/results
export REPORTS_DIR ?= $(FLOW_DIR)/reports
export LOG_DIR ?= $(FLOW_DIR)/logs
export SYNTH_NETLIST ?= $(FLOW_DIR)/synth/carrier_recovery.v
export SDC_FILE ?= constraints/layout.sdc
export REPORT_SDC_FILE ?= constraints/func.sdc
export CHECK_DEF ?= $(RESULTS_DIR)/detail_place.def
# A layout whose pin shapes the pins stage copies (empty: pins placed by edge)
export PIN_DEF ?=

SYNTH_COUNTS = $(FLOW_DIR)/synth/cell_counts.txt
SYNTH_UNITS = $(FLOW_DIR)/synth/unit_counts.txt
SYNTH_HINTS = $(FLOW_DIR)/synth/hints
SDC_FILES = $(addprefix $(dir $(SDC_FILE)),interfaces.sdc func.sdc shift.sdc layout.sdc)

# A derivative's settings files, read by every stage after the block's
FLOW_VARIANT ?=
export FLOW_VARIANT
SETTINGS_FILES = flow/settings.tcl $(foreach variant,$(FLOW_VARIANT),flow/settings_$(variant).tcl)
STAMP_DIR = $(FLOW_DIR)/stamps
EQUIVALENCE_DIR = $(FLOW_DIR)/equivalence_$(EQUIVALENCE_STAGE)
EQUIVALENCE_BUDGET ?= 900
NEGATIVE_DIR = $(FLOW_DIR)/negative
EARLY_DIR ?= build/signoff/early

# Four threads, so that runs repeat exactly
GATESYN = gatesyn
LAYPNR = laypnr -threads 4 -no_splash -exit
OPENROAD = openroad -threads 4 -no_splash -exit
# the layout tool as the top Makefile's reports call it
LAYOUT_TOOL = $(LAYPNR)
EQCHECK = eqcheck
TIMED = /usr/bin/time -a -o $(abspath $(LOG_DIR))/times.txt -f

# RTL files, by default those that sign-off reads
ifeq ($(RTL_LIST),)
RTL_LIST = $(FLOW_DIR)/rtl_files.f
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
else
RTL_FILES := $(shell grep -v '^ *\#' $(RTL_LIST))
endif

# Content stamps
# A stage is redone when the content of its inputs changes, whatever their
# dates, since a fresh checkout dates every file anew. Each stage's key is
# the checksum of the key before it and of its own scripts, so a change
# anywhere upstream reaches every later stage, and its stamp file carries the
# key in its name. The stages themselves still run in make's order.
chain_key = $(firstword $(shell { echo '$(1)'; cat $(2); } | md5sum))

synth_KEY := $(call chain_key,$(RTL_FILES) $(LIB_FILES) $(FAST_LIB_FILES) $(PLATFORM_DIR),\
    $(RTL_FILES) tools/synth.tcl $(SETTINGS_FILES) $(SDC_FILES) scripts/macro_views.sh scripts/sram_corner_views.py)
synth_STAMP := $(STAMP_DIR)/synth.$(synth_KEY)

.PHONY: synth floorplan place cts repair global_route detail_route final gds base equivalence early \
    flow-report flow-check flow-check-negative flow-negative flow-negative-unmatched \
    flow-negative-unconstrained flow-negative-macro flow-negative-supply flow-ci flow-clean

synth: $(synth_STAMP)

$(synth_STAMP):
	@mkdir -p $(STAMP_DIR) $(LOG_DIR) $(dir $(SYNTH_NETLIST))
	@rm -f $(STAMP_DIR)/synth.*
	printf '%s\n' $(RTL_FILES) > $(FLOW_DIR)/rtl_files.f
	scripts/macro_views.sh $(MACRO_VIEWS)
	rm -rf $(SYNTH_HINTS)
	$(TIMED) "synth %e s" $(GATESYN) tools/synth.tcl $(FLOW_DIR)/rtl_files.f $(SYNTH_NETLIST) \
	    $(SYNTH_COUNTS) $(SYNTH_UNITS) $(SDC_FILE) $(MACRO_VIEWS) $(SYNTH_HINTS) \
	    > $(LOG_DIR)/synth.log 2>&1 || (tail -30 $(LOG_DIR)/synth.log; exit 1)
	@touch $@

# Files that a stage reads besides the database before it enter its key too.
pins_INPUTS = $(PIN_DEF)

# Each stage reads the database of the one before and writes its own
define layout_stage
$(1)_KEY := $$(call chain_key,$$($(2)_KEY),flow/load.tcl tools/layout_hooks.tcl flow/$(1).tcl $$($(1)_INPUTS))
$(1)_STAMP := $(STAMP_DIR)/$(1).$$($(1)_KEY)

$$($(1)_STAMP): $$($(2)_STAMP)
	@mkdir -p $(RESULTS_DIR) $(REPORTS_DIR) $(LOG_DIR)
	@rm -f $(STAMP_DIR)/$(1).*
	$(TIMED) "$(1) %e s" $(LAYPNR) flow/$(1).tcl > $(LOG_DIR)/$(1).log 2>&1 \
	    || (tail -30 $(LOG_DIR)/$(1).log; exit 1)
	@touch $$@
endef

$(eval $(call layout_stage,floorplan,synth))
$(eval $(call layout_stage,macros,floorplan))
$(eval $(call layout_stage,pins,macros))
$(eval $(call layout_stage,keepout,pins))
$(eval $(call layout_stage,taps,keepout))
$(eval $(call layout_stage,pdn,taps))
$(eval $(call layout_stage,scan_swap,pdn))
$(eval $(call layout_stage,regions,scan_swap))
$(eval $(call layout_stage,place,regions))
$(eval $(call layout_stage,scan_stitch,place))
$(eval $(call layout_stage,detail_place,scan_stitch))
$(eval $(call layout_stage,cts,detail_place))
$(eval $(call layout_stage,scan_enable,cts))
$(eval $(call layout_stage,repair,scan_enable))
$(eval $(call layout_stage,global_route,repair))
$(eval $(call layout_stage,antenna,global_route))
$(eval $(call layout_stage,detail_route,antenna))

# Closure on the routed database, on by default (CLOSURE=0 leaves it out).
# The open router's antenna check lists the nets that the stage routes again,
# and must find none in its result.
ANTENNA_CHECK = ANTENNA_DEF=$(RESULTS_DIR)/$(1).def ANTENNA_NETS=$(REPORTS_DIR)/antenna_nets_$(1).txt \
    $(OPENROAD) flow/antenna_nets.tcl > $(LOG_DIR)/antenna_nets_$(1).log 2>&1 \
    || (tail -30 $(LOG_DIR)/antenna_nets_$(1).log; exit 1)

CLOSURE ?= 1
ifeq ($(CLOSURE),1)
export ROUTED_STAGE = closure
closure_KEY := $(call chain_key,$(detail_route_KEY),flow/load.tcl tools/layout_hooks.tcl flow/closure.tcl flow/antenna_nets.tcl)
closure_STAMP := $(STAMP_DIR)/closure.$(closure_KEY)

$(closure_STAMP): $(detail_route_STAMP)
	@rm -f $(STAMP_DIR)/closure.*
	$(call ANTENNA_CHECK,detail_route)
	ANTENNA_NETS=$(REPORTS_DIR)/antenna_nets_detail_route.txt $(TIMED) "closure %e s" $(LAYPNR) flow/closure.tcl \
	    > $(LOG_DIR)/closure.log 2>&1 || (tail -30 $(LOG_DIR)/closure.log; exit 1)
	$(call ANTENNA_CHECK,closure)
	[ ! -s $(REPORTS_DIR)/antenna_nets_closure.txt ] || { echo "closure: antenna violations remain:"; \
	    cat $(REPORTS_DIR)/antenna_nets_closure.txt; exit 1; }
	@touch $@

$(eval $(call layout_stage,fill,closure))
else
export ROUTED_STAGE = detail_route
$(eval $(call layout_stage,fill,detail_route))
endif
$(eval $(call layout_stage,final,fill))

floorplan: $(pdn_STAMP)
place: $(detail_place_STAMP) flow-report
cts: $(cts_STAMP)
repair: $(repair_STAMP)
global_route: $(global_route_STAMP)
detail_route: $(detail_route_STAMP)
final: $(final_STAMP)

# Timing, utilization and a picture of the placed design
flow-report: $(detail_place_STAMP)
	$(TIMED) "report %e s" $(LAYPNR) flow/report.tcl > $(LOG_DIR)/report.log 2>&1 \
	    || (tail -30 $(LOG_DIR)/report.log; exit 1)
	QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/picture.tcl > $(LOG_DIR)/picture.log 2>&1 \
	    || (tail -30 $(LOG_DIR)/picture.log; exit 1)

# GDS and picture of the routed design
# KLayout streams the final DEF with the kit's cell and SRAM layouts. The
# kit's layer map has no fill purpose, so the metal fill layers (datatype
# 28 on each metal's mask layer) are added to a run-time copy.
KIT_MAP = $(PDK_ROOT)/sky130A/libs.tech/klayout/tech/sky130A.map
GDS_LIBRARIES = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds \
    $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/sky130_sram_2kbyte_1rw1r_32x512_8.gds \
    $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/sky130_sram_1kbyte_1rw1r_32x256_8.gds
PYTHON_EXE ?= python3
BASE_DIR ?= build/base

gds_KEY := $(call chain_key,$(final_KEY),scripts/def_to_gds.py flow/picture.tcl)
gds_STAMP := $(STAMP_DIR)/gds.$(gds_KEY)

gds: $(gds_STAMP)

$(gds_STAMP): $(final_STAMP)
	@rm -f $(STAMP_DIR)/gds.*
	{ cat $(KIT_MAP); printf '%s FILL %s 28\n' met1 36 met2 41 met3 34 met4 51 met5 59; } > $(RESULTS_DIR)/layers.map
	$(TIMED) "gds %e s" $(PYTHON_EXE) scripts/def_to_gds.py $(RESULTS_DIR)/final.gds $(RESULTS_DIR)/final.def \
	    $(RESULTS_DIR)/layers.map --lef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef \
	    $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef $(MACRO_VIEWS)/*.lef --gds $(GDS_LIBRARIES) \
	    > $(LOG_DIR)/gds.log 2>&1 || (tail -30 $(LOG_DIR)/gds.log; exit 1)
	PICTURE_STAGE=final QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/picture.tcl > $(LOG_DIR)/final_picture.log 2>&1 \
	    || (tail -30 $(LOG_DIR)/final_picture.log; exit 1)
	@touch $@

# The final layout at the paths that sign-off reads
base: $(gds_STAMP)
	mkdir -p $(BASE_DIR)
	cp $(RESULTS_DIR)/final.def $(RESULTS_DIR)/final.gds $(RESULTS_DIR)/final.odb $(RESULTS_DIR)/final.v $(BASE_DIR)/

# Equivalence of a stage's netlist with the RTL, by default the placed one
# eqcheck refuses a path through a symbolic link and inputs in its own
# folder, so it runs in the resolved folder with its inputs in in/. Scan is
# held off by the job's constants, and the scan outputs, which the RTL ties
# low, are taken off the reference and off a copy of the netlist.
EQUIVALENCE_STAGE ?= detail_place
equivalence_KEY := $(call chain_key,$($(EQUIVALENCE_STAGE)_KEY),tools/equivalence.yaml)
equivalence_STAMP := $(STAMP_DIR)/equivalence_$(EQUIVALENCE_STAGE).$(equivalence_KEY)

equivalence: $(equivalence_STAMP)

$(equivalence_STAMP): $($(EQUIVALENCE_STAGE)_STAMP)
	@rm -f $(STAMP_DIR)/equivalence_$(EQUIVALENCE_STAGE).*
	rm -rf $(EQUIVALENCE_DIR)
	mkdir -p $(EQUIVALENCE_DIR)/in
	$(GATESYN) ref --top carrier_recovery $(addprefix --lib ,$(LIB_FILES)) $$(printf -- '--lib %s ' $(MACRO_VIEWS)/*.lib) \
	    --remove-port scan_out --findings $(EQUIVALENCE_DIR)/in/findings.txt \
	    -o $(EQUIVALENCE_DIR)/in/reference.v $(RTL_FILES) > $(EQUIVALENCE_DIR)/reference.log 2>&1 \
	    || (tail -30 $(EQUIVALENCE_DIR)/reference.log; exit 1)
	perl -0777 -pe 's/,\n\s*scan_out\);/);/; s/\n\s*scan_out,//; s/\n output \[7:0\] scan_out;/\n wire [7:0] scan_out;/' \
	    $(RESULTS_DIR)/$(EQUIVALENCE_STAGE).v > $(EQUIVALENCE_DIR)/in/netlist.v
	cp -r $(SYNTH_HINTS) $(EQUIVALENCE_DIR)/in/hints
	libraries=$$(for lib in $(LIB_FILES) $(MACRO_VIEWS)/*.lib; do printf "'%s', " "$$(readlink -f $$lib)"; done); \
	    sed -e "s|@LIBERTY@|$${libraries%, }|" -e 's|@BUDGET@|$(EQUIVALENCE_BUDGET)|' \
	    tools/equivalence.yaml > $(EQUIVALENCE_DIR)/job.yaml
	cd $$(readlink -f $(EQUIVALENCE_DIR)) && $(TIMED) "equivalence %e s" $(EQCHECK) --config job.yaml \
	    > eqcheck.out 2>&1 || (tail -5 eqcheck.out; echo "equivalence: FAIL, see $(EQUIVALENCE_DIR)"; exit 1)
	grep Verdict $(EQUIVALENCE_DIR)/eqcheck.out
	@touch $@

# Sign-off's early checks on the placed design
EARLY_CONFIG ?= signoff/carrier_recovery.toml

early: $(detail_place_STAMP)
	signoff run $(EARLY_CONFIG) --early $(CHECK_DEF) --out $(EARLY_DIR) \
	    > $(LOG_DIR)/early.log 2>&1 || (cat $(LOG_DIR)/early.log; exit 1)
	cat $(LOG_DIR)/early.log
	grep -q '^SIGNOFF PARTIAL' $(LOG_DIR)/early.log

# Floorplan and scan targets on the placed design
flow-check: $(detail_place_STAMP)
	$(OPENROAD) scripts/check_floorplan.tcl

# The same check on a copy with one cell moved into the keep-out must fail
flow-check-negative: $(detail_place_STAMP)
	awk '/^UNITS/ {unit = $$4} /^DIEAREA/ {right = $$7; top = $$8} \
	    !moved && /sky130_fd_sc_hd__nand2_1 .*PLACED/ { \
	        sub(/PLACED \( [0-9]+ [0-9]+ \)/, "PLACED ( " right - 100 * unit " " top - 100 * unit " )"); moved = 1 } \
	    { print }' $(CHECK_DEF) > $(RESULTS_DIR)/keepout_intruder.def
	! CHECK_DEF=$(RESULTS_DIR)/keepout_intruder.def $(OPENROAD) scripts/check_floorplan.tcl

# Stage checks on bad inputs
# Each must stop its stage with the flow's own message. The SDC cases run
# the floorplan stage into a scratch folder, the layout cases spoil a copy of
# the placed database in memory and try to save it.
flow-negative: flow-check-negative flow-negative-unmatched flow-negative-unconstrained \
    flow-negative-macro flow-negative-supply

flow-negative-unmatched: $(synth_STAMP)
	@mkdir -p $(NEGATIVE_DIR)
	{ cat $(SDC_FILE); echo 'set_false_path -to [get_ports no_such_port]'; } > $(NEGATIVE_DIR)/unmatched.sdc
	! RESULTS_DIR=$(NEGATIVE_DIR) SDC_FILE=$(NEGATIVE_DIR)/unmatched.sdc \
	    $(LAYPNR) flow/floorplan.tcl > $(NEGATIVE_DIR)/unmatched.log 2>&1
	grep 'constraints: ' $(NEGATIVE_DIR)/unmatched.log

flow-negative-unconstrained: $(synth_STAMP)
	@mkdir -p $(NEGATIVE_DIR)
	grep '^create_clock' $(SDC_FILE) > $(NEGATIVE_DIR)/clocks_only.sdc
	! RESULTS_DIR=$(NEGATIVE_DIR) SDC_FILE=$(NEGATIVE_DIR)/clocks_only.sdc \
	    $(LAYPNR) flow/floorplan.tcl > $(NEGATIVE_DIR)/unconstrained.log 2>&1
	grep 'constraints: ' $(NEGATIVE_DIR)/unconstrained.log

flow-negative-macro flow-negative-supply: flow-negative-%: $(detail_place_STAMP)
	@mkdir -p $(NEGATIVE_DIR)
	! NEGATIVE_START=$(RESULTS_DIR)/detail_place.odb RESULTS_DIR=$(NEGATIVE_DIR) \
	    NEGATIVE_CASE=$(if $(filter macro,$*),macro_overlap,floating_supply) \
	    $(LAYPNR) scripts/negative_case.tcl > $(NEGATIVE_DIR)/$*.log 2>&1
	grep -E '(macros: [0-9]+ illegal|supply: [0-9]+ cells)' $(NEGATIVE_DIR)/$*.log

# What continuous integration runs after the placed design
flow-ci: place flow-check equivalence early flow-negative

flow-clean:
	rm -rf $(RESULTS_DIR) $(REPORTS_DIR) $(LOG_DIR) $(STAMP_DIR) $(FLOW_DIR)/equivalence_* $(NEGATIVE_DIR) \
	    $(FLOW_DIR)/synth $(MACRO_VIEWS)
