# Register clock gates brought up the tree
#
# The builder hangs each register clock gate on a leaf net and builds the
# gated branch below it, but the timer finds those branches 20 to 35 ps later
# than the free ones (run 43: the banks' read registers and the link
# memories' registers, the latest sinks of the clock). A gate whose branch is
# late gets a tap buffer in front, which walks up the tree like a macro's tap
# (macro_clocks.tcl, whose procedures this file uses) until the branch's
# mean arrival comes nearest the mean register arrival. A gate that gains
# less than the step is left as it was.

# Register clock pins below a gate, through buffers and inverters
proc gate_sinks {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
      lappend pins {*}[gate_sinks [[$inst findITerm Y] getNet]]
    } else {
      lappend pins [sta_pin $iterm]
    }
  }
  return $pins
}

# Mean arrival over an even sample of the branch's sinks
proc branch_arrival {} {
  set total 0.0
  foreach pin $::gate_probes {
    set total [expr {$total + [pin_arrival $pin clk]}]
  }
  return [expr {$total / [llength $::gate_probes]}]
}

proc gate_tap_on {tap gate net cell} {
  if {[[$tap getMaster] getName] ne $cell} {
    replace_cell [get_cells [$tap getName]] [get_lib_cells */$cell]
  }
  lassign [nearest_pin $net $gate $tap] distance x y
  $tap setLocation $x $y
  $tap setPlacementStatus PLACED
  reconnect [$tap findITerm A] $net
  estimate_parasitics -placement
  return [branch_arrival]
}

proc gate_branch {gate target log} {
  set block [ord::get_db_block]
  set sinks [gate_sinks [[$gate findITerm GCLK] getNet]]
  set step [expr {max(1, [llength $sinks] / 12)}]
  set ::gate_probes {}
  for {set i 0} {$i < [llength $sinks]} {incr i $step} {
    lappend ::gate_probes [lindex $sinks $i]
  }
  set before [branch_arrival]
  if {$before <= $target + $::gate_tolerance} {
    puts $log [format "%s %d sinks %.1f kept" [$gate getName] [llength $sinks] $before]
    return
  }

  set old_net [[$gate findITerm CLK] getNet]
  set name "gate_clock_[regsub -all {[^A-Za-z0-9]+} [$gate getName] _]"
  make_instance $name [get_lib_cells */$::macro_tap_walk]
  set tap [$block findInst $name]
  make_net "${name}_net"
  connect_pin [get_nets "${name}_net"] [sta_pin [$tap findITerm Y]]
  reconnect [$gate findITerm CLK] [$block findNet "${name}_net"]

  # Up the tree while the branch is late and each step gains
  set net $old_net
  set tried {}
  set last 1e9
  while {$net ne "NULL"} {
    set at [gate_tap_on $tap $gate $net $::macro_tap_walk]
    lappend tried [list [expr {abs($at - $target)}] $net]
    if {$at <= $target || $at >= $last} {
      break
    }
    set last $at
    set net [parent_net $net]
    if {$net ne "NULL" && [lindex [nearest_pin $net $gate $tap] 0] > $::macro_tap_reach} {
      break
    }
  }

  # Best net and size of the two nearest nets
  set best_gap 1e9
  set best ""
  foreach entry [lrange [lsort -real -index 0 $tried] 0 1] {
    set net [lindex $entry 1]
    foreach cell $::gate_tap_cells {
      set at [gate_tap_on $tap $gate $net $cell]
      if {abs($at - $target) < $best_gap} {
        set best_gap [expr {abs($at - $target)}]
        set best [list $net $cell]
      }
    }
  }
  lassign $best net cell
  set at [gate_tap_on $tap $gate $net $cell]

  # Back to the builder's branch when the tap gains too little
  if {$before - $at < $::gate_min_gain} {
    reconnect [$gate findITerm CLK] $old_net
    delete_instance [get_cells $name]
    delete_net [get_nets "${name}_net"]
    estimate_parasitics -placement
    puts $log [format "%s %d sinks %.1f kept, a tap reached %.1f" [$gate getName] [llength $sinks] $before $at]
    return
  }
  set_dont_touch [get_cells $name]
  puts $log [format "%s %d sinks %.1f -> %.1f, %s on %s" [$gate getName] [llength $sinks] $before $at \
    $cell [$net getName]]
}

# Hooks are sourced inside a proc, so the settings are global.
set ::gate_tap_cells {BUFx4_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set ::gate_tolerance 5.0
set ::gate_min_gain 4.0

proc place_gate_clocks {log_file} {
  set log [open $log_file w]
  set target $::clock_mean(clk)
  puts $log [format "target %.1f (mean register arrival)" $target]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set gclk [[$inst findITerm GCLK] getNet]
    if {$gclk eq "NULL" || [branch_sinks $gclk] < 2 || [branch_sinks $gclk] > 600} {
      continue
    }
    set macro 0
    foreach pin [gate_sinks $gclk] {
      if {[string match fake* [get_property [$pin instance] ref_name]]} {
        set macro 1
      }
    }
    if {$macro} {
      continue
    }
    gate_branch $inst $target $log
  }
  close $log
}
