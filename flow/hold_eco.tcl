# Hold on the final extraction, after the routed repair
#
# The routed repair judges hold on the router's own extraction, with a margin
# of 10 ps for the difference to OpenROAD's extraction of the DEF, which the
# route check and the sign-off read. On run 64 that difference was 10.9 ps at
# the ingress port registers: the repair read +10.1 ps, the DEF's extraction
# -0.8 ps. This stage reads the DEF's extraction of the repaired layout,
# pads the ends that miss hold there and routes their nets again.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_5_hold_in.odb 5_5_hold_in.sdc
source $::env(FLOW_DIR)/reset_hold.tcl
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
source $::env(FLOW_DIR)/route_layers.tcl

read_spef -corner slow $::env(HOLD_SPEF)
read_spef -corner fast $::env(HOLD_SPEF)

set report [open $::env(REPORTS_DIR)/5_5_hold.txt w]
proc record {report label} {
  puts $report [format "%s: setup %.1f ps, hold %.1f ps" $label [sta::worst_slack -max] [sta::worst_slack -min]]
  flush $report
}
record $report "before, on the DEF's extraction"

set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Hold cells only. The margin covers the new wires, which are estimated until
# they are routed.
remove_fillers
global_route -start_incremental
repair_timing -hold -hold_margin $::env(HOLD_ECO_MARGIN) -setup_margin 0
detailed_placement
record $report "after hold repair, new nets estimated"

# Nets of every new or moved cell lose their wires and are routed again
set touched [dict create]
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts $report "cells new or moved $changed, nets routed again [dict size $touched]"
global_route -end_incremental -allow_congestion
if {$changed > 0} {
  detailed_route -output_drc $::env(REPORTS_DIR)/5_5_hold_drc.rpt \
    -or_seed $::env(OR_SEED) -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}

filler_placement $::env(FILL_CELLS)
global_connect
close $report

orfs_write_db $::env(RESULTS_DIR)/5_5_hold.odb
