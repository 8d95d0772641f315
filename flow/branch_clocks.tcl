# Late branches brought up the tree
#
# With estimates that forecast the extraction, the timer's clock arrivals
# after the tree stage match the routed layout within a few picoseconds
# (run 46), but the builder's own balance leaves whole branches 30 to 50 ps
# late: ten leaves of the link manager's lists under one late net, and the
# second clock pin of the descriptor tables. Each sink has a target, the mean
# register arrival, or that less the macro offset for a macro pin. A branch
# whose sinks are late on the mean, under a parent that is not, gets a tap
# buffer in front of its driver, which walks up the tree as the gates' taps
# do (gate_clocks.tcl and macro_clocks.tcl, whose procedures this file uses).

# Clock pins of registers and macros below a net, through buffers, inverters
# and clock gates
proc clock_sinks {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB|INV)} $master]} {
      lappend pins {*}[clock_sinks [[$inst findITerm Y] getNet]]
    } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
      set gclk [[$inst findITerm GCLK] getNet]
      if {$gclk ne "NULL"} {
        lappend pins {*}[clock_sinks $gclk]
      }
    } elseif {![string match ICG* $master]} {
      lappend pins [sta_pin $iterm]
    }
  }
  return $pins
}

proc sink_target {pin} {
  if {[string match fake* [get_property [$pin instance] ref_name]]} {
    return [expr {$::clock_mean(clk) - $::branch_macro_offset}]
  }
  return $::clock_mean(clk)
}

# Mean lateness over the probes
proc branch_lateness {} {
  set total 0.0
  foreach pin $::gate_probes {
    set total [expr {$total + [pin_arrival $pin clk] - [sink_target $pin]}]
  }
  return [expr {$total / [llength $::gate_probes]}]
}

# Mean lateness below every net, from one reading of every sink
proc net_lateness {net} {
  set name [$net getName]
  if {[dict exists $::net_lateness $name]} {
    return [dict get $::net_lateness $name]
  }
  set total 0.0
  set count 0
  foreach pin [clock_sinks $net] {
    set key [get_full_name $pin]
    if {![dict exists $::sink_lateness $key]} {
      set at [pin_arrival $pin clk]
      dict set ::sink_lateness $key [expr {$at eq "" ? 0.0 : $at - [sink_target $pin]}]
    }
    set total [expr {$total + [dict get $::sink_lateness $key]}]
    incr count
  }
  set result [list [expr {$count ? $total / $count : 0.0}] $count]
  dict set ::net_lateness $name $result
  return $result
}

proc branch_tap_on {tap head net cell} {
  if {[[$tap getMaster] getName] ne $cell} {
    replace_cell [get_cells [$tap getName]] [get_lib_cells */$cell]
  }
  lassign [nearest_pin $net $head $tap] distance x y
  $tap setLocation $x $y
  $tap setPlacementStatus PLACED
  reconnect [$tap findITerm A] $net
  estimate_parasitics -placement
  return [branch_lateness]
}

proc head_branch {head in_pin out_pin log} {
  set block [ord::get_db_block]
  set sinks [clock_sinks [[$head findITerm $out_pin] getNet]]
  set step [expr {max(1, [llength $sinks] / 12)}]
  set ::gate_probes {}
  for {set i 0} {$i < [llength $sinks]} {incr i $step} {
    lappend ::gate_probes [lindex $sinks $i]
  }
  set before [branch_lateness]
  set old_net [[$head findITerm $in_pin] getNet]
  set name "branch_clock_[regsub -all {[^A-Za-z0-9]+} [$head getName] _]"
  make_instance $name [get_lib_cells */$::macro_tap_walk]
  set tap [$block findInst $name]
  make_net "${name}_net"
  connect_pin [get_nets "${name}_net"] [sta_pin [$tap findITerm Y]]
  reconnect [$head findITerm $in_pin] [$block findNet "${name}_net"]

  # Up the tree while the branch is late and each step gains
  set net $old_net
  set tried {}
  set last 1e9
  while {$net ne "NULL"} {
    set late [branch_tap_on $tap $head $net $::macro_tap_walk]
    lappend tried [list [expr {abs($late)}] $net]
    if {$late <= 0 || $late >= $last} {
      break
    }
    set last $late
    set net [parent_net $net]
    if {$net ne "NULL" && [lindex [nearest_pin $net $head $tap] 0] > $::macro_tap_reach} {
      break
    }
  }

  # Best of the two nearest nets, through a tap of each size or straight
  # from the net, which saves the tap's delay where the net is close by
  set best_gap 1e9
  set best ""
  set tap_net [$block findNet "${name}_net"]
  foreach entry [lrange [lsort -real -index 0 $tried] 0 1] {
    set net [lindex $entry 1]
    foreach cell $::gate_tap_cells {
      set late [branch_tap_on $tap $head $net $cell]
      if {abs($late) < $best_gap} {
        set best_gap [expr {abs($late)}]
        set best [list $net $cell]
      }
    }
    if {$net ne $old_net && [lindex [nearest_pin $net $head $tap] 0] <= $::branch_direct_reach} {
      reconnect [$head findITerm $in_pin] $net
      estimate_parasitics -placement
      set late [branch_lateness]
      if {abs($late) < $best_gap} {
        set best_gap [expr {abs($late)}]
        set best [list $net direct]
      }
      reconnect [$head findITerm $in_pin] $tap_net
    }
  }
  lassign $best net cell
  if {$cell eq "direct" && $before - $best_gap < $::gate_min_gain} {
    set cell $::macro_tap_walk
  }
  if {$cell eq "direct"} {
    reconnect [$head findITerm $in_pin] $net
    delete_instance [get_cells $name]
    delete_net [get_nets "${name}_net"]
    estimate_parasitics -placement
    set late [branch_lateness]
    puts $log [format "%s %d sinks %+.1f -> %+.1f, moved onto %s" [$head getName] [llength $sinks] $before $late \
      [$net getName]]
    return
  }
  set late [branch_tap_on $tap $head $net $cell]

  if {$before - $late < $::gate_min_gain} {
    reconnect [$head findITerm $in_pin] $old_net
    delete_instance [get_cells $name]
    delete_net [get_nets "${name}_net"]
    estimate_parasitics -placement
    puts $log [format "%s %d sinks %+.1f kept, a tap reached %+.1f" [$head getName] [llength $sinks] $before $late]
    return
  }
  set_dont_touch [get_cells $name]
  puts $log [format "%s %d sinks %+.1f -> %+.1f, %s on %s" [$head getName] [llength $sinks] $before $late \
    $cell [$net getName]]
}

set ::branch_macro_offset 22.0
set ::branch_tolerance 6.0
set ::branch_direct_reach 40000

proc place_branch_clocks {log_file} {
  set log [open $log_file w]
  puts $log [format "target %.1f (mean register arrival), macros %.1f earlier" $::clock_mean(clk) $::branch_macro_offset]
  set ::sink_lateness [dict create]
  set ::net_lateness [dict create]

  # Heads: late drivers under a parent that is not late
  set heads {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[$inst isDoNotTouch]} {
      continue
    }
    if {[regexp {^(BUF|HB)} $master] && [regexp {^clkbuf_} [$inst getName]]} {
      set pins {A Y}
    } elseif {[string match ICG* $master]} {
      set pins {CLK GCLK}
    } else {
      continue
    }
    lassign $pins in_pin out_pin
    set out [[$inst findITerm $out_pin] getNet]
    set in [[$inst findITerm $in_pin] getNet]
    if {$out eq "NULL" || $in eq "NULL"} {
      continue
    }
    lassign [net_lateness $out] late count
    if {$count == 0 || $late <= $::branch_tolerance} {
      continue
    }
    set parent [clock_driver $in]
    if {$parent ne "NULL" && [[$parent getInst] isDoNotTouch]} {
      continue
    }
    if {$parent ne "NULL"} {
      lassign [net_lateness $in] parent_late parent_count
      if {$parent_late > $::branch_tolerance} {
        continue
      }
    }
    lappend heads [list $count $inst $in_pin $out_pin $late]
  }
  puts $log "[llength $heads] late branches"
  foreach entry [lsort -integer -decreasing -index 0 $heads] {
    lassign $entry count inst in_pin out_pin late
    head_branch $inst $in_pin $out_pin $log
  }
  close $log
  return [llength $heads]
}
