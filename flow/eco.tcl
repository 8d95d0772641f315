# ECO on the routed design: setup, hold, slew and capacitance on extracted
# parasitics

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
source $::env(FLOW_DIR)/reset_hold.tcl
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
source $::env(FLOW_DIR)/route_layers.tcl

# One extraction serves both corners, since the kit has one set of rules.
read_spef -corner slow $::env(ECO_SPEF_SLOW)
read_spef -corner fast $::env(ECO_SPEF_FAST)

set report [open $::env(REPORTS_DIR)/5_4_eco.txt w]
proc violators {kind} {
  with_output_to_variable text [list report_check_types -$kind -violators]
  return [regexp -all -line {\(VIOLATED\)} $text]
}
proc slvt_share {} {
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} {
      continue
    }
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
  return [expr {100.0 * $slvt / max($cells, 1)}]
}
proc record {report label} {
  puts $report [format "%s: setup %.1f ps, TNS %.1f ps, hold %.1f ps, slew %d, capacitance %d, SLVT %.1f%%" \
    $label [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] \
    [violators max_slew] [violators max_capacitance] [slvt_share]]
  flush $report
}
record $report before

# Cells as routed
# A cell keeps its wires when only its Vt changes, because the kit draws the
# three flavours of a cell alike and only the suffix of the name differs.
proc footprint {inst} {
  set master [[$inst getMaster] getName]
  return [list [regsub {_(R|L|SL)$} $master {}] [$inst getLocation] [$inst getOrient]]
}
set block [ord::get_db_block]
set routed [dict create]
foreach inst [$block getInsts] {
  dict set routed [$inst getName] [footprint $inst]
}

# Edits
# Setup is mended by Vt swaps alone, which keep every wire. Sizing to larger
# cells moved neighbours and, with the buffers for slew, had 5,661 nets
# routed again on run 24 and left 3,084 router markers (run 26 record).
# Slew and capacitance need buffers, but no cell may grow. Hold is repaired
# to a margin of zero: just under zero (run 26e) left an end at -0.2 ps on
# run 30's final layout.
remove_fillers
global_route -start_incremental
repair_timing -setup -sequence vt_swap -repair_tns $::env(TNS_END_PERCENT) -setup_margin 0
record $report "after Vt swaps"
set_opt_config -limit_sizing_area 1.0
repair_design -slew_margin 0 -cap_margin 0
repair_timing -hold -hold_margin 0
detailed_placement
record $report "after edits, new nets estimated"

# Nets of every new, resized or moved cell lose their wires and are routed
# again from new guides.
set touched [dict create]
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $routed $name] && [dict get $routed $name] eq [footprint $inst]} {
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
puts $report "cells changed $changed, nets rerouted [dict size $touched]"
global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt \
  -or_seed $::env(OR_SEED) -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1

filler_placement $::env(FILL_CELLS)
global_connect
close $report

orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
