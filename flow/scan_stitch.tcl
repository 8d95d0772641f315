# Stitch the scan flops into 24 chains by location

# Runs after global placement. Core flops are cut into bands from north to
# south, one band a chain, and the clk_cfg flops close the last chain, so that
# only that chain needs a lockup latch. The chains' lengths differ by at most
# one.
set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 24

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Clock port behind a clock pin, through clock gates and buffers
proc clock_root {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      error "clock net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match BUF* $master] || [string match HB* $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      error "clock net [$net getName] is driven by $master"
    }
  }
}

# Takes a constant driver off a net, with the tie and buffer cells that fed only it
proc drop_constant_driver {net} {
  set driver [driver_of $net]
  while {$driver ne "NULL"} {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(TIE|BUF)} $master]} {
      error "[$net getName] is driven by $master, not by a constant"
    }
    set input [$inst findITerm A]
    set feed [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    odb::dbInst_destroy $inst
    set driver NULL
    if {$feed ne "NULL" && [llength [$feed getITerms]] == 1 && [llength [$feed getBTerms]] == 0} {
      set driver [driver_of $feed]
    }
  }
}

# Scan flops by clock
set core_flops {}
set cfg_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match SDF* $master]} continue
  if {[string match SDFL* $master]} {
    error "falling-edge flop [$inst getName] would need a chain of its own"
  }
  set clock [clock_root [[$inst findITerm CLK] getNet]]
  lassign [$inst getLocation] x y
  set entry [list $inst $x $y]
  switch -- $clock {
    clk { lappend core_flops $entry }
    clk_cfg { lappend cfg_flops $entry }
    default { error "[$inst getName] is clocked from $clock" }
  }
}
set total [expr {[llength $core_flops] + [llength $cfg_flops]}]

# Chain lengths
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend lengths [expr {$total / $chain_count + ($chain < $total % $chain_count ? 1 : 0)}]
}

# Band order
# Each chain takes one band of flops, from north to south. It starts and ends
# below its scan pins' x: a loop west along the band's lower half and back
# along its upper half, then a loop east along the upper half and back along
# the lower one. The last flop therefore sits in the middle of the band and
# reaches scan_out within the functional output budget.
proc band_order {flops pin_x} {
  set ys [lsort -integer [lmap flop $flops {lindex $flop 2}]]
  set mid_y [lindex $ys [expr {[llength $ys] / 2}]]
  set parts [dict create lower_west {} upper_west {} upper_east {} lower_east {}]
  foreach flop $flops {
    lassign $flop inst x y
    set side [expr {$x < $pin_x ? "west" : "east"}]
    set half [expr {$y < $mid_y ? "lower" : "upper"}]
    dict lappend parts ${half}_$side $flop
  }
  return [concat \
    [lsort -integer -decreasing -index 1 [dict get $parts lower_west]] \
    [lsort -integer -increasing -index 1 [dict get $parts upper_west]] \
    [lsort -integer -increasing -index 1 [dict get $parts upper_east]] \
    [lsort -integer -decreasing -index 1 [dict get $parts lower_east]]]
}

proc pin_x {block name} {
  set bterm [$block findBTerm $name]
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      return [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  }
  error "$name has no pin shape"
}

# A point inside the core next to a port's pin
proc pin_location {block name} {
  set core [$block getCoreArea]
  foreach pin [[$block findBTerm $name] getBPins] {
    foreach box [$pin getBoxes] {
      set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 1000)}]
      set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - 1000)}]
      return [list $x $y]
    }
  }
  error "$name has no pin shape"
}

set by_y [lsort -integer -decreasing -index 2 $core_flops]
set order {}
set taken 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [lindex $lengths $chain]
  if {$chain == $chain_count - 1} {
    set length [expr {$length - [llength $cfg_flops]}]
  }
  set band [lrange $by_y $taken [expr {$taken + $length - 1}]]
  incr taken $length
  lappend order {*}[band_order $band [pin_x $block "scan_out\[$chain\]"]]
}
lappend order {*}[band_order $cfg_flops [pin_x $block "scan_out\[[expr {$chain_count - 1}]\]"]]
set first_cfg [llength $core_flops]

# First stage of a reset synchronizer: D comes from an input port through
# buffers and inverters only (the port's input buffer and the polarity
# inverter, in run 23)
proc first_stage {inst} {
  set net [[$inst findITerm D] getNet]
  for {set step 0} {$step < 8} {incr step} {
    if {$net eq "NULL"} {
      return 0
    }
    if {[llength [$net getBTerms]]} {
      return 1
    }
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![regexp {^(INV|BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

# Nor may one feed the lockup latch, which the crossing check reads as a
# second load on the synchronizer's first stage (run 19).
set before_lockup [expr {$first_cfg - 1}]
if {$before_lockup > 0 && [first_stage [lindex $order $before_lockup 0]]} {
  set order [lreplace $order [expr {$before_lockup - 1}] $before_lockup \
    [lindex $order $before_lockup] [lindex $order [expr {$before_lockup - 1}]]]
}

# Chains
set scan_en [[$block findBTerm scan_en] getNet]
set lockup_master [$db findMaster DLLx1_ASAP7_75t_L]
set record [open $::env(RESULTS_DIR)/scan_chains.txt w]
set start 0
set lockups 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [lindex $lengths $chain]
  # No chain may end on a synchronizer's first stage.
  set last [expr {$start + $length - 1}]
  if {[first_stage [lindex $order $last 0]]} {
    set order [lreplace $order [expr {$last - 1}] $last [lindex $order $last] [lindex $order [expr {$last - 1}]]]
  }

  set scan_in [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set scan_out [[$block findBTerm "scan_out\[$chain\]"] getNet]
  drop_constant_driver $scan_out

  # The port gets a buffer of its own beside its pin, as scan_out does. The
  # repairs give scan_in none, since the SDC holds it in every mode but
  # shift, and on run 41 scan_in[23] drove a flop's scan input straight,
  # which the sign-off's port_buffers check failed.
  set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] "scan_in_buffer_$chain"]
  $buffer setLocation {*}[pin_location $block "scan_in\[$chain\]"]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $scan_in
  set feed [odb::dbNet_create $block "scan_in_buffered_$chain"]
  [$buffer findITerm Y] connect $feed
  puts $record "chain $chain length $length"
  for {set position $start} {$position < $start + $length} {incr position} {
    set inst [lindex $order $position 0]

    # The lockup latch is open while clk is low, so the clk_cfg flop after it
    # samples data that the clk flop before it launched a half period earlier.
    if {$position == $first_cfg && $position != $start} {
      set previous [lindex $order [expr {$position - 1}] 0]
      set latch [odb::dbInst_create $block $lockup_master "scan_lockup_$chain"]
      $latch setLocation {*}[$previous getLocation]
      $latch setPlacementStatus PLACED
      [$latch findITerm D] connect $feed
      [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
      set feed [odb::dbNet_create $block "scan_lockup_${chain}_q"]
      [$latch findITerm Q] connect $feed
      puts $record "lockup [$latch getName]"
      incr lockups
    }

    [$inst findITerm SI] connect $feed
    puts $record [$inst getName]
    set feed [[$inst findITerm QN] getNet]
  }

  # The last flop drives scan_out through an AND with scan_en, so that
  # scan_out holds 0 outside shift, as the interface states. Its QN net is a
  # functional net of its own.
  set gate [odb::dbInst_create $block [$db findMaster AND2x2_ASAP7_75t_L] "scan_out_gate_$chain"]
  $gate setLocation {*}[[lindex $order [expr {$start + $length - 1}] 0] getLocation]
  $gate setPlacementStatus PLACED
  [$gate findITerm A] connect $feed
  [$gate findITerm B] connect $scan_en

  # The port gets a buffer of its own beside its pin. Repair buffers no port
  # that the SDC holds constant, and scan_out is constant outside shift
  # (run 19's whole sign-off found all 24 unbuffered).
  set gated [odb::dbNet_create $block "scan_out_gated_$chain"]
  [$gate findITerm Y] connect $gated
  set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] "scan_out_buffer_$chain"]
  $buffer setLocation {*}[pin_location $block "scan_out\[$chain\]"]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $gated
  [$buffer findITerm Y] connect $scan_out
  set start [expr {$start + $length}]
}
close $record
global_connect
puts "Scan stitch: $total flops in $chain_count chains, [llength $cfg_flops] on clk_cfg, $lockups lockup latch"
