# Hand-off views of each routed revision, one corner a session of the layout tool

VIEWS_ROOT ?= build/views
LIB_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib

.PHONY: views views-base views-eco views-compact views-lowpower views-fast views-dense views-lanes2 views-revision

views: views-base views-eco views-compact views-lowpower views-fast views-dense views-lanes2

views-base: base
	$(MAKE) views-revision VIEWS_DIR=$(VIEWS_ROOT)/base VIEW_RESULTS=$(RESULTS_DIR) VIEW_SDC=constraints/func.sdc

views-eco: eco
	$(MAKE) views-revision VIEWS_DIR=$(VIEWS_ROOT)/eco VIEW_RESULTS=$(METAL_RESULTS) \
	    VIEW_SDC=$(ECO_SOURCE)/constraints/func.sdc

views-compact: compact
	$(MAKE) views-revision VIEWS_DIR=$(VIEWS_ROOT)/compact VIEW_RESULTS=$(COMPACT_FLOW)/results \
	    VIEW_SDC=$(ECO_SOURCE)/constraints/func.sdc

views-lowpower: lowpower
	$(MAKE) views-revision VIEWS_DIR=$(VIEWS_ROOT)/lowpower VIEW_RESULTS=$(LOWPOWER_FLOW)/results \
	    VIEW_SDC=$(LOWPOWER_SOURCE)/constraints/func.sdc

views-fast: fast
	$(MAKE) views-revision VIEWS_DIR=$(VIEWS_ROOT)/fast VIEW_RESULTS=$(FAST_FLOW)/results \
	    VIEW_SDC=$(FAST_SOURCE)/constraints/func.sdc

views-dense: dense
	$(MAKE) views-revision VIEWS_DIR=$(VIEWS_ROOT)/dense VIEW_RESULTS=$(DENSE_FLOW)/results \
	    VIEW_SDC=$(DENSE_SOURCE)/constraints/func.sdc

views-lanes2: lanes2
	$(MAKE) views-revision VIEWS_DIR=$(VIEWS_ROOT)/lanes2 VIEW_RESULTS=$(LANES2_FLOW)/results \
	    VIEW_SDC=$(LANES2_SOURCE)/constraints/func.sdc

# One revision's views: each corner in a session of its own, because with several
# corners loaded the fast model takes the slow clock-to-output
views-revision:
	mkdir -p $(VIEWS_DIR)
	set -e; for view in "ss_100C_1v60 max slow" "tt_025C_1v80 nom typical" "ff_n40C_1v95 min fast"; do \
	    set -- $$view; \
	    VIEWS_DIR=$(VIEWS_DIR) VIEW_RESULTS=$(VIEW_RESULTS) VIEW_SDC=$(VIEW_SDC) VIEW_CORNER=$$1 VIEW_RC=$$2 VIEW_ROLE=$$3 \
	        VIEW_LIB=$(LIB_DIR)/sky130_fd_sc_hd__$$1.lib \
	        $(LAYPNR) flow/views.tcl > $(VIEWS_DIR)/views_$$1.log 2>&1 || { tail -30 $(VIEWS_DIR)/views_$$1.log; exit 1; }; \
	done
	python3 scripts/lef_outline.py $(VIEWS_DIR)/carrier_recovery.lef $(VIEWS_DIR)/carrier_recovery.lef 200
