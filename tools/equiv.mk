# Equivalence of the netlists with the RTL, included by tools/tools.mk

# This file is read before flow/flow.mk, whose paths its rules need.
ifndef PROJECT_ROOT
PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
endif
BUILD_FLOW ?= $(PROJECT_ROOT)/build/flow
SYNTH_DIR  ?= $(PROJECT_ROOT)/build/synth

# Netlist under proof
# The placed netlist by default. Point it at the routed one once routing is in
# the flow: make equiv EQUIV_NETLIST=...
EQUIV_NETLIST ?= $(BUILD_FLOW)/place.v

# Checker settings
EQUIV_TOP       = fundao_qm
EQUIV_CLOCKS    = clk clk_cfg
EQUIV_THREADS   = 3
EQUIV_WALL_S   ?= 900
EQUIV_SCAN_HOLD = scan_en=0 test_mode=0
EQUIV_SCAN_PORT = scan_out
EQUIV_NO_LOGIC  = TAPCELL_ASAP7_75t_* FILLER*_ASAP7_75t_* DECAPx*_ASAP7_75t_*

# Libraries, as synthesis reads them
EQUIV_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_LIBERTY = $(foreach vt,LVT RVT SLVT, \
                  $(EQUIV_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
                  $(EQUIV_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                  $(EQUIV_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
                  $(EQUIV_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
                  $(EQUIV_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
                $(foreach macro,fakeram7_256x256 fakeram7_256x32 fakeregfile_128x64 fakeram7_2048x39, \
                  $(EQUIV_LIB_DIR)/$(macro).lib)

.PHONY: equiv equiv_synth

# One proof
# Words: work folder name, netlist, options of the reference, options of the job.
# The checker refuses a path through a link, and build/ may be one, so the
# folder is resolved first. The outer timeout only catches a checker that
# overruns its own budget.
define equiv_run
	@work=$$(realpath -m $(PROJECT_ROOT)/build)/equiv/$(1); \
	rm -rf $$work && mkdir -p $$work/source && \
	$(SYNTH) ref --top $(EQUIV_TOP) $(addprefix --lib ,$(EQUIV_LIBERTY)) $(3) \
	  -o $$work/source/reference.v $(RTL_FILES) > $$work/reference.log 2>&1 || \
	  { tail -20 $$work/reference.log; echo "equiv: no reference written"; exit 1; }; \
	python3 $(PROJECT_ROOT)/tools/equiv_job.py --work $$work --top $(EQUIV_TOP) \
	  --reference $$work/source/reference.v --netlist $(2) --stages $(SYNTH_DIR)/stages \
	  --liberty $(EQUIV_LIBERTY) --clock $(EQUIV_CLOCKS) \
	  --threads $(EQUIV_THREADS) --wall $(EQUIV_WALL_S) $(4) || exit 1; \
	cd $$work || exit 1; SECONDS=0; \
	timeout $$(($(EQUIV_WALL_S) + 300)) $(EQUIVALENCE) $(EQUIVALENCE_ARGS) job.yaml > checker.log 2>&1; \
	status=$$?; \
	grep -h 'Verdict:\|Found difference for' checker.log | cut -c1-400; \
	echo "equiv: $(1), exit $$status after $$SECONDS s, in $$work"; \
	if [ $$status -ne 0 ]; then \
	  echo "equiv: $(1) not proved (1 differs, 2 no answer, 3 to 5 refused, 124 timed out)"; exit 1; \
	fi
endef

# Placed or routed netlist
# The flow's scan chains drive scan_out, which the RTL ties low, so both sides
# lose that port. Scan shift and test mode are held off.
equiv: $(EQUIV_NETLIST) $(SYNTH_DIR)/fundao_qm.v
	$(call equiv_run,layout,$(abspath $(EQUIV_NETLIST)),--remove-port $(EQUIV_SCAN_PORT), \
	  --drop-port $(EQUIV_SCAN_PORT) --constant $(EQUIV_SCAN_HOLD) --drop-cell $(foreach cell,$(EQUIV_NO_LOGIC),'$(cell)'))

# Synthesized netlist, with every port and no input held
equiv_synth: $(SYNTH_DIR)/fundao_qm.v
	$(call equiv_run,synth,$(SYNTH_DIR)/fundao_qm.v,,)

$(BUILD_FLOW)/place.v: $(BUILD_FLOW)/place.odb
	DB_FILE=$< NETLIST_FILE=$@ $(ROUTER) $(ROUTER_ARGS) $(PROJECT_ROOT)/scripts/write_netlist.tcl
