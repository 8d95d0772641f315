# Timing repair on global-route parasitics

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
source $::env(FLOW_DIR)/route_layers.tcl
estimate_parasitics -global_routing

set ::stage_start [clock seconds]
set report [open $::env(REPORTS_DIR)/5_1_grt_repair.txt w]
proc violators {kind} {
  with_output_to_variable text [list report_check_types -$kind -violators]
  return [regexp -all -line {\(VIOLATED\)} $text]
}
proc record {report label} {
  puts $report [format "%s: setup %.1f ps, TNS %.1f ps, hold %.1f ps, slew %d, capacitance %d" $label \
    [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] \
    [violators max_slew] [violators max_capacitance]]
  flush $report
}
record $report before

# Vt swaps for setup
# Setup repairs that add cells (repair_design, rebuffering) put wires into the top
# of the bank 2 and 3 channel, which is full. The incremental route then
# detours the crossbar's read data around it on M2 and M3, and undoes most of
# the gain: on run 24's global routes full repair ended at -457 ps after
# rerouting. Sizing alone reached -283 ps with no overflow (run 26a), but
# with its 7,099 larger cells the detailed router still had 11,564
# violations after five rounds and was stopped. A Vt swap keeps the cell's
# footprint, pins and wires. The kit's Liberty has no footprints, so
# -match_cell_footprint does not restrict sizing (run 26b): the moves are
# limited to Vt swaps instead. Hold is left to the ECO.
global_route -start_incremental
# Slew and capacitance
# Global routes give the first wires that the placement's repairs did not
# see: run 36 had 448 pins over the slew limit at SS on them after the Vt
# swaps (up to 790 ps against 320), and 385 were left at the sign-off. The
# channel tops that kept cell-adding repairs out of this stage are now under
# hard blockages (flow/channels.tcl), so the buffers go beside the nets. A
# margin of 10% covers the difference to the routed wires.
repair_design -slew_margin 10 -cap_margin 10
record $report "after slew and capacitance repair"
# The SDC holds scan_en and test_mode at 0, and repair sees no slew on a net
# with a constant, so flow/test_enables.tcl buffers their trees once, after
# placement. On run 61b's final layout the sign-off found 13 pins of those
# trees over the slew limit at SS: an INVxp33 that the placement's repair
# left driving five inverters in bank 8's scan-enable tree (380 ps against
# 320), and scan-enable pins in the wrappers of link memories 1 and 2 (up to
# 346 ps). The trees are repaired again here, on global routes, with the
# constants lifted.
set test_ports [get_ports {scan_en test_mode}]
unset_case_analysis $test_ports
estimate_parasitics -global_routing
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 $test_ports
estimate_parasitics -global_routing
record $report "after slew and capacitance repair of the test enables"
repair_timing -setup -sequence vt_swap -repair_tns $::env(TNS_END_PERCENT) -setup_margin 0
detailed_placement
global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_grt_repair.rpt
estimate_parasitics -global_routing
record $report "after the repairs, routed again"

# Overflow of the incremental route, from its report, which the router writes
# only when some gcell edge is over capacity
set overflow 0
set congestion $::env(REPORTS_DIR)/congestion_grt_repair.rpt
if {[file exists $congestion] && [file mtime $congestion] >= $::stage_start} {
  set handle [open $congestion]
  foreach {- value} [regexp -all -inline {congestion:([0-9]+)} [read $handle]] {
    incr overflow $value
  }
  close $handle
}
puts $report "overflow $overflow"
close $report

write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt_repair.odb
