# Figures of one saved stage: cells, area, scan flops, clock gates and slack
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REPORT_DB) $::env(REPORT_SDC)
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

# Cells by kind
set counts [dict create cells 0 scan_flops 0 plain_flops 0 clock_gates 0 physical 0 macros 0 slvt 0]
set cell_area 0.0
set all_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set all_area [expr {$all_area + $area}]
  if {[$master getType] eq "BLOCK"} {
    dict incr counts macros
    continue
  }
  if {[$master getType] ne "CORE"} {
    dict incr counts physical
    continue
  }
  dict incr counts cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match SDF* $name]} {
    dict incr counts scan_flops
  } elseif {[string match DFF* $name]} {
    dict incr counts plain_flops
  } elseif {[string match ICG* $name]} {
    dict incr counts clock_gates
  }
  if {[string match *_SL $name]} {
    dict incr counts slvt
  }
}

puts "stage $::env(REPORT_DB)"
dict for {kind count} $counts {
  puts "$kind $count"
}
puts "cell_area_um2 [format %.1f $cell_area]"
puts "utilization_pct [format %.2f [expr {100 * $all_area / $core_area}]]"
puts "slvt_pct [format %.1f [expr {100.0 * [dict get $counts slvt] / max(1, [dict get $counts cells])}]]"

# Slack, worst over the corners: setup binds at the slow one, hold at the fast
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -format full_clock_expanded -fields {fanout cap slew}
report_check_types -max_slew -max_capacitance -max_fanout -violators
