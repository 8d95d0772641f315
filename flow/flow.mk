# Implementation stages of fundao_qm, included by the top Makefile

# Set once, while this file is the last one read
ifndef PROJECT_ROOT
PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
endif
FLOW_HOME    ?= /opt/orfs/flow
BUILD_FLOW   ?= $(PROJECT_ROOT)/build/flow
SYNTH_DIR    ?= $(PROJECT_ROOT)/build/synth
# Threads are pinned, because the layout depends on their number: the main
# line is laid out at four, and synthesis runs at eight.
NUM_CORES    ?= 4
SYNTH_THREADS ?= 8

RTL_FILES ?= $(PROJECT_ROOT)/rtl/fqm_pkg.sv \
             $(filter-out %/fqm_pkg.sv,$(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv)))
SIGNOFF_CONFIG ?= signoff/fundao_qm.toml

# Listed misses that the floorplan and route checks and the clock report allow
PENDING_FILE ?= $(PROJECT_ROOT)/signoff/pending

# Cells barred in synthesis and in every repair. The platform sets its own list
# inside the flow, so this one goes on the flow's command line.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DHLx* DLLx* \
                DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* DFFASRHQNx1_ASAP7_75t_*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(PROJECT_ROOT)/flow/config.mk FLOW_HOME=$(FLOW_HOME) \
       WORK_HOME=$(BUILD_FLOW)/orfs SYNTH_NETLIST=$(SYNTH_DIR)/fundao_qm.v NUM_CORES=$(NUM_CORES) \
       DONT_USE_CELLS='$(FLOW_DONT_USE)'
ORFS_RESULTS = $(BUILD_FLOW)/orfs/results/asap7/fundao_qm/base
ORFS_REPORTS = $(BUILD_FLOW)/orfs/reports/asap7/fundao_qm/base
STAMPS       = $(BUILD_FLOW)/stamps

SYNTH_INPUTS     = $(RTL_FILES) $(PROJECT_ROOT)/constraints/func.sdc \
                   $(SYNTHESIS_SCRIPT) $(PROJECT_ROOT)/tools/tools.mk
FLOORPLAN_INPUTS = $(SYNTH_DIR)/fundao_qm.v $(PROJECT_ROOT)/tools/tools.mk $(ROUTER_SETTINGS_TCL) \
                   $(LAYER_PARASITICS_FILE) \
                   $(addprefix $(PROJECT_ROOT)/flow/,config.mk floorplan.tcl channels.tcl pins.tcl \
                     scan_swap.tcl taps.tcl pdn.tcl)
PLACE_INPUTS     = $(BUILD_FLOW)/floorplan.odb $(LAYER_PARASITICS_FILE) $(PROJECT_ROOT)/flow/config.mk \
                   $(PROJECT_ROOT)/flow/link_region.tcl $(PROJECT_ROOT)/flow/egress_region.tcl $(PROJECT_ROOT)/flow/bank_registers.tcl \
                   $(PROJECT_ROOT)/flow/read_register_rows.tcl $(PROJECT_ROOT)/flow/fastroute.tcl \
                   $(PROJECT_ROOT)/flow/scan_stitch.tcl $(PROJECT_ROOT)/flow/test_enables.tcl
CTS_INPUTS       = $(BUILD_FLOW)/place.odb $(LAYER_PARASITICS_FILE) $(PROJECT_ROOT)/flow/config.mk \
                   $(PROJECT_ROOT)/constraints/func.sdc \
                   $(addprefix $(PROJECT_ROOT)/flow/,cts_pre.tcl cts_post.tcl gate_clocks.tcl branch_clocks.tcl clock_trim.tcl reset_hold.tcl clock_offsets.tcl \
                     clock_balance.tcl macro_clocks.tcl)
GRT_INPUTS       = $(BUILD_FLOW)/cts.odb $(LAYER_PARASITICS_FILE) $(PROJECT_ROOT)/flow/config.mk \
                   $(PROJECT_ROOT)/flow/route.mk $(PROJECT_ROOT)/flow/fastroute.tcl \
                   $(PROJECT_ROOT)/flow/route_layers.tcl
ROUTE_INPUTS     = $(BUILD_FLOW)/grt_repair.odb $(PROJECT_ROOT)/flow/config.mk \
                   $(PROJECT_ROOT)/flow/route.mk $(PROJECT_ROOT)/flow/detail_route.tcl
FINAL_INPUTS     = $(BUILD_FLOW)/hold.odb $(LAYER_PARASITICS_FILE) $(PROJECT_ROOT)/flow/config.mk \
                   $(PROJECT_ROOT)/flow/route.mk $(PROJECT_ROOT)/flow/final_pre.tcl

.PHONY: synth floorplan place cts grt route final clock_report tree_report route_check early check_floorplan FORCE

synth: $(SYNTH_DIR)/fundao_qm.v
floorplan: $(BUILD_FLOW)/floorplan.odb
place: $(BUILD_FLOW)/place.def
cts: $(BUILD_FLOW)/cts.odb
grt: $(BUILD_FLOW)/grt.odb
route: $(BUILD_FLOW)/route.odb
final: $(BUILD_FLOW)/final.def

# Content stamps
# A stamp is rewritten only when the sums of its inputs change, so a stage
# reruns for a new input and never for a new time stamp alone. Paths are kept
# relative to the checkout, so that another clone sharing the build folder
# finds the same stamps.
define content_stamp
	@mkdir -p $(STAMPS)
	@{ sha256sum $(1) | sed 's|  $(PROJECT_ROOT)/|  |'; echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@): inputs changed"; fi
endef

$(STAMPS)/synth: FORCE
	$(call content_stamp,$(SYNTH_INPUTS),$(FLOW_DONT_USE))

# The layout steps may depend on the thread count, so it counts as an input.
$(STAMPS)/floorplan: $(SYNTH_DIR)/fundao_qm.v FORCE
	$(call content_stamp,$(FLOORPLAN_INPUTS),$(FLOW_DONT_USE) threads $(NUM_CORES))

$(STAMPS)/place: $(BUILD_FLOW)/floorplan.odb FORCE
	$(call content_stamp,$(PLACE_INPUTS),$(FLOW_DONT_USE) threads $(NUM_CORES))

$(STAMPS)/cts: $(BUILD_FLOW)/place.odb FORCE
	$(call content_stamp,$(CTS_INPUTS),$(FLOW_DONT_USE) threads $(NUM_CORES))

$(STAMPS)/grt: $(BUILD_FLOW)/cts.odb FORCE
	$(call content_stamp,$(GRT_INPUTS),$(FLOW_DONT_USE) threads $(NUM_CORES))

$(STAMPS)/route: $(BUILD_FLOW)/grt_repair.odb FORCE
	$(call content_stamp,$(ROUTE_INPUTS),$(FLOW_DONT_USE) threads $(NUM_CORES))

$(STAMPS)/final: $(BUILD_FLOW)/hold.odb FORCE
	$(call content_stamp,$(FINAL_INPUTS),$(FLOW_DONT_USE) threads $(NUM_CORES))

# Synthesis
$(SYNTH_DIR)/fundao_qm.v: $(STAMPS)/synth
	mkdir -p $(SYNTH_DIR)
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 DONT_USE_CELLS='$(FLOW_DONT_USE)' \
	  $(SYNTH) $(SYNTHESIS_SCRIPT) $@.tmp $(SYNTH_DIR)/cells.rpt $(SYNTH_THREADS) $(RTL_FILES) \
	  > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	mv $@.tmp $@

# Floorplan, macros, pins, scan flops, taps and power grid
$(BUILD_FLOW)/floorplan.odb: $(STAMPS)/floorplan
	$(ORFS) do-yosys do-1_synth do-floorplan
	cp $(ORFS_RESULTS)/2_floorplan.odb $@
	cp $(ORFS_RESULTS)/2_floorplan.sdc $(BUILD_FLOW)/floorplan.sdc
	cp $(ORFS_RESULTS)/outline.txt $(BUILD_FLOW)/outline.txt
	$(ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/report_stage.tcl \
	  REPORT_DB=2_floorplan.odb REPORT_SDC=2_floorplan.sdc > $(BUILD_FLOW)/floorplan_report.txt

# Global and detailed placement
$(BUILD_FLOW)/place.odb: $(STAMPS)/place
	cp $(BUILD_FLOW)/floorplan.odb $(ORFS_RESULTS)/2_floorplan.odb
	cp $(BUILD_FLOW)/floorplan.sdc $(ORFS_RESULTS)/2_floorplan.sdc
	$(ORFS) do-place do-3_6_place_repair_timing
	cp $(ORFS_RESULTS)/3_6_place_repair_timing.odb $@
	cp $(ORFS_RESULTS)/3_place.sdc $(BUILD_FLOW)/place.sdc
	cp $(ORFS_RESULTS)/scan_chains.txt $(BUILD_FLOW)/scan_chains.txt
	$(ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/report_stage.tcl \
	  REPORT_DB=3_6_place_repair_timing.odb REPORT_SDC=3_place.sdc > $(BUILD_FLOW)/place_report.txt

$(BUILD_FLOW)/place.def: $(BUILD_FLOW)/place.odb
	DB_FILE=$< DEF_FILE=$@ $(ROUTER) $(ROUTER_ARGS) $(PROJECT_ROOT)/flow/write_def.tcl

# Clock tree, early macro clocks and timing repair
# Each stage starts from the saved database of the one before, copied back
# under the flow's own name.
$(BUILD_FLOW)/cts.odb: $(STAMPS)/cts
	cp $(BUILD_FLOW)/place.odb $(ORFS_RESULTS)/3_place.odb
	cp $(BUILD_FLOW)/place.sdc $(ORFS_RESULTS)/3_place.sdc
	$(ORFS) do-4_1_cts do-4_cts
	cp $(ORFS_RESULTS)/4_cts.odb $@
	cp $(ORFS_RESULTS)/4_cts.sdc $(BUILD_FLOW)/cts.sdc
	cp $(ORFS_REPORTS)/4_clock_offsets*.txt $(ORFS_REPORTS)/4_clock_balance.txt \
	  $(ORFS_REPORTS)/4_macro_clocks.txt $(ORFS_REPORTS)/4_clock_trim.txt $(BUILD_FLOW)/

# Global route
$(BUILD_FLOW)/grt.odb: $(STAMPS)/grt
	cp $(BUILD_FLOW)/cts.odb $(ORFS_RESULTS)/4_cts.odb
	cp $(BUILD_FLOW)/cts.sdc $(ORFS_RESULTS)/4_cts.sdc
	$(ORFS) do-5_1_grt
	cp $(ORFS_RESULTS)/5_1_grt.odb $@
	cp $(ORFS_RESULTS)/5_1_grt.sdc $(BUILD_FLOW)/grt.sdc
	cp $(ORFS_RESULTS)/route.guide $(BUILD_FLOW)/route.guide

# Detailed route and fill cells, from the database repaired on global routes
$(BUILD_FLOW)/route.odb: $(STAMPS)/route
	cp $(BUILD_FLOW)/grt_repair.odb $(ORFS_RESULTS)/5_1_grt.odb
	cp $(BUILD_FLOW)/grt.sdc $(ORFS_RESULTS)/5_1_grt.sdc
	cp $(BUILD_FLOW)/grt_repair.guide $(ORFS_RESULTS)/route.guide
	$(ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/detail_route.tcl > $(BUILD_FLOW)/detail_route.log 2>&1 \
	  || { tail -20 $(BUILD_FLOW)/detail_route.log; exit 1; }
	cp $(ORFS_REPORTS)/5_route_drc.rpt $(ORFS_REPORTS)/5_route_unrouted.txt $(BUILD_FLOW)/
	$(ORFS) do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(ORFS_RESULTS)/5_route.odb $@
	cp $(ORFS_RESULTS)/5_route.sdc $(BUILD_FLOW)/route.sdc

# Metal fill, final netlist, DEF, parasitics and GDS, from the hold stage's
# database
# The final report writes the database, DEF and netlist before it extracts.
# Its extraction refuses a layout with shorts; that error is kept in
# final_report_error.txt, which the route check then reports.
$(BUILD_FLOW)/final.def: $(STAMPS)/final
	cp $(BUILD_FLOW)/hold.odb $(ORFS_RESULTS)/5_route.odb
	cp $(BUILD_FLOW)/hold.sdc $(ORFS_RESULTS)/5_route.sdc
	rm -f $(BUILD_FLOW)/final_report_error.txt
	$(ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc
	$(ORFS) do-6_report > $(BUILD_FLOW)/final_report.log 2>&1 || \
	  grep -m1 ERROR $(BUILD_FLOW)/final_report.log > $(BUILD_FLOW)/final_report_error.txt
	test $(ORFS_RESULTS)/6_final.def -nt $(ORFS_RESULTS)/6_1_fill.odb
	$(ORFS) do-gds
	cp $(ORFS_RESULTS)/6_final.odb $(BUILD_FLOW)/final.odb
	cp $(ORFS_RESULTS)/6_final.v $(BUILD_FLOW)/final.v
	cp $(ORFS_RESULTS)/6_final.sdc $(BUILD_FLOW)/final.sdc
	cp $(ORFS_RESULTS)/6_final.gds $(BUILD_FLOW)/final.gds
	cp $(ORFS_RESULTS)/6_final.def $@

$(BUILD_FLOW)/final.v $(BUILD_FLOW)/final.odb $(BUILD_FLOW)/final.gds: $(BUILD_FLOW)/final.def
	@test -f $@

include $(PROJECT_ROOT)/flow/closing.mk

# Checks before routing
early: $(BUILD_FLOW)/place.def
	cd $(PROJECT_ROOT) && signoff run $(SIGNOFF_CONFIG) --early $< --out build/signoff/early

check_floorplan: $(BUILD_FLOW)/place.odb
	DB_FILE=$< OUTLINE_FILE=$(BUILD_FLOW)/outline.txt PENDING_FILE=$(PENDING_FILE) \
	  MIN_ROUTING_LAYER=$$($(ORFS) print-MIN_ROUTING_LAYER | sed -n 's/^MIN_ROUTING_LAYER: //p') \
	  MAX_ROUTING_LAYER=$$($(ORFS) print-MAX_ROUTING_LAYER | sed -n 's/^MAX_ROUTING_LAYER: //p') \
	  $(ROUTER) $(ROUTER_ARGS) $(PROJECT_ROOT)/scripts/check_floorplan.tcl

# Clock tree figures on the extracted final layout
clock_report: $(BUILD_FLOW)/final.def
	$(ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/scripts/clock_report.tcl \
	  REPORT_DB=6_final.odb REPORT_SDC=6_final.sdc CLOCK_REPORT=$(BUILD_FLOW)/clock_report.txt \
	  PENDING_FILE=$(PENDING_FILE) \
	  > $(BUILD_FLOW)/clock_report.log 2>&1 || { tail -20 $(BUILD_FLOW)/clock_report.log; exit 1; }
	cat $(BUILD_FLOW)/clock_report.txt
	tail -1 $(BUILD_FLOW)/clock_report.txt | grep -q '^PASS'

# Clock figures and slack after the tree (TREE_STAGE=cts) or on global routes
# (TREE_STAGE=grt), read on estimates from a copy of the stage's database
TREE_STAGE ?= cts
tree_report: $(BUILD_FLOW)/$(TREE_STAGE).odb
	cp $< $(ORFS_RESULTS)/tree_report.odb
	cp $(BUILD_FLOW)/$(TREE_STAGE).sdc $(ORFS_RESULTS)/tree_report.sdc
	$(ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/scripts/tree_report.tcl \
	  REPORT_DB=tree_report.odb REPORT_SDC=tree_report.sdc \
	  TREE_PARASITICS=$(if $(filter grt grt_repair,$(TREE_STAGE)),global_routing,placement) \
	  TREE_REPORT=$(BUILD_FLOW)/tree_report_$(TREE_STAGE).txt \
	  > $(BUILD_FLOW)/tree_report_$(TREE_STAGE).log 2>&1 || { tail -20 $(BUILD_FLOW)/tree_report_$(TREE_STAGE).log; exit 1; }
	cat $(BUILD_FLOW)/tree_report_$(TREE_STAGE).txt

# Checks on the routed design, against the misses that signoff/pending lists
route_check: $(BUILD_FLOW)/final.def
	$(ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/scripts/route_check.tcl \
	  REPORT_DB=6_final.odb REPORT_SDC=6_final.sdc ROUTE_CHECK=$(BUILD_FLOW)/route_check.txt \
	  ROUTE_DRC=$(BUILD_FLOW)/hold_drc.rpt PENDING_FILE=$(PENDING_FILE) \
	  > $(BUILD_FLOW)/route_check.log 2>&1 || { tail -20 $(BUILD_FLOW)/route_check.log; exit 1; }
	cat $(BUILD_FLOW)/route_check.txt
	tail -1 $(BUILD_FLOW)/route_check.txt | grep -q '^PASS'
