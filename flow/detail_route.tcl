# Detailed route
# The flow's own step stops without saving when nets stay unrouted. This one
# saves the database either way and records what is left, so that a pass
# that does not close can still be measured and signed off as it stands.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]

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
