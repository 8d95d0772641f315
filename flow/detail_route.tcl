# Detailed route
# The flow's own step stops without saving when nets stay unrouted. This one
# saves the database either way and records what is left, so that a pass
# that does not close can still be measured and signed off as it stands.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]

# M5 kept off the pin edges of the narrow macros
# The descriptor tables' and link memories' pins are 24 nm squares of M4 on
# one edge of the macro, and the macros' M4 supply stripes end 24 nm inside
# them. An M5 track runs 36 nm inside that edge, over the macro. On run 61b
# the router ran M5 wires along that track over descriptor tables 1 and 5
# and dropped vias onto the pins from it, whose M4 landings reached the
# supply stripes: 11 shorts to VDD and VSS and 26 spacing markers beside
# them. M5 is blocked over a 72 nm strip along each such pin edge, so that
# the pins are reached from outside the macro.
set block [ord::get_db_block]
set m5 [[ord::get_db_tech] findLayer M5]
set strip [expr {round(0.072 * [$block getDbUnitsPerMicron])}]
set strips 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni {fakeram7_256x32 fakeregfile_128x64}} {
    continue
  }
  set box [$inst getBBox]
  set west 0
  set east 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [$iterm getBBox]
    if {[$pin xMin] - [$box xMin] < [$box xMax] - [$pin xMax]} {
      incr west
    } else {
      incr east
    }
  }
  if {$west && $east} {
    error "[$inst getName] has signal pins on both edges"
  }
  if {$west} {
    set x0 [$box xMin]
    set x1 [expr {$x0 + $strip}]
  } else {
    set x1 [$box xMax]
    set x0 [expr {$x1 - $strip}]
  }
  odb::dbObstruction_create $block $m5 $x0 [$box yMin] $x1 [$box yMax]
  incr strips
}
if {$strips != 24} {
  error "detail_route: $strips narrow macros found, expected 24"
}
puts "detail_route: M5 blocked along the pin edges of $strips narrow macros"

detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt \
  -or_seed $::env(OR_SEED) -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) \
  -drc_report_iter_step 5 -verbose 1

# Second call
# The router ends a call once its count of violations stops falling. In run
# 22 a second call on the same wires took the count from 334 to 253.
proc marker_count {report} {
  set count 0
  set handle [open $report]
  while {[gets $handle line] >= 0} {
    if {[string match "violation type:*" $line]} {
      incr count
    }
  }
  close $handle
  return $count
}

# Signal nets with two or more pins and no wire
proc record_unrouted {} {
  set unrouted 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] eq "NULL"} {
      incr unrouted
    }
  }
  set record [open $::env(REPORTS_DIR)/5_route_unrouted.txt w]
  puts $record "unrouted_nets $unrouted"
  close $record
}

# The second call is kept only when it ends with fewer markers. In run 26c
# it took the first call's 185 markers to 19,234, so the first call's
# database is saved and put back in that case.
set first_count [marker_count $::env(REPORTS_DIR)/5_route_drc.rpt]
record_unrouted
if {$first_count == 0} {
  puts "detail_route: no markers after the first call"
  orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
  return
}
file copy -force $::env(REPORTS_DIR)/5_route_drc.rpt $::env(REPORTS_DIR)/5_route_drc_first.rpt
file copy -force $::env(REPORTS_DIR)/5_route_unrouted.txt $::env(REPORTS_DIR)/5_route_unrouted_first.txt
orfs_write_db $::env(RESULTS_DIR)/5_2_route_first.odb
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt \
  -or_seed $::env(OR_SEED) -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) \
  -drc_report_iter_step 5 -verbose 1
set second_count [marker_count $::env(REPORTS_DIR)/5_route_drc.rpt]
puts "detail_route: $first_count markers after the first call, $second_count after the second"
if {$second_count < $first_count} {
  record_unrouted
  orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
} else {
  puts "detail_route: the first call's database is kept"
  file copy -force $::env(REPORTS_DIR)/5_route_drc_first.rpt $::env(REPORTS_DIR)/5_route_drc.rpt
  file copy -force $::env(REPORTS_DIR)/5_route_unrouted_first.txt $::env(REPORTS_DIR)/5_route_unrouted.txt
  file copy -force $::env(RESULTS_DIR)/5_2_route_first.odb $::env(RESULTS_DIR)/5_2_route.odb
}
