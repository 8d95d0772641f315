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

# Clock tree builder
# The router's tree builder trades skew for slack unless it is bounded. The
# skew cap of 60 ps holds about 25 ps for the early macro clocks.
CTS_TOOL_ARGS ?= -max_skew 35

# Gate-level runs of the netlist checks (scripts/checks.mk)
GATE_SIMULATION ?= $(PROJECT_ROOT)/tools/gatesim.sh
