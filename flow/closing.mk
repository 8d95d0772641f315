# Stages after global routing: repair on global routes, and the ECO on the
# routed design. Included by flow.mk.

GRT_REPAIR_INPUTS = $(BUILD_FLOW)/grt.odb $(LAYER_PARASITICS_FILE) $(PROJECT_ROOT)/flow/config.mk \
                    $(PROJECT_ROOT)/flow/closing.mk $(PROJECT_ROOT)/flow/grt_repair.tcl \
                    $(PROJECT_ROOT)/flow/route_layers.tcl

.PHONY: grt_repair

grt_repair: $(BUILD_FLOW)/grt_repair.odb

$(STAMPS)/grt_repair: $(BUILD_FLOW)/grt.odb FORCE
	$(call content_stamp,$(GRT_REPAIR_INPUTS),$(FLOW_DONT_USE) threads $(NUM_CORES))

# Repair on global routes
# The guides are written again, since the incremental route changes some.
$(BUILD_FLOW)/grt_repair.odb: $(STAMPS)/grt_repair
	cp $(BUILD_FLOW)/grt.odb $(ORFS_RESULTS)/5_1_grt.odb
	cp $(BUILD_FLOW)/grt.sdc $(ORFS_RESULTS)/5_1_grt.sdc
	rm -f $(ORFS_REPORTS)/congestion_grt_repair.rpt
	$(ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/grt_repair.tcl RUN_LOG_NAME_STEM=5_1_grt_repair \
	  > $(BUILD_FLOW)/grt_repair.log 2>&1 || { tail -20 $(BUILD_FLOW)/grt_repair.log; exit 1; }
	cp $(ORFS_REPORTS)/5_1_grt_repair.txt $(BUILD_FLOW)/grt_repair.txt
	cp $(ORFS_RESULTS)/route.guide $(BUILD_FLOW)/grt_repair.guide
	cp $(BUILD_FLOW)/grt.sdc $(BUILD_FLOW)/grt_repair.sdc
	cp $(ORFS_RESULTS)/5_1_grt_repair.odb $@
	cat $(BUILD_FLOW)/grt_repair.txt

# ECO on the routed design
# The ECO script comes from tools.mk when the router has a repair of routed
# timing of its own, which extracts for itself. flow/eco.tcl reads parasitics
# from extraction of the routed DEF. Pointing ECO_SPEF_SLOW and ECO_SPEF_FAST
# at other files (the sign-off's parasitics folder) skips that step.
ECO_SCRIPT    ?= $(PROJECT_ROOT)/flow/eco.tcl
EXTRACTOR     ?= openroad
ECO_SPEF_SLOW ?= $(BUILD_FLOW)/route.spef
ECO_SPEF_FAST ?= $(ECO_SPEF_SLOW)

ECO_INPUTS = $(BUILD_FLOW)/route.odb $(LAYER_PARASITICS_FILE) $(PROJECT_ROOT)/flow/config.mk $(PROJECT_ROOT)/flow/route.mk \
             $(PROJECT_ROOT)/flow/closing.mk $(ECO_SCRIPT) $(PROJECT_ROOT)/flow/reset_hold.tcl \
             $(PROJECT_ROOT)/flow/extract.tcl $(PROJECT_ROOT)/flow/route_layers.tcl

.PHONY: eco

eco: $(BUILD_FLOW)/eco.odb

$(STAMPS)/eco: $(BUILD_FLOW)/route.odb FORCE
	$(call content_stamp,$(ECO_INPUTS),$(FLOW_DONT_USE) threads $(NUM_CORES) \
	  $(patsubst $(PROJECT_ROOT)/%,%,$(ECO_SPEF_SLOW) $(ECO_SPEF_FAST)))

# The extraction script is followed through the ECO's content stamp, which
# holds it, so that a fresh checkout with new file dates extracts nothing
# again (CI's clone rebuilt both SPEF files and the ECO after them).
$(BUILD_FLOW)/route.spef: $(BUILD_FLOW)/route.odb $(STAMPS)/eco
	DB_FILE=$< DEF_FILE=$(BUILD_FLOW)/route.def $(ROUTER) $(ROUTER_ARGS) $(PROJECT_ROOT)/flow/write_def.tcl \
	  > $(BUILD_FLOW)/route_def.log 2>&1 || { tail -20 $(BUILD_FLOW)/route_def.log; exit 1; }
	$(ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/extract.tcl RUN_LOG_NAME_STEM=5_4_extract \
	  OPENROAD_EXE=$$(command -v $(EXTRACTOR)) EXTRACT_DEF=$(BUILD_FLOW)/route.def EXTRACT_SPEF=$@.tmp \
	  > $(BUILD_FLOW)/route_spef.log 2>&1 || { tail -20 $(BUILD_FLOW)/route_spef.log; exit 1; }
	rm -f $(BUILD_FLOW)/route.def
	mv $@.tmp $@

$(BUILD_FLOW)/eco.odb: $(STAMPS)/eco $(ECO_SPEF_SLOW) $(ECO_SPEF_FAST)
	cp $(BUILD_FLOW)/route.odb $(ORFS_RESULTS)/5_route.odb
	cp $(BUILD_FLOW)/route.sdc $(ORFS_RESULTS)/5_route.sdc
	rm -f $(ORFS_REPORTS)/congestion_eco.rpt
	$(ORFS) run RUN_SCRIPT=$(ECO_SCRIPT) RUN_LOG_NAME_STEM=5_4_eco \
	  ECO_SPEF_SLOW=$(ECO_SPEF_SLOW) ECO_SPEF_FAST=$(ECO_SPEF_FAST) \
	  > $(BUILD_FLOW)/eco.log 2>&1 || { tail -20 $(BUILD_FLOW)/eco.log; exit 1; }
	cp $(ORFS_REPORTS)/5_4_eco.txt $(BUILD_FLOW)/eco.txt
	cp $(ORFS_REPORTS)/5_4_eco_drc.rpt $(BUILD_FLOW)/eco_drc.rpt
	cp $(BUILD_FLOW)/route.sdc $(BUILD_FLOW)/eco.sdc
	cp $(ORFS_RESULTS)/5_4_eco.odb $@
	cat $(BUILD_FLOW)/eco.txt

# Hold on the final extraction
# The routed repair judges hold on the router's extraction. This stage reads
# OpenROAD's extraction of the repaired layout, the one that the route check
# and the sign-off read, and pads what misses hold there (flow/hold_eco.tcl).
# Its margin covers the padded nets' new wires. With no cell changed it routes
# nothing, and the ECO's marker report stands.
HOLD_ECO_MARGIN ?= 3

HOLD_INPUTS = $(BUILD_FLOW)/eco.odb $(LAYER_PARASITICS_FILE) $(PROJECT_ROOT)/flow/config.mk $(PROJECT_ROOT)/flow/route.mk \
              $(PROJECT_ROOT)/flow/closing.mk $(PROJECT_ROOT)/flow/hold_eco.tcl $(PROJECT_ROOT)/flow/reset_hold.tcl \
              $(PROJECT_ROOT)/flow/extract.tcl $(PROJECT_ROOT)/flow/write_def.tcl $(PROJECT_ROOT)/flow/route_layers.tcl

.PHONY: hold

hold: $(BUILD_FLOW)/hold.odb

$(STAMPS)/hold: $(BUILD_FLOW)/eco.odb FORCE
	$(call content_stamp,$(HOLD_INPUTS),$(FLOW_DONT_USE) threads $(NUM_CORES) margin $(HOLD_ECO_MARGIN))

$(BUILD_FLOW)/eco.spef: $(BUILD_FLOW)/eco.odb $(STAMPS)/hold
	DB_FILE=$< DEF_FILE=$(BUILD_FLOW)/eco.def $(ROUTER) $(ROUTER_ARGS) $(PROJECT_ROOT)/flow/write_def.tcl \
	  > $(BUILD_FLOW)/eco_def.log 2>&1 || { tail -20 $(BUILD_FLOW)/eco_def.log; exit 1; }
	$(ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/extract.tcl RUN_LOG_NAME_STEM=5_5_extract \
	  OPENROAD_EXE=$$(command -v $(EXTRACTOR)) EXTRACT_DEF=$(BUILD_FLOW)/eco.def EXTRACT_SPEF=$@.tmp \
	  > $(BUILD_FLOW)/eco_spef.log 2>&1 || { tail -20 $(BUILD_FLOW)/eco_spef.log; exit 1; }
	rm -f $(BUILD_FLOW)/eco.def
	mv $@.tmp $@

$(BUILD_FLOW)/hold.odb: $(STAMPS)/hold $(BUILD_FLOW)/eco.spef
	cp $(BUILD_FLOW)/eco.odb $(ORFS_RESULTS)/5_5_hold_in.odb
	cp $(BUILD_FLOW)/eco.sdc $(ORFS_RESULTS)/5_5_hold_in.sdc
	rm -f $(ORFS_REPORTS)/5_5_hold_drc.rpt
	$(ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/hold_eco.tcl RUN_LOG_NAME_STEM=5_5_hold \
	  HOLD_SPEF=$(BUILD_FLOW)/eco.spef HOLD_ECO_MARGIN=$(HOLD_ECO_MARGIN) \
	  > $(BUILD_FLOW)/hold.log 2>&1 || { tail -20 $(BUILD_FLOW)/hold.log; exit 1; }
	cp $(ORFS_REPORTS)/5_5_hold.txt $(BUILD_FLOW)/hold.txt
	if [ -f $(ORFS_REPORTS)/5_5_hold_drc.rpt ]; then cp $(ORFS_REPORTS)/5_5_hold_drc.rpt $(BUILD_FLOW)/hold_drc.rpt; \
	else cp $(BUILD_FLOW)/eco_drc.rpt $(BUILD_FLOW)/hold_drc.rpt; fi
	cp $(BUILD_FLOW)/eco.sdc $(BUILD_FLOW)/hold.sdc
	cp $(ORFS_RESULTS)/5_5_hold.odb $@
	cat $(BUILD_FLOW)/hold.txt

# Extraction of the final layout, the same as the sign-off's, which the route
# check, the clock report and the views read
$(BUILD_FLOW)/final.spef: $(BUILD_FLOW)/final.def $(STAMPS)/eco
	$(ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/extract.tcl RUN_LOG_NAME_STEM=6_extract \
	  OPENROAD_EXE=$$(command -v $(EXTRACTOR)) EXTRACT_DEF=$< EXTRACT_SPEF=$@.tmp \
	  > $(BUILD_FLOW)/final_spef.log 2>&1 || { tail -20 $(BUILD_FLOW)/final_spef.log; exit 1; }
	mv $@.tmp $@

route_check clock_report: $(BUILD_FLOW)/final.spef
route_check clock_report: export FINAL_SPEF = $(BUILD_FLOW)/final.spef
