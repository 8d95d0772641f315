# fundao-qm build and checks

SHELL := /bin/bash
.DEFAULT_GOAL := help

TOP      := fundao_qm
SIGNOFF  := signoff
CONFIG   := signoff/$(TOP).toml
BUILD    := build
MUTANT_JOBS ?= 8

include tools/tools.mk
-include flow/flow.mk
-include flow/views.mk
-include model/murphi/model.mk

.PHONY: help ci layout_ci bench bench_engines mutants coverage signoff

help:
	@echo "make ci        checks that CI runs (bench, mutants, coverage, the flow to GDS and the layout checks)"
	@echo "make bench     sign-off's lock, design and bench checks"
	@echo "make mutants   sign-off's mutant check (MUTANT_JOBS=8 threads)"
	@echo "make coverage  sign-off's coverage check"
	@echo "make bench_engines  every bench test with five engines, in the simulator"
	@echo "make early     sign-off's early checks on the placed design"
	@echo "make signoff   every level from a clean build, then the whole sign-off"
	@echo "make views     hand-off views of the final layout in build/views, matched against it"
	@echo "make model     the Murphi models (outside CI)"

# Function
bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench --out $(BUILD)/signoff/bench

mutants:
	$(SIGNOFF) run $(CONFIG) --only mutants -j $(MUTANT_JOBS) --out $(BUILD)/signoff/mutants

coverage:
	$(SIGNOFF) run $(CONFIG) --only coverage --out $(BUILD)/signoff/coverage

# The bench's tests at the largest engine count that the requirements accept
BENCH_ENGINES ?= 5
bench_engines:
	rm -rf $(BUILD)/bench_engines
	scripts/bench_engines.py $(BENCH_SIMULATION) $(BENCH_ENGINES) $(BUILD)/bench_engines 4

# Continuous integration
# The three function checks build their own benches side by side, beside the
# flow at full size to GDS. The floorplan check and the early sign-off judge
# the placed design; the route check, the clock report, the equivalence proof
# and the netlist checks judge the final one.
ci:
	$(MAKE) -j 4 bench bench_engines mutants coverage layout_ci

# The layout's checks run one after the other: the flow's stages share one
# work folder.
layout_ci:
	$(MAKE) -j 1 place check_floorplan early final route_check clock_report
	$(MAKE) -j 1 equiv EQUIV_NETLIST=$(BUILD)/flow/final.v
	$(MAKE) -j 1 checks CHECK_DB=$(BUILD)/flow/final.odb CHECK_SPEF_SLOW=$(abspath $(BUILD))/flow/final.spef CHECK_SPEF_FAST=$(abspath $(BUILD))/flow/final.spef

# Whole sign-off on the final layout, then the project's own checks on it.
# Every step runs even when one before it fails, and the target fails if any
# of them did.
signoff: final
	status=0; \
	$(SIGNOFF) run $(CONFIG) --out $(BUILD)/signoff/$(TOP) || status=1; \
	$(MAKE) -j 1 route_check clock_report || status=1; \
	$(MAKE) -j 1 equiv EQUIV_NETLIST=$(BUILD)/flow/final.v || status=1; \
	$(MAKE) -j 1 checks CHECK_DB=$(BUILD)/flow/final.odb CHECK_SPEF_SLOW=$(abspath $(BUILD))/flow/final.spef CHECK_SPEF_FAST=$(abspath $(BUILD))/flow/final.spef || status=1; \
	exit $$status
-include scripts/checks.mk
