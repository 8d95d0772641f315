# ECO on the routed design with the router's own repair of routed timing
#
# The router repairs setup, hold, slew and capacitance on its own extraction
# of the routed design, routes the changed nets again, extracts again, and
# takes back any round that brought router violations or broke a check that
# was met. On run 30's routed database it ended at -265.9 ps on its own
# extraction with 483 router markers, where the Vt-swap ECO of flow/eco.tcl
# had ended at -280.2 ps on OpenROAD's extraction with 796 (the run records,
# runs 32 to 34).

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
source $::env(FLOW_DIR)/route_layers.tcl
source $::env(FLOW_DIR)/reset_hold.tcl

set report [open $::env(REPORTS_DIR)/5_4_eco.txt w]
proc violators {kind} {
  with_output_to_variable text [list report_check_types -$kind -violators]
  return [regexp -all -line {\(VIOLATED\)} $text]
}
proc record {report label} {
  puts $report [format "%s: setup %.1f ps, TNS %.1f ps, hold %.1f ps, slew %d, capacitance %d" \
    $label [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] \
    [violators max_slew] [violators max_capacitance]]
  flush $report
}

# Fillers leave so that cells can grow and buffers find room, and come back
# after the last round. Hold is repaired to 10 ps, because OpenROAD's
# extraction of the final DEF, which the route check and the sign-off read,
# differs from the repair's own: run 34 read -2.9 ps there where the repair
# read +0.3 ps, and run 35b -1.7 ps at a link memory's write data where the
# repair, held to 5 ps, read +4.9 ps. With -all_gains the rounds go on for
# small gains near the target, where run 45's repair stopped at -14 ps.
# Setup is repaired to 10 ps for the same reason: run 53's repair ended at
# -0.7 ps on its own parasitics, and the final extraction read -11.4 ps.
remove_fillers
repair_routed_timing -extract_args [list -ext_model_file $::env(RCX_RULES)] -hold_margin 10 -setup_margin 10 -all_gains \
  -route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -or_seed $::env(OR_SEED)]

# The router's own mending of the markers that the last route left (run 43's
# final layout: 98 to 68 in 18 s; a second call mended none). The report is
# then written anew from the mended wiring.
puts $report "router markers mended, [finish_route] left"
detailed_route -check_only -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt
# The extractor refuses a layout with shorts (RCX-0577). The figures are
# then those of the repair's own working parasitics, and say so.
if {[catch {extract_parasitics -ext_model_file $::env(RCX_RULES)} message]} {
  puts $report "extraction refused: [lindex [split $message \n] 0]"
  record $report "after the routed repair, on the repair's working parasitics"
} else {
  record $report "after the routed repair, on the router's extraction"
}
filler_placement $::env(FILL_CELLS)
global_connect
close $report

orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
