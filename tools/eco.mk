# The late change on the routed base: synthesis of its cut modules (gatesyn),
# the clamp stage and the metal-only ID stage (laypnr), GDS, and equivalence
# of the changed netlist with the patched RTL (eqcheck)

ECO_DIR ?= build/eco
ECO_LAYOUT ?= build/eco_layout
ECO_CLAMP ?= build/eco_clamp
ECO_CUTS = $(ECO_DIR)/cut
ECO_RESULTS = $(ECO_DIR)/results
ECO_REPORTS = $(ECO_DIR)/reports
ECO_LOGS = $(ECO_DIR)/logs
ECO_EQUIVALENCE = $(ECO_DIR)/equivalence
TYPICAL_LIB = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib

.PHONY: eco eco-cuts eco-taps eco-layout eco-metal eco-equivalence metal-taps-negative metal-negative

# The ECO stage is redone when the content of its inputs changes
eco_KEY := $(call chain_key,$(gds_KEY),flow/eco.tcl flow/metal_fill.tcl tools/eco.mk tools/eco_synth.tcl eco/cut.v \
    eco/cut.sdc eco/rtl.patch eco/constraints.patch scripts/eco_taps.py)
eco_STAMP := $(STAMP_DIR)/eco.$(eco_KEY)

# The clamp and the flag where they meet the base, each synthesized alone from the
# patched copy that eco-source makes
eco-cuts:
	mkdir -p $(ECO_CUTS) $(ECO_LOGS)
	set -e; for top in clamp_cut flag_cut; do \
	    $(GATESYN) tools/eco_synth.tcl $$top $(ECO_CUTS)/$$top.v eco/cut.sdc eco/cut.v \
	        $(ECO_SOURCE)/rtl/frequency_clamp.v > $(ECO_LOGS)/$$top.log 2>&1 \
	        || { tail -30 $(ECO_LOGS)/$$top.log; exit 1; }; \
	    grep -c sky130_fd_sc_hd__ $(ECO_CUTS)/$$top.v | sed "s/^/$$top: cells /"; \
	done

# Nets of the base that carry the tracking unit's and the register file's controls
eco-taps:
	mkdir -p $(ECO_DIR)
	python3 scripts/eco_taps.py $(RESULTS_DIR)/final.v $(TYPICAL_LIB) $(ECO_DIR)/taps.tcl

# The ECO stage on the routed base, then its GDS and picture
eco-layout: $(eco_STAMP)

# The base's flow results are read in place, so that a parallel sign-off of the base,
# which reads its copies, is never disturbed.
$(eco_STAMP): $(gds_STAMP) | eco-source
	@rm -f $(STAMP_DIR)/eco.*
	$(MAKE) eco-cuts eco-taps
	mkdir -p $(ECO_RESULTS) $(ECO_REPORTS) $(ECO_LOGS)
	BASE_DIR=$(RESULTS_DIR) RESULTS_DIR=$(ECO_RESULTS) REPORTS_DIR=$(ECO_REPORTS) CUT_DIR=$(ECO_CUTS) \
	    ECO_TAPS=$(ECO_DIR)/taps.tcl SDC_FILE=$(ECO_SOURCE)/constraints/layout.sdc \
	    $(TIMED) "eco %e s" $(LAYPNR) flow/eco.tcl > $(ECO_LOGS)/eco.log 2>&1 \
	    || (tail -30 $(ECO_LOGS)/eco.log; exit 1)
	cat $(ECO_REPORTS)/final_summary.txt
	{ cat $(KIT_MAP); printf '%s FILL %s 28\n' met1 36 met2 41 met3 34 met4 51 met5 59; } > $(ECO_RESULTS)/layers.map
	$(PYTHON_EXE) scripts/def_to_gds.py $(ECO_RESULTS)/final.gds $(ECO_RESULTS)/final.def \
	    $(ECO_RESULTS)/layers.map --lef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef \
	    $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef $(MACRO_VIEWS)/*.lef --gds $(GDS_LIBRARIES) \
	    > $(ECO_LOGS)/gds.log 2>&1 || (tail -30 $(ECO_LOGS)/gds.log; exit 1)
	PICTURE_STAGE=final RESULTS_DIR=$(ECO_RESULTS) REPORTS_DIR=$(ECO_REPORTS) QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) flow/picture.tcl > $(ECO_LOGS)/picture.log 2>&1 || (tail -30 $(ECO_LOGS)/picture.log; exit 1)
	@touch $@

# The metal-only stage on the clamp stage's routed database: the ID's read
# view is rebuilt from spare gates of the AXI register region, and only wires
# change
METAL_DIR = $(ECO_DIR)/metal
METAL_RESULTS = $(METAL_DIR)/results
METAL_REPORTS = $(METAL_DIR)/reports
METAL_LOGS = $(METAL_DIR)/logs
id_value = $(shell sed -n "s/.*ID_VALUE = 32'h\([0-9A-Fa-f_]*\);.*/\1/p" $(1) | tr -d _)

metal_KEY := $(call chain_key,$(eco_KEY),flow/metal_eco.tcl scripts/id_taps.py)
metal_STAMP := $(STAMP_DIR)/metal.$(metal_KEY)

eco-metal: $(metal_STAMP)

$(metal_STAMP): $(eco_STAMP) | eco-source
	@rm -f $(STAMP_DIR)/metal.*
	mkdir -p $(METAL_RESULTS) $(METAL_REPORTS) $(METAL_LOGS)
	python3 scripts/id_taps.py $(ECO_RESULTS)/final.v $(TYPICAL_LIB) $(call id_value,rtl/register_file.v) \
	    $(call id_value,$(ECO_SOURCE)/rtl/register_file.v) $(METAL_DIR)/id_taps.tcl
	CLAMP_DIR=$(ECO_RESULTS) RESULTS_DIR=$(METAL_RESULTS) REPORTS_DIR=$(METAL_REPORTS) ID_TAPS=$(METAL_DIR)/id_taps.tcl \
	    SDC_FILE=$(ECO_SOURCE)/constraints/layout.sdc \
	    $(TIMED) "metal %e s" $(LAYPNR) flow/metal_eco.tcl > $(METAL_LOGS)/metal.log 2>&1 \
	    || (tail -30 $(METAL_LOGS)/metal.log; exit 1)
	cat $(METAL_REPORTS)/metal_summary.txt
	cp $(ECO_REPORTS)/scan_chains.txt $(METAL_REPORTS)/
	$(PYTHON_EXE) scripts/def_to_gds.py $(METAL_RESULTS)/final.gds $(METAL_RESULTS)/final.def \
	    $(ECO_RESULTS)/layers.map --lef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef \
	    $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef $(MACRO_VIEWS)/*.lef --gds $(GDS_LIBRARIES) \
	    > $(METAL_LOGS)/gds.log 2>&1 || (tail -30 $(METAL_LOGS)/gds.log; exit 1)
	PICTURE_STAGE=final RESULTS_DIR=$(METAL_RESULTS) REPORTS_DIR=$(METAL_REPORTS) QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) flow/picture.tcl > $(METAL_LOGS)/picture.log 2>&1 || (tail -30 $(METAL_LOGS)/picture.log; exit 1)
	@touch $@

# The tap finder with the two IDs swapped must fail, since the read view
# does not hold the second revision's ID
metal-taps-negative: $(eco_STAMP) | eco-source
	mkdir -p $(METAL_DIR)
	! python3 scripts/id_taps.py $(ECO_RESULTS)/final.v $(TYPICAL_LIB) $(call id_value,$(ECO_SOURCE)/rtl/register_file.v) \
	    $(call id_value,rtl/register_file.v) $(METAL_DIR)/swapped_taps.tcl > $(METAL_DIR)/swapped_taps.log 2>&1
	cat $(METAL_DIR)/swapped_taps.log
	grep -q 'does not read bit 0 of ID' $(METAL_DIR)/swapped_taps.log

# The metal-only stage allowed any driver for the ID decode takes the nearest
# copy, which an inverter of drive 1 drives, and must stop on the slew that its
# new loads cause
metal-negative: $(eco_STAMP) $(metal_STAMP) | eco-source
	mkdir -p $(METAL_DIR)/negative/results $(METAL_DIR)/negative/reports
	! CLAMP_DIR=$(ECO_RESULTS) RESULTS_DIR=$(METAL_DIR)/negative/results REPORTS_DIR=$(METAL_DIR)/negative/reports \
	    ID_TAPS=$(METAL_DIR)/id_taps.tcl SDC_FILE=$(ECO_SOURCE)/constraints/layout.sdc DECODE_MIN_DRIVE=1 \
	    $(LAYPNR) flow/metal_eco.tcl > $(METAL_DIR)/negative/metal.log 2>&1
	grep 'metal: the spares miss timing' $(METAL_DIR)/negative/metal.log
	grep '^ID decode' $(METAL_DIR)/negative/reports/metal_summary.txt

# Both stages' layouts at the paths that sign-off reads: the clamp stage's in
# ECO_CLAMP, the final second revision after the metal-only stage in ECO_LAYOUT
eco: $(metal_STAMP)
	mkdir -p $(ECO_LAYOUT) $(ECO_CLAMP)
	cp $(ECO_RESULTS)/final.def $(ECO_RESULTS)/final.gds $(ECO_RESULTS)/final.odb $(ECO_RESULTS)/final.v $(ECO_CLAMP)/
	cp $(METAL_RESULTS)/final.def $(METAL_RESULTS)/final.gds $(METAL_RESULTS)/final.odb $(METAL_RESULTS)/final.v $(ECO_LAYOUT)/
	python3 scripts/power_sources.py $(ECO_LAYOUT)/final.def $(ECO_LAYOUT)/power_sources.toml

# The changed netlist against the patched RTL, as the base's check is run
eco-equivalence: eco eco-synth
	rm -rf $(ECO_EQUIVALENCE)
	mkdir -p $(ECO_EQUIVALENCE)/in
	$(GATESYN) ref --top carrier_recovery $(addprefix --lib ,$(LIB_FILES)) $$(printf -- '--lib %s ' $(MACRO_VIEWS)/*.lib) \
	    --remove-port scan_out --findings $(ECO_EQUIVALENCE)/in/findings.txt \
	    -o $(ECO_EQUIVALENCE)/in/reference.v $$(cat $(ECO_SOURCE)/rtl_files.f) > $(ECO_EQUIVALENCE)/reference.log 2>&1 \
	    || (tail -30 $(ECO_EQUIVALENCE)/reference.log; exit 1)
	perl -0777 -pe 's/,\n\s*scan_out\);/);/; s/\n\s*scan_out,//; s/\n output \[7:0\] scan_out;/\n wire [7:0] scan_out;/' \
	    $(ECO_LAYOUT)/final.v > $(ECO_EQUIVALENCE)/in/netlist.v
	cp -r $(ECO_FLOW)/synth/hints $(ECO_EQUIVALENCE)/in/hints
	libraries=$$(for lib in $(LIB_FILES) $(MACRO_VIEWS)/*.lib; do printf "'%s', " "$$(readlink -f $$lib)"; done); \
	    sed -e "s|@LIBERTY@|$${libraries%, }|" -e 's|@BUDGET@|$(EQUIVALENCE_BUDGET)|' \
	    tools/equivalence.yaml > $(ECO_EQUIVALENCE)/job.yaml
	cd $$(readlink -f $(ECO_EQUIVALENCE)) && $(EQCHECK) --config job.yaml \
	    > eqcheck.out 2>&1 || (tail -5 eqcheck.out; echo "equivalence: FAIL, see $(ECO_EQUIVALENCE)"; exit 1)
	grep Verdict $(ECO_EQUIVALENCE)/eqcheck.out
