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

CHECKS        ?= $(PROJECT_ROOT)/build/checks
CHECK_NETLIST ?= $(CHECKS)/$(notdir $(basename $(CHECK_DB))).v
CELL_MODELS   = $(CHECKS)/cells/asap7_cells.v
KIT_MODELS    = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
MACRO_MODELS  = $(sort $(wildcard $(PROJECT_ROOT)/tb/models/fake*.sv))

.PHONY: checks scan_flush reset_sim bist_sim bist_fault_sim macro_slack vt_share power

checks: scan_flush reset_sim bist_sim bist_fault_sim macro_slack vt_share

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

# Full BIST run
# The stuck-bit run plants one fault in a macro of each type and names the
# macros (register map numbering) and rows that must fail. Variables are
# passed by name because the lists hold commas.
BIST_TIMEOUT      ?= 900
BIST_FAULTS       ?=
BIST_EXPECT       ?=
BIST_FAULT_LIST   = u_xbar.g_bank[13]:200,u_linkmgr.g_link[6]:77,u_desc.g_table[5]:100,u_harq.g_table[1]:1500
BIST_FAULT_EXPECT = 13:200,22:77,37:100,41:1500

define bist_run
	@mkdir -p $(CHECKS)/$(1)
	@rm -f $(CHECKS)/$(1)/*
	@start=$$SECONDS; status=0; \
	cd $(CHECKS)/$(1) && SIMULATOR=$(SIMULATOR) timeout $(BIST_TIMEOUT) $(GATE_SIMULATION) bist_tb $(CHECK_THREADS) . \
	  $(CELL_MODELS) $(abspath $(CHECK_NETLIST)) $(MACRO_MODELS) $(PROJECT_ROOT)/scripts/bist_tb.sv \
	  $(if $($(2)),'+mem_fault_at=$($(2))') $(if $($(3)),'+expect_fail=$($(3))') \
	  > simulation.log 2>&1 || status=$$?; \
	if ! grep -q "^bist result: pass" simulation.log && [ $$status -eq 0 ]; then status=1; fi; \
	cycles=$$(sed -n 's/^BIST_CYCLES //p' simulation.log); \
	{ echo "netlist $(CHECK_NETLIST)"; \
	  echo "delays: none (zero-delay cell models with a 10 ps clock-to-output, no SDF)"; \
	  echo "stuck bits: $(or $($(2)),none)"; \
	  echo "expected to fail: $(or $($(3)),none)"; echo; \
	  grep -v "^\s*Time:\|warning" simulation.log; \
	  echo "run time $$((SECONDS - start)) s"; \
	  if [ $$status -eq 124 ]; then echo "FAIL $(1): time-out after $(BIST_TIMEOUT) s"; \
	  else $(call verdict,$(1),$$status,BIST_CYCLES $$cycles of 40000$(comma) $(4),simulator status $$status$(comma) $$(sed -n 's/.*bist result: //p' simulation.log | grep . || echo no result from the simulator)); fi; \
	} > $(CHECKS)/$(1).txt; \
	tail -1 $(CHECKS)/$(1).txt; [ $$status -eq 0 ]
endef

comma := ,

bist_sim: $(CHECK_NETLIST) $(CELL_MODELS)
	$(call bist_run,bist_sim,BIST_FAULTS,BIST_EXPECT,$(if $(BIST_EXPECT),failing macros as expected,all 42 macros pass))

bist_fault_sim: $(CHECK_NETLIST) $(CELL_MODELS)
	$(call bist_run,bist_fault_sim,BIST_FAULT_LIST,BIST_FAULT_EXPECT,exactly the four faulty macros fail at their rows)

# Per-macro slack
# Exit 2 of the script means every group was timed and some slack is
# negative. That fails the target unless signoff/pending lists the miss under
# per_macro_pin_slack with a row that begins with at least as many negative
# entries, as the route check does for its own rows.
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
	  negative=$$(sed -n 's/^negative entries: \([0-9][0-9]*\) of .*/\1/p' $(CHECKS)/macro_slack.txt.tmp 2>/dev/null); \
	  listed=$$(sed -n 's/^per_macro_pin_slack  *\([0-9][0-9]*\) .*/\1/p' $(PENDING_FILE)); \
	  if ! grep -q "^PASS macro_slack" $(CHECKS)/macro_slack.txt.tmp 2>/dev/null; then \
	    echo "FAIL macro_slack: router exit $$status, $${errors:-no} errors in the report"; \
	  elif [ $$status -eq 2 ] && ! grep -q '^per_macro_pin_slack ' $(PENDING_FILE); then \
	    echo "FAIL macro_slack: $$negative entries negative, not listed in signoff/pending"; \
	  elif [ $$status -eq 2 ] && { [ -z "$$negative" ] || [ -z "$$listed" ] || [ $$negative -gt $$listed ]; }; then \
	    echo "FAIL macro_slack: $${negative:-an unread count of} entries negative, beyond the $${listed:-missing} figure of the row in signoff/pending"; \
	  elif [ $$status -eq 2 ]; then \
	    echo "PASS macro_slack: $$negative entries negative, within the $$listed listed in signoff/pending"; \
	  elif [ $$status -eq 0 ] && grep -q '^per_macro_pin_slack ' $(PENDING_FILE); then \
	    echo "FAIL macro_slack: no entry negative, but signoff/pending still lists per_macro_pin_slack"; \
	  elif [ $$status -eq 0 ] || [ $$status -eq 2 ]; then \
	    grep "^PASS macro_slack" $(CHECKS)/macro_slack.txt.tmp; \
	  else \
	    echo "FAIL macro_slack: router exit $$status after its table"; \
	  fi; \
	} > $(CHECKS)/macro_slack.txt; \
	rm -f $(CHECKS)/macro_slack.txt.tmp; \
	tail -1 $(CHECKS)/macro_slack.txt; grep -q "^PASS" <(tail -1 $(CHECKS)/macro_slack.txt)

# Workload power
# The bench's workload run drives the netlist from a random register start,
# because the bench judges eg_tvalid from the sixth edge of a core reset and a
# netlist that starts unknown is only reset from the seventh. Net activity is
# dumped over the run's rate window, which the bench reports and which must
# match POWER_FROM and POWER_TO.
POWER_FROM    ?= 2311
POWER_TO      ?= 8311
POWER_TIMEOUT ?= 1800

power: $(CHECK_NETLIST) $(CELL_MODELS) $(CHECK_DB)
	@mkdir -p $(CHECKS)/power
	@rm -f $(CHECKS)/power/* $(CHECKS)/power.txt.tmp
	@start=$$SECONDS; status=0; \
	cd $(CHECKS)/power && SIMULATOR=$(SIMULATOR) START_STATE=random:1 timeout $(POWER_TIMEOUT) \
	  $(GATE_SIMULATION) power_dump $(CHECK_THREADS) $(PROJECT_ROOT)/tb \
	  $(PROJECT_ROOT)/rtl/fqm_pkg.sv $(CELL_MODELS) $(abspath $(CHECK_NETLIST)) $(MACRO_MODELS) \
	  $(PROJECT_ROOT)/model/fqm_model.sv $(PROJECT_ROOT)/tb/fundao_qm_tb.sv $(PROJECT_ROOT)/scripts/power_dump.sv \
	  +test=workload +period_ns=0.8138 +dump_file=$(CHECKS)/power/workload.vcd \
	  +dump_from=$(POWER_FROM) +dump_to=$(POWER_TO) > simulation.log 2>&1 || status=$$?; \
	window="window of $$(($(POWER_TO) - $(POWER_FROM))) cycles"; \
	begin_ps=$$(sed -n 's/^dump: from cycle $(POWER_FROM) at \([0-9]*\) ps$$/\1/p' simulation.log); \
	end_ps=$$(sed -n 's/^dump: to cycle $(POWER_TO) at \([0-9]*\) ps$$/\1/p' simulation.log); \
	if [ $$status -eq 124 ]; then error="simulation time-out after $(POWER_TIMEOUT) s"; \
	elif [ $$status -ne 0 ]; then error="simulator status $$status"; \
	elif grep -q "BENCH FAIL" simulation.log || ! grep -q "^BENCH PASS" simulation.log; then error="the workload run did not pass"; \
	elif ! grep -q "^\[$(POWER_TO)\] $$window" simulation.log; then error="the bench's rate window is not cycles $(POWER_FROM) to $(POWER_TO)"; \
	elif [ -z "$$begin_ps" ] || [ -z "$$end_ps" ]; then error="no dump window in the simulation log"; \
	else error=""; fi; \
	if [ -z "$$error" ]; then \
	  cd $(PROJECT_ROOT) && THREADS=$(CHECK_THREADS) DB_FILE=$(CHECK_DB) SDC_FILE=$(CHECK_SDC) \
	    SPEF_SLOW='$(CHECK_SPEF_SLOW)' SPEF_FAST='$(CHECK_SPEF_FAST)' \
	    VCD_FILE=$(CHECKS)/power/workload.vcd VCD_SCOPE=power_dump/bench/dut \
	    VCD_BEGIN_PS=$$begin_ps VCD_END_PS=$$end_ps \
	    PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 REPORT_FILE=$(CHECKS)/power.txt.tmp \
	    SLOW_LIB_FILES="$$($(ORFS) print-SLOW_LIB_FILES | sed -n 's/^SLOW_LIB_FILES: //p')" \
	    FAST_LIB_FILES="$$($(ORFS) print-FAST_LIB_FILES | sed -n 's/^FAST_LIB_FILES: //p')" \
	    $(ROUTER) $(ROUTER_ARGS) $(PROJECT_ROOT)/scripts/power.tcl > $(CHECKS)/power/power.log 2>&1 || status=$$?; \
	fi; \
	{ echo "netlist $(CHECK_NETLIST), bench run workload from a random register start"; \
	  grep "^FIGURE\|^BENCH\|^\[$(POWER_TO)\] window\|^dump:" $(CHECKS)/power/simulation.log; \
	  cat $(CHECKS)/power.txt.tmp 2>/dev/null | grep -v "^\(PASS\|FAIL\) "; \
	  echo "run time $$((SECONDS - start)) s"; \
	  if [ -n "$$error" ]; then echo "FAIL power: $$error"; \
	  elif grep -q "^PASS power" $(CHECKS)/power.txt.tmp 2>/dev/null && [ $$status -eq 0 ]; then grep "^PASS power" $(CHECKS)/power.txt.tmp; \
	  else errors=$$(grep -c '^error:' $(CHECKS)/power.txt.tmp 2>/dev/null); \
	    echo "FAIL power: router exit $$status, $${errors:-no report and no} errors"; fi; \
	} > $(CHECKS)/power.txt; \
	rm -f $(CHECKS)/power.txt.tmp; \
	tail -1 $(CHECKS)/power.txt; grep -q "^PASS" <(tail -1 $(CHECKS)/power.txt)

# Vt share
vt_share: $(CHECK_NETLIST)
	@mkdir -p $(CHECKS)
	@rm -f $(CHECKS)/vt_share.txt
	@python3 $(PROJECT_ROOT)/scripts/vt_share.py $(CHECK_NETLIST) --slvt-limit $(SLVT_LIMIT) \
	  --report $(CHECKS)/vt_share.txt > /dev/null 2>&1; status=$$?; \
	grep -q "^\(PASS\|FAIL\) vt_share" $(CHECKS)/vt_share.txt 2>/dev/null \
	  || echo "FAIL vt_share: the script ended with status $$status and no verdict" >> $(CHECKS)/vt_share.txt; \
	tail -1 $(CHECKS)/vt_share.txt; [ $$status -eq 0 ]
