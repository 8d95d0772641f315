# fundao-qm build and checks

SHELL := /bin/bash
.DEFAULT_GOAL := help

TOP      := fundao_qm
SIGNOFF  := signoff
CONFIG   := signoff/$(TOP).toml
BUILD    := build

include tools/tools.mk
-include flow/flow.mk
-include model/murphi/model.mk

.PHONY: help ci bench mutants coverage signoff

help:
	@echo "make ci        checks that CI runs (bench, mutants, flow through placement, early sign-off)"
	@echo "make bench     sign-off's lock, design and bench checks"
	@echo "make mutants   sign-off's mutant check"
	@echo "make early     sign-off's early checks on the placed design"
	@echo "make signoff   every level from a clean build, then the whole sign-off"
	@echo "make model     the Murphi models (outside CI)"

# Function
bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench --out $(BUILD)/signoff/bench

mutants:
	$(SIGNOFF) run $(CONFIG) --only mutants -j 8 --out $(BUILD)/signoff/mutants

coverage:
	$(SIGNOFF) run $(CONFIG) --only coverage --out $(BUILD)/signoff/coverage

# Continuous integration
# The flow runs at full size through placement, then the early sign-off and
# the floorplan check judge the placed design.
ci: bench mutants place check_floorplan early

# Whole sign-off
# Routing and GDS are not in the flow yet, so the whole run reports those
# checks as failing until they are.
signoff: place
	$(SIGNOFF) run $(CONFIG) --out $(BUILD)/signoff/$(TOP)
-include scripts/checks.mk
