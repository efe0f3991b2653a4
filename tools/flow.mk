# Synthesis with gatesyn and the layout stages in laypnr, through detailed placement

FLOW_DIR ?= build/flow
RTL_LIST ?= $(FLOW_DIR)/rtl_files.f
FLOW_HOME ?= /opt/orfs/flow

export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/sky130hd
export LIB_FILES ?= $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
export MACRO_VIEWS ?= $(FLOW_DIR)/macros
export RESULTS_DIR ?= $(FLOW_DIR)/results
export REPORTS_DIR ?= $(FLOW_DIR)/reports
export LOG_DIR ?= $(FLOW_DIR)/logs
export SYNTH_NETLIST ?= $(FLOW_DIR)/synth/carrier_recovery.v
export SDC_FILE ?= constraints/layout.sdc
export REPORT_SDC_FILE ?= constraints/func.sdc
export CHECK_DEF ?= $(RESULTS_DIR)/detail_place.def

SYNTH_COUNTS = $(FLOW_DIR)/synth/cell_counts.txt
SYNTH_UNITS = $(FLOW_DIR)/synth/unit_counts.txt
SDC_FILES = constraints/interfaces.sdc constraints/func.sdc constraints/shift.sdc constraints/layout.sdc
FLOW_COMMON = flow/load.tcl flow/settings.tcl $(SDC_FILES) $(MACRO_VIEWS)/.done

# Four threads, so that runs repeat exactly
GATESYN = gatesyn
LAYPNR = laypnr -threads 4 -no_splash -exit
OPENROAD = openroad -threads 4 -no_splash -exit

.PHONY: synth floorplan place flow-report flow-check flow-check-negative flow-clean

synth: $(SYNTH_NETLIST)
floorplan: $(RESULTS_DIR)/pdn.odb
place: $(RESULTS_DIR)/detail_place.odb flow-report

# The RTL file list, by default the one that sign-off reads
$(FLOW_DIR)/rtl_files.f: design.json
	@mkdir -p $(dir $@)
	python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))' > $@

$(MACRO_VIEWS)/.done: scripts/macro_views.sh
	scripts/macro_views.sh $(MACRO_VIEWS)
	touch $@

$(SYNTH_NETLIST): $(RTL_LIST) $(shell cat $(RTL_LIST) 2>/dev/null) tools/synth.tcl $(SDC_FILES) $(MACRO_VIEWS)/.done
	@mkdir -p $(dir $@) $(LOG_DIR)
	/usr/bin/time -f "synth %e s" -a -o $(LOG_DIR)/times.txt \
	    $(GATESYN) tools/synth.tcl $(RTL_LIST) $@ $(SYNTH_COUNTS) $(SYNTH_UNITS) $(SDC_FILE) $(MACRO_VIEWS) \
	    > $(LOG_DIR)/synth.log 2>&1 || (tail -30 $(LOG_DIR)/synth.log; exit 1)

# Each stage reads the database of the one before and writes its own
define layout_stage
$(RESULTS_DIR)/$(1).odb: $(2) flow/$(1).tcl $(FLOW_COMMON)
	@mkdir -p $(RESULTS_DIR) $(REPORTS_DIR) $(LOG_DIR)
	/usr/bin/time -f "$(1) %e s" -a -o $(LOG_DIR)/times.txt \
	    $(LAYPNR) flow/$(1).tcl > $(LOG_DIR)/$(1).log 2>&1 || (tail -30 $(LOG_DIR)/$(1).log; exit 1)
endef

$(eval $(call layout_stage,floorplan,$(SYNTH_NETLIST)))
$(eval $(call layout_stage,macros,$(RESULTS_DIR)/floorplan.odb))
$(eval $(call layout_stage,pins,$(RESULTS_DIR)/macros.odb))
$(eval $(call layout_stage,keepout,$(RESULTS_DIR)/pins.odb))
$(eval $(call layout_stage,taps,$(RESULTS_DIR)/keepout.odb))
$(eval $(call layout_stage,pdn,$(RESULTS_DIR)/taps.odb))
$(eval $(call layout_stage,scan_swap,$(RESULTS_DIR)/pdn.odb))
$(eval $(call layout_stage,regions,$(RESULTS_DIR)/scan_swap.odb))
$(eval $(call layout_stage,place,$(RESULTS_DIR)/regions.odb))
$(eval $(call layout_stage,scan_stitch,$(RESULTS_DIR)/place.odb))
$(eval $(call layout_stage,detail_place,$(RESULTS_DIR)/scan_stitch.odb))

$(RESULTS_DIR)/detail_place.def: $(RESULTS_DIR)/detail_place.odb

# Timing, utilization and a picture of the placed design
flow-report: $(RESULTS_DIR)/detail_place.odb flow/report.tcl flow/picture.tcl
	/usr/bin/time -f "report %e s" -a -o $(LOG_DIR)/times.txt \
	    $(LAYPNR) flow/report.tcl > $(LOG_DIR)/report.log 2>&1 || (tail -30 $(LOG_DIR)/report.log; exit 1)
	QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/picture.tcl > $(LOG_DIR)/picture.log 2>&1 \
	    || (tail -30 $(LOG_DIR)/picture.log; exit 1)

# Floorplan and scan targets on the placed design
flow-check: $(RESULTS_DIR)/detail_place.odb
	$(OPENROAD) scripts/check_floorplan.tcl

# The same check on a copy with one cell moved into the keep-out must fail
flow-check-negative: $(RESULTS_DIR)/detail_place.odb
	awk '/^UNITS/ {unit = $$4} /^DIEAREA/ {right = $$7; top = $$8} \
	    !moved && /sky130_fd_sc_hd__nand2_1 .*PLACED/ { \
	        sub(/PLACED \( [0-9]+ [0-9]+ \)/, "PLACED ( " right - 100 * unit " " top - 100 * unit " )"); moved = 1 } \
	    { print }' $(CHECK_DEF) > $(RESULTS_DIR)/keepout_intruder.def
	! CHECK_DEF=$(RESULTS_DIR)/keepout_intruder.def $(OPENROAD) scripts/check_floorplan.tcl

flow-clean:
	rm -rf $(RESULTS_DIR) $(REPORTS_DIR) $(LOG_DIR) $(FLOW_DIR)/synth
