# Netlist and layout checks that the sign-off does not make
# Each writes build/checks/NAME.txt, whose last line is PASS or FAIL.

# The checks only read the database and chain record. Both are named by
# their paths below the project root, which no rule of the flow matches, so a
# check never reruns the placement (whose stamps hold the thread count).
CHECK_DB        ?= build/flow/place.odb
CHECK_CHAINS    ?= build/flow/scan_chains.txt
CHECK_SDC       ?= $(PROJECT_ROOT)/constraints/func.sdc
CHECK_SPEF_SLOW ?=
CHECK_SPEF_FAST ?=
CHECK_THREADS   ?= 3
SLVT_LIMIT      ?= 35
MACRO_SLACK_STRICT ?= 0

CHECKS        ?= $(PROJECT_ROOT)/build/checks
CHECK_NETLIST ?= $(CHECKS)/$(notdir $(basename $(CHECK_DB))).v
CELL_MODELS   = $(CHECKS)/cells/asap7_cells.v
KIT_MODELS    = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
MACRO_MODELS  = $(sort $(wildcard $(PROJECT_ROOT)/tb/models/fake*.sv))

.PHONY: checks scan_flush reset_sim macro_slack vt_share

checks: scan_flush reset_sim macro_slack vt_share

# Shared inputs
$(CHECKS)/%.v: $(CHECK_DB) $(PROJECT_ROOT)/scripts/write_netlist.tcl
	mkdir -p $(CHECKS)
	THREADS=$(CHECK_THREADS) DB_FILE=$< NETLIST_FILE=$@.tmp \
	  $(ROUTER) $(ROUTER_ARGS) $(PROJECT_ROOT)/scripts/write_netlist.tcl > $(CHECKS)/netlist.log 2>&1 \
	  || { tail -20 $(CHECKS)/netlist.log; exit 1; }
	mv $@.tmp $@

$(CELL_MODELS): $(PROJECT_ROOT)/scripts/cell_models.sh
	$(PROJECT_ROOT)/scripts/cell_models.sh $(KIT_MODELS) $@

# A step's verdict closes its report. A step that ends without one fails.
define verdict
	if [ $(2) -eq 0 ]; then echo "PASS $(1): $(3)"; else echo "FAIL $(1): $(4)"; fi
endef

# Scan flush
scan_flush: $(CHECK_NETLIST) $(CHECK_CHAINS) $(CELL_MODELS)
	@mkdir -p $(CHECKS)/scan_flush
	@rm -f $(CHECKS)/scan_flush/*
	@start=$$SECONDS; trace=0; flush=0; \
	python3 $(PROJECT_ROOT)/scripts/scan_trace.py $(CHECK_NETLIST) $(CHECK_CHAINS) \
	  --header $(CHECKS)/scan_flush/scan_chains.svh \
	  --report $(CHECKS)/scan_flush/trace.txt > /dev/null 2>&1 || trace=$$?; \
	if [ -s $(CHECKS)/scan_flush/scan_chains.svh ]; then \
	  cd $(CHECKS)/scan_flush && SIMULATOR=$(SIMULATOR) $(GATE_SIMULATION) scan_flush_tb $(CHECK_THREADS) . \
	    $(CELL_MODELS) $(abspath $(CHECK_NETLIST)) $(MACRO_MODELS) $(PROJECT_ROOT)/scripts/scan_flush_tb.sv \
	    > simulation.log 2>&1 || flush=$$?; \
	  grep -q "^flush result: 24 chains clean" simulation.log || flush=1; \
	else flush=1; fi; \
	{ cat $(CHECKS)/scan_flush/trace.txt 2>/dev/null || echo "error: scan trace ended without a report"; \
	  echo; sed -n '/^chain [0-9 ]*\(:\| length\)/p; /result:/p; /rror/p' $(CHECKS)/scan_flush/simulation.log 2>/dev/null; \
	  echo "run time $$((SECONDS - start)) s"; \
	  $(call verdict,scan_flush,$$((trace + flush)),24 chains traced and flushed,trace status $$trace and flush status $$flush with the errors above); \
	} > $(CHECKS)/scan_flush.txt; \
	tail -1 $(CHECKS)/scan_flush.txt; [ $$((trace + flush)) -eq 0 ]

# Four-state reset
reset_sim: $(CHECK_NETLIST) $(CELL_MODELS)
	@mkdir -p $(CHECKS)/reset_sim
	@rm -f $(CHECKS)/reset_sim/*
	@start=$$SECONDS; status=0; \
	cd $(CHECKS)/reset_sim && SIMULATOR=$(SIMULATOR) $(GATE_SIMULATION) reset_tb $(CHECK_THREADS) . \
	  $(CELL_MODELS) $(abspath $(CHECK_NETLIST)) $(MACRO_MODELS) $(PROJECT_ROOT)/scripts/reset_tb.sv \
	  > simulation.log 2>&1 || status=$$?; \
	grep -q "^reset result: all" simulation.log || status=1; \
	{ echo "netlist $(CHECK_NETLIST)"; echo; \
	  sed -n '/^power-up/,$$p' simulation.log | grep -v "^\s*Time:"; \
	  echo "run time $$((SECONDS - start)) s"; \
	  $(call verdict,reset_sim,$$status,every control output known after reset,$$(sed -n 's/.*reset result: //p' simulation.log | grep . || echo no result from the simulator)); \
	} > $(CHECKS)/reset_sim.txt; \
	tail -1 $(CHECKS)/reset_sim.txt; [ $$status -eq 0 ]

# Per-macro slack
# Exit 2 of the script means every group was timed and some slack is
# negative, a design miss that fails the target only with MACRO_SLACK_STRICT=1.
macro_slack: $(CHECK_DB)
	@mkdir -p $(CHECKS)
	@rm -f $(CHECKS)/macro_slack.txt.tmp
	@start=$$SECONDS; status=0; \
	THREADS=$(CHECK_THREADS) DB_FILE=$(CHECK_DB) SDC_FILE=$(CHECK_SDC) \
	  SPEF_SLOW='$(CHECK_SPEF_SLOW)' SPEF_FAST='$(CHECK_SPEF_FAST)' \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 REPORT_FILE=$(CHECKS)/macro_slack.txt.tmp \
	  SLOW_LIB_FILES="$$($(ORFS) print-SLOW_LIB_FILES | sed -n 's/^SLOW_LIB_FILES: //p')" \
	  FAST_LIB_FILES="$$($(ORFS) print-FAST_LIB_FILES | sed -n 's/^FAST_LIB_FILES: //p')" \
	  $(ROUTER) $(ROUTER_ARGS) $(PROJECT_ROOT)/scripts/macro_slack.tcl > $(CHECKS)/macro_slack.log 2>&1 \
	  || status=$$?; \
	{ cat $(CHECKS)/macro_slack.txt.tmp 2>/dev/null | grep -v "^\(PASS\|FAIL\) "; \
	  echo "run time $$((SECONDS - start)) s"; \
	  errors=$$(grep -c '^error:' $(CHECKS)/macro_slack.txt.tmp 2>/dev/null); \
	  if ! grep -q "^PASS macro_slack" $(CHECKS)/macro_slack.txt.tmp 2>/dev/null; then \
	    echo "FAIL macro_slack: router exit $$status, $${errors:-no} errors in the report"; \
	  elif [ $$status -eq 2 ] && [ "$(MACRO_SLACK_STRICT)" = 1 ]; then \
	    echo "FAIL macro_slack: $$(sed -n 's/^negative entries: //p' $(CHECKS)/macro_slack.txt.tmp) entries negative, and MACRO_SLACK_STRICT=1"; \
	  elif [ $$status -eq 0 ] || [ $$status -eq 2 ]; then \
	    grep "^PASS macro_slack" $(CHECKS)/macro_slack.txt.tmp; \
	  else \
	    echo "FAIL macro_slack: router exit $$status after its table"; \
	  fi; \
	} > $(CHECKS)/macro_slack.txt; \
	rm -f $(CHECKS)/macro_slack.txt.tmp; \
	tail -1 $(CHECKS)/macro_slack.txt; grep -q "^PASS" <(tail -1 $(CHECKS)/macro_slack.txt)

# Vt share
vt_share: $(CHECK_NETLIST)
	@mkdir -p $(CHECKS)
	@rm -f $(CHECKS)/vt_share.txt
	@python3 $(PROJECT_ROOT)/scripts/vt_share.py $(CHECK_NETLIST) --slvt-limit $(SLVT_LIMIT) \
	  --report $(CHECKS)/vt_share.txt > /dev/null 2>&1; status=$$?; \
	grep -q "^\(PASS\|FAIL\) vt_share" $(CHECKS)/vt_share.txt 2>/dev/null \
	  || echo "FAIL vt_share: the script ended with status $$status and no verdict" >> $(CHECKS)/vt_share.txt; \
	tail -1 $(CHECKS)/vt_share.txt; [ $$status -eq 0 ]
