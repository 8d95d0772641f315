# Settings of the stages after the clock tree, kept apart from config.mk so
# that a change here reruns only these stages

# Global route
# The flow's own repair after global routing added 4,232 buffers and raised
# the overflow from 23,765 to 51,125 tracks (run 13), so it stays off. The
# repair on global routes is a stage of its own (closing.mk).
export SKIP_INCREMENTAL_REPAIR = 1

# The top of the bank 2 and 3 channel asked for about 30 tracks more than the
# router left free there (run 19). route_layers.tcl lowers the reserve on the
# layers without cell pins for global routing alone, which clears that
# overflow (run 21). Global routing still goes on with any overflow, so that
# the detailed router's markers show what is left.
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route_layers.tcl
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -allow_congestion

# Final report
# M8 and M9 carry only the supply and have no resistance in the platform,
# which stops the drop analysis of the final report.
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final_pre.tcl

# Detailed route
# A first pass with overflow left after global routing is cut off after 30
# rounds, so that its markers can be read and acted on.
export DETAILED_ROUTE_END_ITERATION = 30
