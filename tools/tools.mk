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

# Settings of the router's own, which the floorplan stage sources and the
# database keeps for every later stage
export ROUTER_SETTINGS_TCL ?= $(PROJECT_ROOT)/tools/router_settings.tcl

# Wire values that every stage loads with the design
export LAYER_PARASITICS_FILE ?= $(PROJECT_ROOT)/tools/parasitics.tcl

# ECO on the routed design: the router's own repair of routed timing, which
# routes and extracts again after each round and takes back bad rounds.
# flow/eco.tcl is the ECO in OpenROAD's commands alone.
ECO_SCRIPT ?= $(PROJECT_ROOT)/tools/routed_repair.tcl

# Clock tree builder
# The router's tree builder trades skew for slack unless it is bounded. The
# skew cap of 60 ps holds about 25 ps for the early macro clocks. A bound of
# 20 ps gave 68.1 ps of skew on the final layout where 35 gave 86.8 (runs 48
# and 49), with 98 router markers against 66.
CTS_TOOL_ARGS ?= -max_skew 20

# Four-state RTL runs of the testbench at other parameters (make bench_engines)
BENCH_SIMULATION ?= $(PROJECT_ROOT)/tools/benchsim.sh

# Gate-level runs of the netlist checks (scripts/checks.mk)
GATE_SIMULATION ?= $(PROJECT_ROOT)/tools/gatesim.sh

# Equivalence targets and the checker's options
include $(dir $(lastword $(MAKEFILE_LIST)))equiv.mk
