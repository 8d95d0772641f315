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

# Gate-level runs of the netlist checks (scripts/checks.mk)
GATE_SIMULATION ?= $(PROJECT_ROOT)/tools/gatesim.sh
