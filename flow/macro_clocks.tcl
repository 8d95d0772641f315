# Early macro clocks
#
# Each macro's clock gate keeps the branch that the builder made below it,
# and gets a tap buffer of its own in front. The tap moves up the built tree,
# and is sized, until the macro pin comes nearest the target offset before the
# mean register arrival. Each tap stands beside the pin of its net that lies
# nearest the gate, so the trunk nets see only a buffer input on a short stub
# and the register branches keep their balance. Moving the gates themselves up
# the tree (run 19) loaded the trunk nets and spread the registers by another
# 30 ps. Even the taps' inputs add up where many macros choose one net, so a
# choice is charged with the delay that the taps add to the net's other loads,
# and a macro may share a tap that an earlier macro placed.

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

# Tap buffer sizes tried at the two best nets, and the size that walks up
# the tree. A macro that comes out early can take a BUFx2 delay beside its
# gate, which fills the gap of about 30 ps between two levels of the tree.
# Hooks are sourced inside a proc, so the lists are global.
set ::macro_tap_cells {BUFx2_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set ::macro_tap_walk BUFx12f_ASAP7_75t_SL
set ::macro_delay_cell BUFx2_ASAP7_75t_SL

# Longest wire from a tap to its gate, in database units. Longer tap wires
# came out up to 33 ps earlier on global routes than on the placement
# estimates (run 20: 143 um to bank 5), so those banks stay on a lower net.
set ::macro_tap_reach 80000

# Pin of a net nearest the gate, other than the tap's own: {distance x y}
proc nearest_pin {net gate tap} {
  lassign [$gate getLocation] gate_x gate_y
  set best [list 1e18 $gate_x $gate_y]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {$inst eq $tap} {
      continue
    }
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
    if {$distance < [lindex $best 0]} {
      set best [list $distance $x $y]
    }
  }
  return $best
}

# Clock arrival at each load of a net, the macros' clock gates left out
proc load_arrivals {net gates} {
  set arrivals [dict create]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [$iterm getInst] in $gates} {
      continue
    }
    set pin [sta_pin $iterm]
    set at [pin_arrival $pin clk]
    if {$at ne ""} {
      dict set arrivals $pin $at
    }
  }
  return $arrivals
}

# Tap buffer input on the given net, the buffer beside the net's pin nearest
# the gate. The taps' load delays the net's other loads, and the most that
# any of them lost against its arrival before the first tap is kept in
# ::macro_damage.
proc tap_on {tap gate net cell} {
  if {[[$tap getMaster] getName] ne $cell} {
    replace_cell [get_cells [$tap getName]] [get_lib_cells */$cell]
  }
  lassign [nearest_pin $net $gate $tap] distance x y
  $tap setLocation $x $y
  $tap setPlacementStatus PLACED
  reconnect [$tap findITerm A] $net
  estimate_parasitics -placement
  set ::macro_damage 0.0
  set name [$net getName]
  if {[dict exists $::macro_baseline $name]} {
    dict for {pin before} [dict get $::macro_baseline $name] {
      set at [pin_arrival $pin clk]
      if {$at ne "" && $at - $before > $::macro_damage} {
        set ::macro_damage [expr {$at - $before}]
      }
    }
  }
  return [pin_arrival $::macro_probe clk]
}

# Gate clock from the tap, or through the delay buffer
proc gate_source {gate tap delay use_delay} {
  set net [[$tap findITerm Y] getNet]
  if {$use_delay} {
    set net [[$delay findITerm Y] getNet]
  }
  if {[[$gate findITerm CLK] getNet] ne $net} {
    reconnect [$gate findITerm CLK] $net
  }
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

  # Tap buffer, and the delay buffer beside the gate
  set name "macro_clock_[regsub -all {[^A-Za-z0-9]+} [$inst getName] _]"
  make_instance $name [get_lib_cells */$::macro_tap_walk]
  set tap [$block findInst $name]
  make_net "${name}_net"
  connect_pin [get_nets "${name}_net"] [sta_pin [$tap findITerm Y]]
  make_instance ${name}_delay [get_lib_cells */$::macro_delay_cell]
  set delay [$block findInst ${name}_delay]
  connect_pin [get_nets "${name}_net"] [sta_pin [$delay findITerm A]]
  make_net "${name}_delay_net"
  connect_pin [get_nets "${name}_delay_net"] [sta_pin [$delay findITerm Y]]
  $delay setLocation {*}[$gate getLocation]
  $delay setPlacementStatus PLACED
  set net [[$gate findITerm CLK] getNet]
  set old_net $net
  gate_source $gate $tap $delay 0

  # Up the tree while the macro is late and each step gains
  set tried {}
  set last 1e9
  while {$net ne "NULL"} {
    set at [tap_on $tap $gate $net $::macro_tap_walk]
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

  # Best net, size and delay of the two nearest nets. Each choice costs its
  # miss of the target plus the delay that the taps on its net add to the
  # net's other loads: in run 63a twelve taps on one net made the register
  # branches below it 24 ps later, which set the clock insertion.
  set best ""
  set best_gap 1e9
  foreach entry [lrange [lsort -real -index 0 $tried] 0 1] {
    set net [lindex $entry 1]
    foreach cell $::macro_tap_cells {
      gate_source $gate $tap $delay 0
      set at [tap_on $tap $gate $net $cell]
      set damage $::macro_damage
      set choices [list [list $at 0]]
      if {$at < $target} {
        gate_source $gate $tap $delay 1
        estimate_parasitics -placement
        lappend choices [list [pin_arrival $::macro_probe clk] 1]
      }
      foreach choice $choices {
        lassign $choice at use_delay
        set gap [expr {abs($at - $target) + $damage}]
        if {$gap < $best_gap} {
          set best_gap $gap
          set best [list $net $cell $use_delay]
        }
      }
    }
  }
  # A tap that an earlier macro placed on one of the two nets can serve this
  # macro too, which loads the net no further. The macro's own tap is taken
  # off its net while that is tried.
  set shared ""
  disconnect_pin [get_nets [[[$tap findITerm A] getNet] getName]] [sta_pin [$tap findITerm A]]
  foreach entry [lrange [lsort -real -index 0 $tried] 0 1] {
    set net [lindex $entry 1]
    if {![dict exists $::macro_taps [$net getName]]} {
      continue
    }
    foreach other [dict get $::macro_taps [$net getName]] {
      reconnect [$gate findITerm CLK] [[$other findITerm Y] getNet]
      estimate_parasitics -placement
      set at [pin_arrival $::macro_probe clk]
      if {abs($at - $target) < $best_gap} {
        set best_gap [expr {abs($at - $target)}]
        set shared $other
      }
    }
  }
  if {$shared ne ""} {
    reconnect [$gate findITerm CLK] [[$shared findITerm Y] getNet]
    delete_instance [get_cells $name]
    delete_instance [get_cells ${name}_delay]
    delete_net [get_nets "${name}_net"]
    delete_net [get_nets "${name}_delay_net"]
    estimate_parasitics -placement
    set at [pin_arrival $::macro_probe clk]
    if {abs($at - $target) < abs($before - $target)} {
      puts $log [format "%s %.1f -> %.1f offset %.1f, shares %s" [$inst getName] $before $at \
        [expr {$at - $::clock_mean(clk)}] [$shared getName]]
      return
    }
    reconnect [$gate findITerm CLK] $old_net
    estimate_parasitics -placement
    set at [pin_arrival $::macro_probe clk]
    puts $log [format "%s %.1f kept, offset %.1f" [$inst getName] $at [expr {$at - $::clock_mean(clk)}]]
    return
  }

  lassign $best net cell use_delay
  gate_source $gate $tap $delay $use_delay
  set at [tap_on $tap $gate $net $cell]
  set kept [list $name]
  if {$use_delay} {
    lappend kept ${name}_delay
  } else {
    delete_instance [get_cells ${name}_delay]
    delete_net [get_nets ${name}_delay_net]
    estimate_parasitics -placement
    set at [pin_arrival $::macro_probe clk]
  }

  # Back to the builder's branch when no tap comes nearer the target. A
  # macro whose tree nets lie beyond the tap's reach came out 35 to 60 ps
  # late that way (run 46: descriptor tables 0, 3, 5, 6 and 7).
  if {abs($at - $target) + $::macro_damage >= abs($before - $target)} {
    reconnect [$gate findITerm CLK] $old_net
    delete_instance [get_cells $kept]
    delete_net [get_nets "${name}_net"]
    if {$use_delay} {
      delete_net [get_nets "${name}_delay_net"]
    }
    estimate_parasitics -placement
    set at [pin_arrival $::macro_probe clk]
    puts $log [format "%s %.1f kept, offset %.1f" [$inst getName] $at [expr {$at - $::clock_mean(clk)}]]
    return
  }
  set_dont_touch [get_cells $kept]
  dict lappend ::macro_taps [$net getName] $tap
  puts $log [format "%s %.1f -> %.1f offset %.1f, %s%s on %s, its loads %+.1f" [$inst getName] $before $at \
    [expr {$at - $::clock_mean(clk)}] $cell [expr {$use_delay ? " and delay" : ""}] [$net getName] $::macro_damage]
}

proc place_macro_clocks {offset log_file} {
  set log [open $log_file w]
  set target [expr {$::clock_mean(clk) - $offset}]
  puts $log [format "target %.1f (mean register arrival %.1f less %.1f)" $target $::clock_mean(clk) $offset]
  set macros {}
  set gates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match fake* [[$inst getMaster] getName]]} {
      lappend macros $inst
      foreach name {clk wclk rclk} {
        set iterm [$inst findITerm $name]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
          set gate [branch_gate [$iterm getNet]]
          if {$gate ne "NULL" && $gate ni $gates} {
            lappend gates $gate
          }
        }
      }
    }
  }

  # Arrivals at the loads of every net above the gates, before any tap
  set ::macro_taps [dict create]
  set ::macro_baseline [dict create]
  foreach gate $gates {
    for {set net [[$gate findITerm CLK] getNet]} {$net ne "NULL"} {set net [parent_net $net]} {
      if {![dict exists $::macro_baseline [$net getName]]} {
        dict set ::macro_baseline [$net getName] [load_arrivals $net $gates]
      }
    }
  }

  foreach inst $macros {
    macro_branch $inst $target $log
  }
  close $log
}
