# After the tree: port budgets against the built tree, early macro clocks, repair

# The SDC counts port budgets from the mean register clock arrival, which
# exists only now, so it is read again.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

source $::env(FLOW_DIR)/clock_offsets.tcl
report_clock_offsets $::env(REPORTS_DIR)/4_clock_offsets_before.txt

# The macros' input hold needs them about 22 ps ahead of the registers.
source $::env(FLOW_DIR)/macro_clocks.tcl
place_macro_clocks 22 $::env(REPORTS_DIR)/4_macro_clocks.txt
report_clock_offsets $::env(REPORTS_DIR)/4_clock_offsets_moved.txt

repair_timing_helper
detailed_placement
estimate_parasitics -placement
report_clock_offsets $::env(REPORTS_DIR)/4_clock_offsets.txt
