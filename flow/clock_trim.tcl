# Early clock branches held back
#
# The steps before leave a few branches well ahead of their target, and the
# skew limit counts them. In run 49, after the tree stage, four registers of
# one leaf (link 4's command register and two walkers) sat 25 ps ahead of
# the mean register arrival, and descriptor tables 0, 4 and 5 sat 29 to 39
# ps ahead, against the 22 ps aimed at (the taps' steps are coarse, and later
# moves loaded the trunk). On the final layout that made 68.1 ps of skew
# against 60, with the macros up to 42 ps ahead. A net
# that drives clock pins, and whose earliest pin lies more than the floor
# ahead of its target, gets a buffer between its driver and its pins. Of the
# cells tried that bring the earliest pin over the floor and keep the latest
# under the ceiling, the one that lands nearest the target is kept. The
# fastest buffer adds about 20 ps, so a branch may land past its target.

set ::trim_cells {BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL
  BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx2_ASAP7_75t_R BUFx4_ASAP7_75t_R}

# Clock pins on each net, registers and macros apart
proc clock_pin_nets {} {
  set nets [dict create]
  foreach pin [concat [all_registers -clock clk -edge_triggered -clock_pins] [macro_clock_pins]] {
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] == 0} {
      continue
    }
    dict lappend nets [get_full_name $net] $pin
  }
  return $nets
}

proc pins_span {pins} {
  set lo 1e9
  set hi -1e9
  foreach pin $pins {
    set at [pin_arrival $pin clk]
    if {$at eq ""} {
      continue
    }
    set lo [expr {min($lo, $at)}]
    set hi [expr {max($hi, $at)}]
  }
  return [list $lo $hi]
}

proc trim_net {net_name pins target limit ceiling index log} {
  set block [ord::get_db_block]
  set net [$block findNet $net_name]
  set driver [clock_driver $net]
  if {$driver eq "NULL"} {
    return
  }
  lassign [pins_span $pins] before_lo before_hi
  set name "clock_trim_$index"
  make_instance $name [get_lib_cells */[lindex $::trim_cells 0]]
  set buffer [$block findInst $name]
  make_net ${name}_net
  if {[catch {reconnect $driver [$block findNet ${name}_net]} message]} {
    delete_instance [get_cells $name]
    delete_net [get_nets ${name}_net]
    puts $log "$net_name: driver not moved ($message)"
    return
  }
  connect_pin [get_nets ${name}_net] [sta_pin [$buffer findITerm A]]
  connect_pin [get_nets $net_name] [sta_pin [$buffer findITerm Y]]
  $buffer setLocation {*}[[$driver getInst] getLocation]
  $buffer setPlacementStatus PLACED

  set best ""
  set best_gap 1e9
  foreach cell $::trim_cells {
    replace_cell [get_cells $name] [get_lib_cells */$cell]
    estimate_parasitics -placement
    lassign [pins_span $pins] lo hi
    if {$lo < $limit || $hi > $ceiling} {
      continue
    }
    if {abs($lo - $target) < $best_gap} {
      set best_gap [expr {abs($lo - $target)}]
      set best [list $cell $lo $hi]
    }
  }

  if {$best eq ""} {
    reconnect $driver $net
    delete_instance [get_cells $name]
    delete_net [get_nets ${name}_net]
    estimate_parasitics -placement
    puts $log [format "%s: %d pins %.1f to %.1f kept, no cell lands between floor and ceiling" $net_name [llength $pins] $before_lo $before_hi]
    return
  }
  lassign $best cell lo hi
  replace_cell [get_cells $name] [get_lib_cells */$cell]
  estimate_parasitics -placement
  set_dont_touch [get_cells $name]
  puts $log [format "%s: %d pins %.1f to %.1f -> %.1f to %.1f, %s" $net_name [llength $pins] \
    $before_lo $before_hi $lo $hi $cell]
}

# Register nets aim at the mean less half the floor, macro nets at the
# macro offset
proc trim_early_clocks {floor macro_offset ceiling log_file} {
  set log [open $log_file w]
  set mean $::clock_mean(clk)
  puts $log [format "mean %.1f, floor %.1f, macro offset %.1f, ceiling %.1f" $mean $floor $macro_offset $ceiling]
  set index 0
  dict for {net_name pins} [clock_pin_nets] {
    set target [expr {$mean - $floor / 2.0}]
    set limit [expr {$mean - $floor}]
    if {[string match fake* [get_property [[lindex $pins 0] instance] ref_name]]} {
      set target [expr {$mean - $macro_offset}]
      set limit [expr {$mean - $macro_offset - $floor / 2.0}]
    }
    lassign [pins_span $pins] lo hi
    if {$lo >= $limit} {
      continue
    }
    trim_net $net_name $pins $target $limit [expr {$mean + $ceiling}] [incr index] $log
  }
  close $log
}
