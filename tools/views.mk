# Hand-off views of the routed block, one corner a session of the layout tool

VIEWS_DIR ?= build/views
LIB_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib

views: $(VIEWS_DIR)/carrier_recovery.ss_100C_1v60.lib $(VIEWS_DIR)/carrier_recovery.tt_025C_1v80.lib \
    $(VIEWS_DIR)/carrier_recovery.ff_n40C_1v95.lib

$(VIEWS_DIR)/carrier_recovery.ss_100C_1v60.lib: $(gds_STAMP) flow/views.tcl
	mkdir -p $(VIEWS_DIR)
	VIEWS_DIR=$(VIEWS_DIR) VIEW_CORNER=ss_100C_1v60 VIEW_RC=max VIEW_ROLE=slow \
	    VIEW_LIB=$(LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib \
	    $(LAYPNR) flow/views.tcl > $(LOG_DIR)/views_ss.log 2>&1 || (tail -30 $(LOG_DIR)/views_ss.log; exit 1)
	python3 scripts/lef_outline.py $(VIEWS_DIR)/carrier_recovery.lef $(VIEWS_DIR)/carrier_recovery.lef 200

$(VIEWS_DIR)/carrier_recovery.tt_025C_1v80.lib: $(gds_STAMP) flow/views.tcl
	mkdir -p $(VIEWS_DIR)
	VIEWS_DIR=$(VIEWS_DIR) VIEW_CORNER=tt_025C_1v80 VIEW_RC=nom VIEW_ROLE=typical \
	    VIEW_LIB=$(LIB_DIR)/sky130_fd_sc_hd__tt_025C_1v80.lib \
	    $(LAYPNR) flow/views.tcl > $(LOG_DIR)/views_tt.log 2>&1 || (tail -30 $(LOG_DIR)/views_tt.log; exit 1)

$(VIEWS_DIR)/carrier_recovery.ff_n40C_1v95.lib: $(gds_STAMP) flow/views.tcl
	mkdir -p $(VIEWS_DIR)
	VIEWS_DIR=$(VIEWS_DIR) VIEW_CORNER=ff_n40C_1v95 VIEW_RC=min VIEW_ROLE=fast \
	    VIEW_LIB=$(LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib \
	    $(LAYPNR) flow/views.tcl > $(LOG_DIR)/views_ff.log 2>&1 || (tail -30 $(LOG_DIR)/views_ff.log; exit 1)
