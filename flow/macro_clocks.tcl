# Early macro clocks
#
# Each macro's clock gate keeps the branch that the builder made below it,
# and gets a tap buffer of its own in front. The tap moves up the built tree,
# and is sized, until the macro pin comes nearest the target offset before the
# mean register arrival. Each tap stands beside the pin of its net that lies
# nearest the gate, so the trunk nets see only a buffer input on a short stub
# and the register branches keep their balance. Moving the gates themselves up
# the tree (run 19) loaded the trunk nets and spread the registers by another
# 30 ps.

proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc is_tree_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

# Input net one stage up the tree, or NULL at a gate, a port or a cell of
# another kind. Inverters are stepped over in pairs, to keep the polarity.
proc parent_net {net} {
  set driver [clock_driver $net]
  if {$driver eq "NULL"} {
    return NULL
  }
  set inst [$driver getInst]
  if {[is_tree_buffer $inst]} {
    return [[$inst findITerm A] getNet]
  }
  if {[regexp {^INV} [[$inst getMaster] getName]]} {
    set upper [[$inst findITerm A] getNet]
    set upper_driver [clock_driver $upper]
    if {$upper_driver ne "NULL" && [regexp {^INV} [[[$upper_driver getInst] getMaster] getName]]} {
      return [[[$upper_driver getInst] findITerm A] getNet]
    }
  }
  return NULL
}

# Clock gate at the head of a branch, through its buffers and inverters
proc branch_gate {net} {
  while {1} {
    set driver [clock_driver $net]
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return $inst
    }
    if {![regexp {^(BUF|HB|INV)} $master]} {
      return NULL
    }
    set net [[$inst findITerm A] getNet]
  }
}

# Sinks of a branch, not counting its buffers and inverters
proc branch_sinks {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
      incr count [branch_sinks [[$inst findITerm Y] getNet]]
    } else {
      incr count
    }
  }
  return $count
}

proc sta_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Through the timer's own netlist edits, so that arrivals follow the move
proc reconnect {iterm net} {
  set pin [sta_pin $iterm]
  if {[$iterm getNet] ne "NULL"} {
    disconnect_pin [get_nets [[$iterm getNet] getName]] $pin
  }
  connect_pin [get_nets [$net getName]] $pin
}

# Tap buffer sizes tried at the two best nets. Hooks are sourced inside a
# proc, so the list is global.
set ::macro_tap_cells {BUFx2_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}

# Tap buffer input on the given net, the buffer beside the net's pin nearest
# the gate
proc tap_on {tap gate net cell} {
  if {[[$tap getMaster] getName] ne $cell} {
    replace_cell [get_cells [$tap getName]] [get_lib_cells */$cell]
  }
  lassign [$gate getLocation] gate_x gate_y
  set best 1e18
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {$inst eq $tap} {
      continue
    }
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
    if {$distance < $best} {
      set best $distance
      $tap setLocation $x $y
    }
  }
  $tap setPlacementStatus PLACED
  reconnect [$tap findITerm A] $net
  estimate_parasitics -placement
  return [pin_arrival $::macro_probe clk]
}

proc macro_branch {inst target log} {
  set block [ord::get_db_block]
  set iterms {}
  foreach name {clk wclk rclk} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      lappend iterms $iterm
    }
  }
  set ::macro_probe [sta_pin [lindex $iterms 0]]
  set before [pin_arrival $::macro_probe clk]

  # Every macro has a clock gate of its own in the RTL.
  set gate [branch_gate [[lindex $iterms 0] getNet]]
  if {$gate eq "NULL" || [branch_sinks [[$gate findITerm GCLK] getNet]] != [llength $iterms]} {
    error "[$inst getName] has no clock gate of its own"
  }

  set name "macro_clock_[regsub -all {[^A-Za-z0-9]+} [$inst getName] _]"
  make_instance $name [get_lib_cells */[lindex $::macro_tap_cells 1]]
  set tap [$block findInst $name]
  make_net "${name}_net"
  connect_pin [get_nets "${name}_net"] [sta_pin [$tap findITerm Y]]
  set net [[$gate findITerm CLK] getNet]
  reconnect [$gate findITerm CLK] [$block findNet "${name}_net"]

  # Up the tree while the macro is late and each step gains
  set tried {}
  set last 1e9
  while {$net ne "NULL"} {
    set at [tap_on $tap $gate $net [lindex $::macro_tap_cells 1]]
    lappend tried [list [expr {abs($at - $target)}] $net]
    if {$at <= $target || $at >= $last} {
      break
    }
    set last $at
    set net [parent_net $net]
  }

  # Best net and size of the two nearest
  set best ""
  set best_gap 1e9
  foreach entry [lrange [lsort -real -index 0 $tried] 0 1] {
    set net [lindex $entry 1]
    foreach cell $::macro_tap_cells {
      set gap [expr {abs([tap_on $tap $gate $net $cell] - $target)}]
      if {$gap < $best_gap} {
        set best_gap $gap
        set best [list $net $cell]
      }
    }
  }
  set at [tap_on $tap $gate {*}$best]
  set_dont_touch [get_cells $name]
  puts $log [format "%s %.1f -> %.1f offset %.1f, %s on %s" [$inst getName] $before $at \
    [expr {$at - $::clock_mean(clk)}] [lindex $best 1] [[lindex $best 0] getName]]
}

proc place_macro_clocks {offset log_file} {
  set log [open $log_file w]
  set target [expr {$::clock_mean(clk) - $offset}]
  puts $log [format "target %.1f (mean register arrival %.1f less %.1f)" $target $::clock_mean(clk) $offset]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match fake* [[$inst getMaster] getName]]} {
      macro_branch $inst $target $log
    }
  }
  close $log
}
