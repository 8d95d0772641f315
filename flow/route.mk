# Settings of the stages after the clock tree, kept apart from config.mk so
# that a change here reruns only these stages

# Global route
# Repair after global routing added 4,232 buffers and raised the overflow from
# 23,765 to 51,125 tracks, which stopped the incremental route (run 13). The
# first full pass repairs after the clock tree only.
export SKIP_INCREMENTAL_REPAIR = 1

# Final report
# M8 and M9 carry only the supply and have no resistance in the platform,
# which stops the drop analysis of the final report.
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final_pre.tcl

# Detailed route
# A first pass with overflow left after global routing is cut off after 30
# rounds, so that its markers can be read and acted on.
export DETAILED_ROUTE_END_ITERATION = 30
