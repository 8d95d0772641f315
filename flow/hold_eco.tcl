# Slew, setup and hold on the final extraction, after the routed repair
#
# The routed repair judges hold on the router's own extraction, with a margin
# of 10 ps for the difference to OpenROAD's extraction of the DEF, which the
# route check and the sign-off read. On run 64 that difference was 10.9 ps at
# the ingress port registers: the repair read +10.1 ps, the DEF's extraction
# -0.8 ps. This stage reads the DEF's extraction of the repaired layout,
# mends the slew and capacitance limits there, clocks late the registers that
# end near misses of setup, pads the ends that miss hold and routes the
# touched nets again.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_5_hold_in.odb 5_5_hold_in.sdc
source $::env(FLOW_DIR)/reset_hold.tcl
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
source $::env(FLOW_DIR)/route_layers.tcl

read_spef -corner slow $::env(HOLD_SPEF)
read_spef -corner fast $::env(HOLD_SPEF)

set report [open $::env(REPORTS_DIR)/5_5_hold.txt w]
proc violators {kind} {
  with_output_to_variable text [list report_check_types -$kind -violators]
  return [regexp -all -line {\(VIOLATED\)} $text]
}
proc record {report label} {
  puts $report [format "%s: setup %.1f ps, hold %.1f ps, slew %d, capacitance %d" $label \
    [sta::worst_slack -max] [sta::worst_slack -min] [violators max_slew] [violators max_capacitance]]
  flush $report
}
record $report "before, on the DEF's extraction"

set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

remove_fillers
global_route -start_incremental

# Slew and capacitance, with 3% of each limit in hand for the new wires. On
# run 67 the routed repair left one pin 1.5% over the 320 ps limit at SS.
repair_design -slew_margin 3 -cap_margin 3
record $report "after slew and capacitance repair"

# Setup: a register that ends a path under the margin gets a buffer on its
# clock pin, if the paths that it starts have slack to give and its inputs
# hold slack to give. Run 67's last two misses (-3.6 ps, link manager's
# write staging) were captured 20.7 ps and 15.6 ps before their launch, with
# over 200 ps of setup slack after them and 28 ps of hold at their inputs,
# and setup repair found no change of cells that it would take there.
set skew_margin 5.0
set skew_cell BUFx2_ASAP7_75t_SL
set skewed {}
foreach path [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 -slack_max $skew_margin] {
  # An output port ends at no register
  if {[catch {get_cells -of_objects [get_property $path endpoint]} inst] || [llength $inst] != 1} {
    continue
  }
  set name [get_full_name $inst]
  if {$name in $skewed || [get_property $inst is_memory]} {
    continue
  }
  set clock_pins [get_pins -of_objects $inst -filter "is_clock"]
  if {[llength $clock_pins] != 1} {
    continue
  }
  set later 1e9
  foreach later_path [find_timing_paths -from $inst -path_delay max] {
    set later [get_property $later_path slack]
  }
  set hold 1e9
  foreach hold_path [find_timing_paths -to $inst -path_delay min] {
    set hold [get_property $hold_path slack]
  }
  set line [format "%s ends %.1f ps, starts %.1f ps, hold %.1f ps" $name [get_property $path slack] $later $hold]
  if {$later < 50 || $hold < 10} {
    puts $report "$line: left"
    continue
  }
  lassign [[$block findInst $name] getLocation] x y
  insert_buffer -buffer_cell $skew_cell -load_pins $clock_pins -buffer_name skew -net_name skew \
    -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
  lappend skewed $name
  puts $report "$line: clocked through $skew_cell"
}
detailed_placement
record $report "after [llength $skewed] clock buffers, new nets estimated"

# Hold cells. The margin covers the new wires, which are estimated until they
# are routed.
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
