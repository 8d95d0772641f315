# Stitch the scan flops into 24 chains by location

# Runs after global placement. Core flops are ordered in bands from north to
# south, each band in a serpentine by x, and the clk_cfg flops follow them, so
# that only the chain holding the change of clock needs a lockup latch. The
# chains are cut to lengths that differ by at most one.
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

# Serpentine order
proc serpentine {flops bands} {
  set by_y [lsort -integer -decreasing -index 2 $flops]
  set per_band [expr {int(ceil(double([llength $by_y]) / $bands))}]
  set order {}
  for {set band 0} {$band < $bands} {incr band} {
    set part [lrange $by_y [expr {$band * $per_band}] [expr {($band + 1) * $per_band - 1}]]
    if {$band % 2 == 0} {
      lappend order {*}[lsort -integer -increasing -index 1 $part]
    } else {
      lappend order {*}[lsort -integer -decreasing -index 1 $part]
    }
  }
  return $order
}
set order [concat [serpentine $core_flops $chain_count] [serpentine $cfg_flops 1]]
set first_cfg [llength $core_flops]

# First stage of a reset synchronizer: D comes from an input port, at most
# through one inverter or buffer
proc first_stage {inst} {
  set net [[$inst findITerm D] getNet]
  if {[llength [$net getBTerms]]} {
    return 1
  }
  set driver [driver_of $net]
  if {$driver eq "NULL" || ![regexp {^(INV|BUF)} [[[$driver getInst] getMaster] getName]]} {
    return 0
  }
  set input [[[$driver getInst] findITerm A] getNet]
  return [expr {[llength [$input getBTerms]] > 0}]
}

# Chains
set lockup_master [$db findMaster DLLx1_ASAP7_75t_L]
set record [open $::env(RESULTS_DIR)/scan_chains.txt w]
set start 0
set lockups 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [expr {$total / $chain_count + ($chain < $total % $chain_count ? 1 : 0)}]
  # No chain may end on a synchronizer's first stage.
  set last [expr {$start + $length - 1}]
  if {[first_stage [lindex $order $last 0]]} {
    set order [lreplace $order [expr {$last - 1}] $last [lindex $order $last] [lindex $order [expr {$last - 1}]]]
  }

  set scan_in [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set scan_out [[$block findBTerm "scan_out\[$chain\]"] getNet]
  drop_constant_driver $scan_out

  set feed $scan_in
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

  # The last flop drives scan_out through a buffer, since its QN net is a
  # functional net of its own.
  set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] "scan_out_buffer_$chain"]
  $buffer setLocation {*}[[lindex $order [expr {$start + $length - 1}] 0] getLocation]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $scan_out
  set start [expr {$start + $length}]
}
close $record
global_connect
puts "Scan stitch: $total flops in $chain_count chains, [llength $cfg_flops] on clk_cfg, $lockups lockup latch"
