# Delay at the root of a clock, to bring its registers to another clock's mean

proc register_mean {clock} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if {[string match fake* [get_property [$pin instance] ref_name]]} {
      continue
    }
    set at [pin_arrival $pin $clock]
    if {$at ne ""} {
      set total [expr {$total + $at}]
      incr count
    }
  }
  if {$count == 0} {
    error "register_mean: $clock clocks no timed register"
  }
  return [expr {$total / $count}]
}

# Buffers go in one at a time between the clock port and the root of its
# tree, beside the root, until the mean arrival is within half a buffer of the
# reference clock's. They are kept from repair like the rest of the tree.
proc balance_clock {clock reference cell log_file} {
  set block [ord::get_db_block]
  set port_net [[$block findBTerm $clock] getNet]
  set target [register_mean $reference]
  set at [register_mean $clock]
  set log [open $log_file w]
  puts $log [format "%s mean %.1f, %s mean %.1f" $clock $at $reference $target]

  set root [[lindex [$port_net getITerms] 0] getInst]
  lassign [$root getLocation] x y
  set dbu [$block getDbUnitsPerMicron]
  set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]

  set step 0.0
  set count 0
  while {$target - $at > $step / 2} {
    if {$count == 40} {
      close $log
      error "balance_clock: $clock still [format %.1f [expr {$target - $at}]] ps early after 40 buffers"
    }
    set buffer [insert_buffer -net [get_nets [$port_net getName]] -buffer_cell [get_lib_cells */$cell] \
      -buffer_name ${clock}_delay -net_name ${clock}_delay -location $location]
    set_dont_touch $buffer
    estimate_parasitics -placement
    set before $at
    set at [register_mean $clock]
    set step [expr {$at - $before}]
    incr count
    puts $log [format "buffer %d: mean %.1f (+%.1f)" $count $at $step]
  }
  puts $log [format "%s: %d buffers, mean %.1f against %.1f" $clock $count $at $target]
  close $log
}
