# Early macro clocks
#
# Each macro clock pin is moved up its branch of the built tree, one buffer or
# inverter pair at a time, to the net whose arrival comes nearest the target
# offset before the mean register arrival. A bank or table clock gate that
# drives nothing but its macro is moved up the same way. A gate that also
# clocks registers stays where the tree builder put it.

proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Input net one stage up the tree, or NULL at a gate, a port or a cell of
# another kind. Inverters are stepped over in pairs, to keep the polarity.
proc parent_net {net} {
  set driver [clock_driver $net]
  if {$driver eq "NULL"} {
    return NULL
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[regexp {^(BUF|HB)} $master]} {
    return [[$inst findITerm A] getNet]
  }
  if {[regexp {^INV} $master]} {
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

# A copy of a clock gate beside the macro, with the same enable, test enable
# and clock, driving only the given macro pins
proc copy_gate {gate iterms} {
  set name "[$gate getName]_macro"
  set master [$gate getMaster]
  make_instance $name [get_lib_cells */[$master getName]]
  set copy [[ord::get_db_block] findInst $name]
  lassign [[[lindex $iterms 0] getInst] getLocation] x y
  $copy setLocation $x $y
  $copy setPlacementStatus PLACED
  foreach pin {ENA SE CLK} {
    connect_pin [get_nets [[[$gate findITerm $pin] getNet] getName]] [sta_pin [$copy findITerm $pin]]
  }
  make_net "${name}_gclk"
  set net [[ord::get_db_block] findNet "${name}_gclk"]
  connect_pin [get_nets [$net getName]] [sta_pin [$copy findITerm GCLK]]
  foreach iterm $iterms {
    reconnect $iterm $net
  }
  estimate_parasitics -placement
  return $copy
}

proc sta_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Through the timer's own netlist edits, so that arrivals follow the move
proc reconnect {iterm net} {
  set pin [sta_pin $iterm]
  disconnect_pin [get_nets [[$iterm getNet] getName]] $pin
  connect_pin [get_nets [$net getName]] $pin
}

# Moves the given pins to the net up the branch whose arrival at probe comes
# nearest to target; returns the arrival reached.
proc move_up {iterms probe target} {
  set best_net [[lindex $iterms 0] getNet]
  set best_at [pin_arrival $probe clk]
  set net $best_net
  while {1} {
    set up [parent_net $net]
    if {$up eq "NULL"} {
      break
    }
    foreach iterm $iterms {
      reconnect $iterm $up
    }
    estimate_parasitics -placement
    set at [pin_arrival $probe clk]
    if {abs($at - $target) < abs($best_at - $target)} {
      set best_net $up
      set best_at $at
    }
    if {$at <= $target} {
      break
    }
    set net $up
  }
  foreach iterm $iterms {
    if {[$iterm getNet] ne $best_net} {
      reconnect $iterm $best_net
    }
  }
  estimate_parasitics -placement
  return [pin_arrival $probe clk]
}

proc place_macro_clocks {offset log_file} {
  set log [open $log_file w]
  set target [expr {$::clock_mean(clk) - $offset}]
  puts $log [format "target %.1f (mean register arrival %.1f less %.1f)" $target $::clock_mean(clk) $offset]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match fake* [[$inst getMaster] getName]]} {
      continue
    }
    set iterms {}
    foreach name {clk wclk rclk} {
      set iterm [$inst findITerm $name]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        lappend iterms $iterm
      }
    }
    set probe [sta_pin [lindex $iterms 0]]
    set before [pin_arrival $probe clk]

    # Up the branch below the clock gate
    set at [move_up $iterms $probe $target]

    # Then the gate itself, if the macro is all that its branch clocks.
    # A gate that also clocks registers gets a copy for the macro alone.
    set gate [branch_gate [[lindex $iterms 0] getNet]]
    if {$at > $target && $gate ne "NULL"} {
      if {[branch_sinks [[$gate findITerm GCLK] getNet]] != [llength $iterms]} {
        set gate [copy_gate $gate $iterms]
      }
      set at [move_up [list [$gate findITerm CLK]] $probe $target]
    }
    puts $log [format "%s %.1f -> %.1f offset %.1f" [$inst getName] $before $at [expr {$at - $::clock_mean(clk)}]]
  }
  close $log
}
