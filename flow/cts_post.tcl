# After the tree: early macro clocks, clk_cfg balance, port budgets, repair

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

source $::env(FLOW_DIR)/clock_offsets.tcl
report_clock_offsets $::env(REPORTS_DIR)/4_clock_offsets_before.txt

# The macros' input hold needs them about 22 ps ahead of the registers.
source $::env(FLOW_DIR)/macro_clocks.tcl
place_macro_clocks 22 $::env(REPORTS_DIR)/4_macro_clocks.txt
global_connect
report_clock_offsets $::env(REPORTS_DIR)/4_clock_offsets_moved.txt

source $::env(FLOW_DIR)/gate_clocks.tcl
place_gate_clocks $::env(REPORTS_DIR)/4_gate_clocks.txt
global_connect
report_clock_offsets $::env(REPORTS_DIR)/4_clock_offsets_gates.txt

source $::env(FLOW_DIR)/branch_clocks.tcl
place_branch_clocks $::env(REPORTS_DIR)/4_branch_clocks_1.txt
global_connect
report_clock_offsets $::env(REPORTS_DIR)/4_clock_offsets_branches.txt

# Early branches held back
# The macros' taps aim at 22 ps ahead of the registers, but on the final
# layout the earliest came out 15 ps further ahead than at this stage (run
# 52), so any macro over 14 ps ahead is held back toward 8. Registers more
# than 12 ps ahead are held back too: in run 53b two row select registers of
# bank 15, on a leaf that the floor of 14 ps had left alone, missed setup by
# 5.9 ps.
source $::env(FLOW_DIR)/clock_trim.tcl
trim_early_clocks 12 8 20 $::env(REPORTS_DIR)/4_clock_trim.txt
global_connect
report_clock_offsets $::env(REPORTS_DIR)/4_clock_offsets_trimmed.txt

# clk_cfg has a tree of a hundred registers, far shorter than that of clk.
# Paths between the two clocks are synchronous, so clk_cfg is delayed to the
# mean of clk.
source $::env(FLOW_DIR)/clock_balance.tcl
balance_clock clk_cfg clk BUFx2_ASAP7_75t_SL $::env(REPORTS_DIR)/4_clock_balance.txt
global_connect

# The SDC counts port budgets from the mean register clock arrival, which
# exists only now, so it is read again.
read_sdc $::env(FLOW_SDC)
source $::env(FLOW_DIR)/reset_hold.tcl
estimate_parasitics -placement
report_clock_offsets $::env(REPORTS_DIR)/4_clock_offsets_balanced.txt

# Setup repair resized tree buffers down (a BUFx12f became a BUFx3 with
# 344 ps of delay), so the built tree is kept as it is.
set tree_cells {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^(clkbuf_|clkload|macro_clock_|gate_clock_|branch_clock_|clock_trim_|clk_cfg_delay)} [$inst getName]] \
      || [string match ICG* [[$inst getMaster] getName]]} {
    lappend tree_cells [$inst getName]
  }
}
set_dont_touch [get_cells $tree_cells]
puts "cts_post: [llength $tree_cells] clock tree cells kept"

repair_timing_helper
detailed_placement
estimate_parasitics -placement
report_clock_offsets $::env(REPORTS_DIR)/4_clock_offsets.txt
