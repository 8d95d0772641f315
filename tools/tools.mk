# Tool commands, included by the top Makefile and by flow/config.mk

# Synthesis
SYNTH            ?= gatesyn
SYNTHESIS_SCRIPT ?= $(PROJECT_ROOT)/tools/synth.tcl

# Place and route, driven by OpenROAD's commands
ROUTER      ?= /usr/local/bin/laypnr
ROUTER_ARGS ?= -no_splash -exit

# Simulation
SIMULATOR      ?= poppy
SIMULATOR_ARGS ?= sim

# Equivalence
EQUIVALENCE      ?= eqcheck
EQUIVALENCE_ARGS ?= --config

# Equivalence targets and the checker's options
include $(dir $(lastword $(MAKEFILE_LIST)))equiv.mk
