# fundao_qm on ASAP7, settings for OpenROAD-flow-scripts

FLOW_DIR     := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(FLOW_DIR)/..)
include $(PROJECT_ROOT)/tools/tools.mk

export DESIGN_NAME     = fundao_qm
export DESIGN_NICKNAME = fundao_qm
export PLATFORM        = asap7

# The router runs every stage of the flow.
export OPENROAD_EXE = $(ROUTER)

# Threads and seed
# Runs must repeat exactly, so the thread count is pinned and the seed fixed.
export NUM_CORES ?= 8
export OR_SEED    = 1

# Netlist and constraints
# Synthesis runs outside the flow (make synth), and the flow takes its netlist.
# SYNTH_NETLIST comes from flow/flow.mk.
export SYNTH_NETLIST_FILES = $(SYNTH_NETLIST)
export SDC_FILE            = $(PROJECT_ROOT)/constraints/func.sdc

# Libraries
# All three Vt flavours may be used. LVT is named first, so the flow's own
# buffers, taps and fill come from it.
export ASAP7_USE_VT = LVT RVT SLVT

# Steps that read one corner read the slow one. The platform defaults to fast.
export CORNER = WC

# SRAM views straight from the platform
MACROS = fakeram7_256x256 fakeram7_256x32 fakeregfile_128x64 fakeram7_2048x39
export ADDITIONAL_LEFS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# Repair sees setup at SS and hold at FF. The SRAMs have a typical view only,
# which is read at both corners.
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# The kit has no layout of any of its SRAMs, so their cells are empty in the
# merged GDS.
export GDS_ALLOW_EMPTY = fake.*

# Floorplan
# The flow wants a first outline before its footprint hook. floorplan.tcl then
# draws the real one at 1.5:1 within FLOORPLAN_DIE_AREA. The specification's
# 56% is a die area of at most 143,100 um2, but no run at that outline has
# routed (runs 25 to 29: up to 459,104 router markers in run 28), so the flow
# keeps the 45% outline, 516.78 x 344.52 um, where run 30 left 549.
export CORE_UTILIZATION      = 56
export CORE_ASPECT_RATIO     = 0.6667
export CORE_MARGIN           = 0
export FLOORPLAN_DIE_AREA    = 178100
export FLOORPLAN_ASPECT      = 1.5
export FOOTPRINT_TCL         = $(FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL    = $(FLOW_DIR)/scan_swap.tcl

# Rows stop 2.16 um from every macro edge, so that no cell crowds a macro pin.
# The macro step's soft halos get the same width, because its stock 10 um
# would close the 16.2 um wrapper channels.
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 2.16
export MACRO_PLACE_HALO  = 2.16 2.16
export TAPCELL_TCL       = $(FLOW_DIR)/taps.tcl
export PDN_TCL           = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL      = $(FLOW_DIR)/pins.tcl

# Layers
# Signals use M1 to M7, and M8 and M9 carry only the supply. Clock wires stay
# off M1 to M3, where the cell pins crowd them.
export MIN_ROUTING_LAYER     = M1
export MAX_ROUTING_LAYER     = M7
export MIN_CLK_ROUTING_LAYER = M4

# Placement
# Cells fill only about a third of the rows that the macros leave. A target
# density of 0.45 keeps each unit together near its macros instead of spreading
# it thinly over the middle band.
export PLACE_DENSITY          = 0.45
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/link_region.tcl
export PRE_GLOBAL_PLACE_TCL   = $(FLOW_DIR)/bank_registers.tcl
export POST_GLOBAL_PLACE_TCL  = $(FLOW_DIR)/scan_stitch.tcl
export PRE_DETAIL_PLACE_TCL   = $(FLOW_DIR)/read_register_rows.tcl
export POST_RESIZE_TCL        = $(FLOW_DIR)/test_enables.tcl

# Timing repair after placement
# Setup is judged after this repair, so it runs on every endpoint.
export TNS_END_PERCENT = 100

# Clock tree
# The builder makes the register trees. The hooks then read the SDC again, so
# that port budgets count from the built tree, and repair setup and hold
# themselves.
export FLOW_DIR
export FLOW_SDC               = $(PROJECT_ROOT)/constraints/func.sdc
export PRE_CTS_TCL            = $(FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets $(CTS_TOOL_ARGS)
export HOLD_SLACK_MARGIN      = 5

# Routing layers and capacity, read by the routability-driven placement too.
# The trunk nets (those that reach no register or macro) keep to M6 and M7.
export FASTROUTE_TCL = $(FLOW_DIR)/fastroute.tcl

# Global route, detailed route and the final stage
include $(FLOW_DIR)/route.mk
