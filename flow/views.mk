# Hand-off views of the final layout, included by the top Makefile

# The views read the final layout by its path below the project root, which no
# rule of the flow matches, so building them never reruns a layout stage.
# Make the layout first with make final.
VIEWS           ?= $(BUILD)/views
VIEW_LAYOUT     ?= $(BUILD)/flow
VIEW_DB         ?= $(VIEW_LAYOUT)/final.odb
VIEW_THREADS    ?= 2
VIEW_PARASITICS ?= openroad
PYTHON_EXE      ?= python3

VIEW_MODES   = func shift bist
MODEL_MODES  = func shift
VIEW_CORNERS = ss ff

# Flow settings, asked of the flow once per make call
flow_setting = $(shell $(ORFS) print-$(1) | sed -n 's/^$(1): //p')
VIEW_LIBS_ss    = $(eval VIEW_LIBS_ss := $(call flow_setting,SLOW_LIB_FILES))$(VIEW_LIBS_ss)
VIEW_LIBS_ff    = $(eval VIEW_LIBS_ff := $(call flow_setting,FAST_LIB_FILES))$(VIEW_LIBS_ff)
VIEW_RCX_RULES  = $(eval VIEW_RCX_RULES := $(call flow_setting,RCX_RULES))$(VIEW_RCX_RULES)
VIEW_SET_RC     = $(eval VIEW_SET_RC := $(call flow_setting,SET_RC_TCL))$(VIEW_SET_RC)
VIEW_GDS_EMPTY  = $(eval VIEW_GDS_EMPTY := $(call flow_setting,GDS_ALLOW_EMPTY))$(VIEW_GDS_EMPTY)

# Extracted parasitics are the views' own. By default (VIEW_PARASITICS=openroad)
# the views take the flow's own extraction of the final DEF
# (build/flow/final.spef, flow/extract.tcl), the one that the route check and
# the clock report read and the same as the sign-off's (make route_check makes
# it). The kit has one set of extraction rules, so both corners get that file.
# VIEW_PARASITICS=extracted has the router extract each corner instead; it
# refuses a layout with shorts, and on run 62's, which it took, it read about
# half the clock insertion of the DEF's extraction. VIEW_PARASITICS=placement
# builds the rest from placement estimates, without SPEF.
ifeq ($(VIEW_PARASITICS),extracted)
view_spef = $(VIEWS)/fundao_qm_$(1).spef
else ifeq ($(VIEW_PARASITICS),openroad)
view_spef = $(VIEWS)/fundao_qm_$(1).spef
else ifeq ($(VIEW_PARASITICS),placement)
view_spef =
else
$(error VIEW_PARASITICS is openroad, extracted or placement, not $(VIEW_PARASITICS))
endif

VIEW_SDCS    = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/fundao_qm_$(mode)_$(corner).sdc))
VIEW_MODELS  = $(foreach mode,$(MODEL_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/fundao_qm_$(mode)_$(corner).lib))
VIEW_SPEFS   = $(foreach corner,$(VIEW_CORNERS),$(call view_spef,$(corner)))
VIEW_SDC_LOGS = $(patsubst $(VIEWS)/%.sdc,$(VIEWS)/work/read_%.log,$(VIEW_SDCS))
VIEW_FILES   = $(VIEWS)/fundao_qm.gds $(VIEWS)/fundao_qm.lef $(VIEWS)/fundao_qm_pins.csv \
               $(VIEWS)/fundao_qm.v $(VIEWS)/fundao_qm_scan_chains.txt $(VIEW_SPEFS) $(VIEW_SDCS) $(VIEW_MODELS) \
               $(VIEWS)/fundao_qm_bist_registers.json

VIEW_ENV = VIEW_THREADS=$(VIEW_THREADS) VIEW_DB=$(VIEW_DB) PROJECT_ROOT=$(PROJECT_ROOT)

.PHONY: views

# The matching script closes the target and fails it on any mismatch.
views: $(VIEW_FILES) $(VIEW_SDC_LOGS) $(PROJECT_ROOT)/scripts/match_views.py
	$(PYTHON_EXE) $(PROJECT_ROOT)/scripts/match_views.py \
	  --def $(VIEW_LAYOUT)/final.def --gds $(VIEWS)/fundao_qm.gds --gds-empty '$(VIEW_GDS_EMPTY)' \
	  --lef $(VIEWS)/fundao_qm.lef --pins $(VIEWS)/fundao_qm_pins.csv \
	  --netlist $(VIEWS)/fundao_qm.v --liberty $(VIEW_MODELS) --sdc $(VIEW_SDCS) \
	  --report $(VIEWS)/match.txt

# Parasitics setting
# Views made from estimates must not stand for extracted ones, so a change of
# the setting rebuilds them.
$(VIEWS)/work/parasitics: FORCE
	@mkdir -p $(VIEWS)/work
	@echo $(VIEW_PARASITICS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Copies
$(VIEWS)/fundao_qm.gds: $(VIEW_LAYOUT)/final.gds
	@mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/fundao_qm.v: $(VIEW_LAYOUT)/final.v
	@mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/fundao_qm_scan_chains.txt: $(VIEW_LAYOUT)/scan_chains.txt
	@mkdir -p $(VIEWS)
	cp $< $@

# Abstract and pin order
$(VIEWS)/fundao_qm.lef $(VIEWS)/fundao_qm_pins.csv &: $(VIEW_DB) $(PROJECT_ROOT)/flow/view_abstract.tcl
	@mkdir -p $(VIEWS)/work
	rm -f $(VIEWS)/fundao_qm.lef $(VIEWS)/fundao_qm_pins.csv
	@echo "abstract and pin order of $(VIEW_DB)"
	@$(VIEW_ENV) VIEW_LEF=$(VIEWS)/work/fundao_qm.lef VIEW_PINS=$(VIEWS)/work/fundao_qm_pins.csv \
	  $(ROUTER) $(ROUTER_ARGS) $(PROJECT_ROOT)/flow/view_abstract.tcl > $(VIEWS)/work/abstract.log 2>&1 \
	  || { tail -20 $(VIEWS)/work/abstract.log; exit 1; }
	mv $(VIEWS)/work/fundao_qm.lef $(VIEWS)/work/fundao_qm_pins.csv $(VIEWS)/

# Parasitics
ifeq ($(VIEW_PARASITICS),openroad)
$(VIEWS)/fundao_qm_%.spef: $(VIEW_LAYOUT)/final.spef
	@mkdir -p $(VIEWS)
	cp $< $@
else
# The extractor refuses a layout with shorts. The target then fails with its
# message and leaves no file behind.
$(VIEWS)/fundao_qm_%.spef: $(VIEW_DB) $(PROJECT_ROOT)/flow/view_extract.tcl
	@mkdir -p $(VIEWS)/work
	rm -f $@
	@echo "parasitics of $(VIEW_DB) at $*"
	@$(VIEW_ENV) VIEW_CORNER=$* VIEW_OUT=$(VIEWS)/work/$(notdir $@) RCX_RULES=$(VIEW_RCX_RULES) \
	  $(ROUTER) $(ROUTER_ARGS) $(PROJECT_ROOT)/flow/view_extract.tcl > $(VIEWS)/work/extract_$*.log 2>&1 \
	  || { grep -m3 'ERROR\|^Error' $(VIEWS)/work/extract_$*.log; \
	       echo "no SPEF at $*: the extractor refused the layout"; \
	       rm -f $(VIEWS)/work/$(notdir $@); exit 1; }
	test -s $(VIEWS)/work/$(notdir $@)
	mv $(VIEWS)/work/$(notdir $@) $@
endif

# Constraints and timing models, one corner a session
# A mode's SDC may source the others, so each reads all of them.
define corner_views
$$(VIEWS)/fundao_qm_%_$(1).sdc: $$(PROJECT_ROOT)/constraints/%.sdc $$(wildcard $$(PROJECT_ROOT)/constraints/*.sdc) \
    $$(VIEW_DB) $(call view_spef,$(1)) $$(VIEWS)/work/parasitics \
    $$(PROJECT_ROOT)/flow/view_constraints.tcl $$(PROJECT_ROOT)/flow/view_load.tcl
	@mkdir -p $$(VIEWS)/work
	rm -f $$@
	@echo "constraints of mode $$* at $(1)"
	@$$(VIEW_ENV) VIEW_MODE=$$* VIEW_CORNER=$(1) VIEW_LIB_FILES='$$(VIEW_LIBS_$(1))' \
	  VIEW_SPEF=$(call view_spef,$(1)) SET_RC_TCL=$$(VIEW_SET_RC) \
	  VIEW_SDC_SOURCE=$$(PROJECT_ROOT)/constraints/$$*.sdc VIEW_OUT=$$(VIEWS)/work/$$(notdir $$@) \
	  $$(ROUTER) $$(ROUTER_ARGS) $$(PROJECT_ROOT)/flow/view_constraints.tcl \
	  > $$(VIEWS)/work/constraints_$$*_$(1).log 2>&1 \
	  || { tail -20 $$(VIEWS)/work/constraints_$$*_$(1).log; exit 1; }
	mv $$(VIEWS)/work/$$(notdir $$@) $$@

$$(VIEWS)/fundao_qm_%_$(1).lib: $$(VIEWS)/fundao_qm_%_$(1).sdc \
    $$(PROJECT_ROOT)/flow/view_model.tcl $$(PROJECT_ROOT)/flow/view_load.tcl
	rm -f $$@
	@echo "timing model of mode $$* at $(1)"
	@$$(VIEW_ENV) VIEW_MODE=$$* VIEW_CORNER=$(1) VIEW_LIB_FILES='$$(VIEW_LIBS_$(1))' \
	  VIEW_SPEF=$(call view_spef,$(1)) SET_RC_TCL=$$(VIEW_SET_RC) \
	  VIEW_SDC=$$< VIEW_WORK=$$(VIEWS)/work VIEW_OUT=$$(VIEWS)/work/$$(notdir $$@) \
	  $$(ROUTER) $$(ROUTER_ARGS) $$(PROJECT_ROOT)/flow/view_model.tcl \
	  > $$(VIEWS)/work/model_$$*_$(1).log 2>&1 \
	  || { tail -20 $$(VIEWS)/work/model_$$*_$(1).log; exit 1; }
	mv $$(VIEWS)/work/$$(notdir $$@) $$@

# Each SDC read on the final netlist, for the matching script. The log ends
# with the reader's exit status, which the script judges with the rest.
$$(VIEWS)/work/read_%_$(1).log: $$(VIEWS)/%_$(1).sdc $$(VIEWS)/fundao_qm.v \
    $$(PROJECT_ROOT)/scripts/read_view_sdc.tcl
	@echo "$$< read on the final netlist"
	@status=0; \
	VIEW_THREADS=$$(VIEW_THREADS) VIEW_LIB_FILES='$$(VIEW_LIBS_$(1))' VIEW_NETLIST=$$(VIEWS)/fundao_qm.v \
	  VIEW_SDC=$$< $$(ROUTER) $$(ROUTER_ARGS) $$(PROJECT_ROOT)/scripts/read_view_sdc.tcl \
	  > $$@.tmp 2>&1 || status=$$$$?; \
	echo "exit status $$$$status" >> $$@.tmp
	mv $$@.tmp $$@
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call corner_views,$(corner))))

# BIST register map, from the register chapter
$(VIEWS)/fundao_qm_bist_registers.json: $(PROJECT_ROOT)/doc/registers.rst $(PROJECT_ROOT)/scripts/register_map.py
	@mkdir -p $(VIEWS)
	python3 $(PROJECT_ROOT)/scripts/register_map.py $< $@.tmp
	mv $@.tmp $@
