# Holds a placed fundao_qm and the flow's settings to the floorplan and scan targets

set target_utilization 56.0
set die_area_limit 143100.0
set target_aspect 1.5
set aspect_tolerance 0.01
set keep_out 2.16
set read_reach 15.0
set min_layer M1
set max_layer M7

read_db $::env(DB_FILE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# A miss that signoff/pending lists (row floorplan:NAME) is reported and
# does not fail the check, while a figure stays within the one that its row
# begins with.
source [file join [file dirname [info script]] pending_rows.tcl]
set listed [dict create]
if {[info exists ::env(PENDING_FILE)]} {
  set listed [pending_rows $::env(PENDING_FILE) floorplan]
}

proc report {name ok detail {figure ""} {worse ""}} {
  global failures listed
  lassign [listed_verdict $listed $name $ok $figure $worse] word note
  puts "$word $name: $detail$note"
  if {$word eq "FAIL"} {
    incr failures
  }
}

# Routing layers
report routing_layers \
  [expr {$::env(MIN_ROUTING_LAYER) eq $min_layer && $::env(MAX_ROUTING_LAYER) eq $max_layer}] \
  "flow routes $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), target $min_layer to $max_layer"

# Outline
set die [$block getDieArea]
set core [$block getCoreArea]
set die_w [microns [$die dx]]
set die_h [microns [$die dy]]
set aspect [expr {$die_w / $die_h}]
report rectangle [expr {[$die xMin] == 0 && [$die yMin] == 0 && [$core dx] == [$die dx] && [$core dy] == [$die dy]}] \
  "die $die_w x $die_h um, core equal to the die"
report aspect_ratio [expr {abs($aspect - $target_aspect) <= $target_aspect * $aspect_tolerance}] \
  "width over height [format %.4f $aspect], target $target_aspect"

# Utilization of the outline, from the netlist as synthesized (scan flops counted)
set outline [dict create]
set record [open $::env(OUTLINE_FILE)]
foreach {key value} [read $record] {
  dict set outline $key $value
}
close $record
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set outline_utilization [expr {100.0 * ([dict get $outline cell_area_um2] + [dict get $outline macro_area_um2]) / $core_area}]
report utilization [expr {$outline_utilization >= $target_utilization}] \
  "[format %.2f $outline_utilization]% of the core for the synthesized cells and macros, target $target_utilization%" \
  [format %.2f $outline_utilization] below
report die_area [expr {$die_w * $die_h <= $die_area_limit}] \
  "[format %.0f [expr {$die_w * $die_h}]] um2, at most [format %.0f $die_area_limit] um2" \
  [format %.0f [expr {$die_w * $die_h}]] above

# Placed utilization, for the record
set placed_area 0.0
set macro_count 0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$inst isPlaced]} {
    incr unplaced
  }
  if {[$master getType] eq "BLOCK"} {
    incr macro_count
  }
  set placed_area [expr {$placed_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
report placed [expr {$unplaced == 0}] "$unplaced instances unplaced"
puts "INFO placed utilization [format %.2f [expr {100.0 * $placed_area / $core_area}]]% (cells, taps and macros)"

# Macros
proc find_macro {master_name pattern index} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} continue
    if {[regexp "${pattern}\\\\?\\\[(\\d+)\\\\?\\\]" [$inst getName] -> found] && $found == $index} {
      return $inst
    }
  }
  return NULL
}

# Side of the signal pins (west or east), and whether a pin is in the top or
# bottom half
proc pin_sides {inst signal_pin end_pin} {
  set box [$inst getBBox]
  set centre_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set centre_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set signal [[$inst findITerm $signal_pin] getBBox]
  set end [[$inst findITerm $end_pin] getBBox]
  set pins [expr {[$signal xMin] < $centre_x ? "west" : "east"}]
  set end_side [expr {[$end yMin] > $centre_y ? "top" : "bottom"}]
  return [list $pins $end_side]
}

report macro_count [expr {$macro_count == 42}] "$macro_count macros"

# Banks are judged by their read data pins, the other macros by their clock.
set types {
  bank fakeram7_256x256 u_xbar.g_bank 16 {addr_in[0]} {rd_out[128]}
  link fakeram7_256x32 u_linkmgr.g_link 16 {addr_in[0]} clk
  desc fakeregfile_128x64 u_desc.g_table 8 {raddr_in[0]} rclk
  harq fakeram7_2048x39 u_harq.g_table 2 {addr_in[0]} clk
}
set macros [dict create]
foreach {kind master pattern count signal_pin end_pin} $types {
  for {set index 0} {$index < $count} {incr index} {
    set inst [find_macro $master $pattern $index]
    if {$inst eq "NULL"} {
      report macro_$kind$index 0 "no $master at $pattern\[$index\]"
      continue
    }
    set box [$inst getBBox]
    lassign [pin_sides $inst $signal_pin $end_pin] pins end_side
    dict set macros $kind$index [list [microns [$box xMin]] [microns [$box yMin]] \
      [microns [$box xMax]] [microns [$box yMax]] $pins $end_side [$inst getPlacementStatus]]
  }
}

proc macro_field {name field} {
  global macros
  set index [lsearch {x0 y0 x1 y1 pins end status} $field]
  return [lindex [dict get $macros $name] $index]
}

foreach name [dict keys $macros] {
  set status [macro_field $name status]
  report fixed_$name [expr {$status in {FIRM LOCKED COVER}}] "placement status $status"
  report inside_$name [expr {[macro_field $name x0] >= 0 && [macro_field $name y0] >= 0 &&
                             [macro_field $name x1] <= $die_w && [macro_field $name y1] <= $die_h}] "within the die"
}

# Facing pairs: the lower index has its pins on the east, its partner on the west
proc check_pair {first second} {
  set ok [expr {[macro_field $first pins] eq "east" && [macro_field $second pins] eq "west" &&
                [macro_field $first x1] < [macro_field $second x0]}]
  report pair_$first$second $ok "pins [macro_field $first pins] and [macro_field $second pins]"
}

# Data banks: rows along the north and south edges (within the 0.024 um that
# puts their pins on tracks), read data towards the middle band
for {set bank 0} {$bank < 16} {incr bank} {
  if {![dict exists $macros bank$bank]} continue
  if {$bank < 8} {
    set ok [expr {abs([macro_field bank$bank y1] - $die_h) < 0.05 && [macro_field bank$bank end] eq "bottom"}]
    report row_bank$bank $ok "top at [macro_field bank$bank y1] um, read data at the [macro_field bank$bank end]"
  } else {
    set ok [expr {[macro_field bank$bank y0] < 0.05 && [macro_field bank$bank end] eq "top"}]
    report row_bank$bank $ok "bottom at [macro_field bank$bank y0] um, read data at the [macro_field bank$bank end]"
  }
  if {$bank % 2 == 0 && [dict exists $macros bank[expr {$bank + 1}]]} {
    check_pair bank$bank bank[expr {$bank + 1}]
  }
}

# South centre gap for the AXI4-Lite, test, clock and reset pins
if {[dict exists $macros bank11] && [dict exists $macros bank12]} {
  set gap_west [macro_field bank11 x1]
  set gap_east [macro_field bank12 x0]
  report south_gap [expr {$gap_west < $die_w / 2 && $gap_east > $die_w / 2 && $gap_east - $gap_west >= 40}] \
    "south row open from $gap_west to $gap_east um"
}

# HARQ tables: north-east corner, facing, clocks at the bottom
if {[dict exists $macros harq0] && [dict exists $macros harq1]} {
  check_pair harq0 harq1
  set ok [expr {abs([macro_field harq0 y1] - $die_h) < 0.01 && abs([macro_field harq1 y1] - $die_h) < 0.01 &&
                abs([macro_field harq1 x1] - $die_w) < 0.01 &&
                [macro_field harq0 end] eq "bottom" && [macro_field harq1 end] eq "bottom"}]
  report corner_harq $ok "north-east corner, clock pins at the [macro_field harq0 end] and [macro_field harq1 end]"
}

# Link memories: one cluster around the die centre, facing pairs
set link_x0 $die_w
set link_x1 0
set link_y0 $die_h
set link_y1 0
for {set link 0} {$link < 16} {incr link} {
  if {![dict exists $macros link$link]} continue
  set link_x0 [expr {min($link_x0, [macro_field link$link x0])}]
  set link_x1 [expr {max($link_x1, [macro_field link$link x1])}]
  set link_y0 [expr {min($link_y0, [macro_field link$link y0])}]
  set link_y1 [expr {max($link_y1, [macro_field link$link y1])}]
  if {$link % 2 == 0 && [dict exists $macros link[expr {$link + 1}]]} {
    check_pair link$link link[expr {$link + 1}]
  }
}
set centred [expr {$link_x0 < $die_w / 2 && $link_x1 > $die_w / 2 && $link_y0 < $die_h / 2 && $link_y1 > $die_h / 2}]
set compact [expr {($link_x1 - $link_x0) <= 0.35 * $die_w && ($link_y1 - $link_y0) <= 0.45 * $die_h}]
report link_cluster [expr {$centred && $compact}] \
  "cluster [format %.1f [expr {$link_x1 - $link_x0}]] x [format %.1f [expr {$link_y1 - $link_y0}]] um from ($link_x0, $link_y0)"

# Descriptor tables: west of the link cluster, east of the west edge
set desc_ok 1
for {set table 0} {$table < 8} {incr table} {
  if {![dict exists $macros desc$table]} continue
  if {[macro_field desc$table x1] > $link_x0 || [macro_field desc$table x0] <= 0} {
    set desc_ok 0
  }
  if {$table % 2 == 0 && [dict exists $macros desc[expr {$table + 1}]]} {
    check_pair desc$table desc[expr {$table + 1}]
  }
}
report desc_west $desc_ok "descriptor tables between the west edge and the link cluster"

# Read registers: every bank read data pin drives one flop close beside it
set read_pins 0
set far_pins {}
set reaches {}
for {set bank 0} {$bank < 16} {incr bank} {
  set inst [find_macro fakeram7_256x256 u_xbar.g_bank $bank]
  if {$inst eq "NULL"} continue
  foreach iterm [$inst getITerms] {
    if {![string match {rd_out*} [[$iterm getMTerm] getName]]} continue
    incr read_pins
    set pin [$iterm getBBox]
    set flops {}
    if {[$iterm getNet] ne "NULL"} {
      foreach load [[$iterm getNet] getITerms] {
        if {[$load isInputSignal] && [string match {*read_data_q*} [[$load getInst] getName]]} {
          lappend flops [$load getInst]
        }
      }
    }
    if {[llength $flops] != 1} {
      lappend far_pins "bank$bank/[[$iterm getMTerm] getName]:[llength $flops]"
      continue
    }
    set box [[lindex $flops 0] getBBox]
    set reach [microns [expr {abs(([$box xMin] + [$box xMax]) / 2 - ([$pin xMin] + [$pin xMax]) / 2)
                              + abs(([$box yMin] + [$box yMax]) / 2 - ([$pin yMin] + [$pin yMax]) / 2)}]]
    lappend reaches $reach
    if {$reach > $read_reach} {
      lappend far_pins "bank$bank/[[$iterm getMTerm] getName]:[format %.1f $reach]"
    }
  }
}
set reaches [lsort -real $reaches]
set median [expr {[llength $reaches] ? [lindex $reaches [expr {[llength $reaches] / 2}]] : 0.0}]
set longest [expr {[llength $reaches] ? [lindex $reaches end] : 0.0}]
report read_registers [expr {$read_pins == 4096 && [llength $far_pins] == 0}] \
  "$read_pins read data pins, [llength $far_pins] without a read_data_q flop within $read_reach um\
  (median [format %.1f $median] um, longest [format %.1f $longest] um) [lrange $far_pins 0 4]"

# Keep-outs: no cell within the halo of a macro
set boxes {}
foreach name [dict keys $macros] {
  lappend boxes [list [expr {[macro_field $name x0] - $keep_out + 0.001}] [expr {[macro_field $name y0] - $keep_out + 0.001}] \
                      [expr {[macro_field $name x1] + $keep_out - 0.001}] [expr {[macro_field $name y1] + $keep_out - 0.001}]]
}
set intruders {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} continue
  set box [$inst getBBox]
  set x0 [microns [$box xMin]]
  set y0 [microns [$box yMin]]
  set x1 [microns [$box xMax]]
  set y1 [microns [$box yMax]]
  foreach halo $boxes {
    lassign $halo hx0 hy0 hx1 hy1
    if {$x1 > $hx0 && $x0 < $hx1 && $y1 > $hy0 && $y0 < $hy1} {
      lappend intruders [$inst getName]
      break
    }
  }
}
report keep_outs [expr {[llength $intruders] == 0}] \
  "[llength $intruders] cells within $keep_out um of a macro [lrange $intruders 0 4]"

# Pin sides and layers
proc expected_edge {port} {
  switch -glob -- $port {
    ing_* { return west }
    eg_* { return east }
    grt_* - fb_* { return north }
    default { return south }
  }
}
set tech [ord::get_db_tech]
set low [[$tech findLayer $min_layer] getRoutingLevel]
set high [[$tech findLayer $max_layer] getRoutingLevel]
set misplaced {}
set bad_layers {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set edge none
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set level [[$box getTechLayer] getRoutingLevel]
      if {$level < $low || $level > $high} {
        lappend bad_layers $name
      }
      if {[$box xMin] <= 0} {
        set edge west
      } elseif {[$box xMax] >= [$die xMax]} {
        set edge east
      } elseif {[$box yMin] <= 0} {
        set edge south
      } elseif {[$box yMax] >= [$die yMax]} {
        set edge north
      }
      set centre_x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    }
  }
  if {$edge ne [expected_edge $name]} {
    lappend misplaced "$name:$edge"
  }
  if {$name in {clk clk_cfg} && ($edge ne "south" || abs($centre_x - $die_w / 2) > 5)} {
    lappend misplaced "$name:off-centre"
  }
}
report pin_sides [expr {[llength $misplaced] == 0}] "[llength $misplaced] ports off their edge [lrange $misplaced 0 9]"
report pin_layers [expr {[llength $bad_layers] == 0}] "[llength $bad_layers] ports outside $min_layer to $max_layer"

# Scan chains
# Each chain is traced from scan_in to scan_out through SI pins, the lockup
# latch and any buffers or inverters that repair put on the way (repair also
# uses the clock inverters, CKINVDC, on data nets), and through the AND that
# gates each chain's end with scan_en. Repair may buffer scan_en with
# inverter pairs, so the enable is followed through buffers and inverters and
# must arrive with its own polarity.
proc from_scan_en {net} {
  set inversions 0
  for {set step 0} {$step < 100 && $net ne "NULL"} {incr step} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "scan_en"} {
        return [expr {$inversions % 2 == 0}]
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return 0
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[regexp {^(INV|CKINV)} $master]} {
      incr inversions
    } elseif {![regexp {^(BUF|HB|CKBUF)} $master]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

proc next_scan_pins {net} {
  set found {}
  set seen [dict create]
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    if {[dict exists $seen [$current getName]]} continue
    dict set seen [$current getName] 1
    foreach bterm [$current getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDF* $master] && $pin eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[string match DLL* $master] && $pin eq "D"} {
        lappend found [list latch $inst]
      } elseif {[regexp {^(BUF|INV|HB|CKINV|CKBUF)} $master]
                || ([string match AND2* $master] && $pin eq "A" && [from_scan_en [[$inst findITerm B] getNet]])} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

set chain_ports 0
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[\d+\]$} [$bterm getName]]} {
    incr chain_ports
  }
}
set scan_total 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr scan_total
  }
}
set lengths {}
set broken {}
set visited 0
for {set chain 0} {$chain < $chain_ports} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  while {1} {
    set next [next_scan_pins $net]
    if {[llength $next] != 1} {
      lappend broken "$chain:[llength $next]"
      break
    }
    lassign [lindex $next 0] kind object
    if {$kind eq "port"} {
      if {$object ne "scan_out\[$chain\]"} {
        lappend broken "$chain:$object"
      }
      break
    }
    set output [expr {$kind eq "flop" ? "QN" : "Q"}]
    if {$kind eq "flop"} {
      incr length
    }
    set net [[$object findITerm $output] getNet]
    if {$length > $scan_total} {
      lappend broken "$chain:loop"
      break
    }
  }
  lappend lengths $length
  incr visited $length
}
set shortest 0
set longest 0
if {[llength $lengths]} {
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
}
report scan_chains [expr {$chain_ports == 24 && [llength $broken] == 0}] \
  "$chain_ports chains, [llength $broken] broken [lrange $broken 0 4]"
report scan_balance [expr {$longest - $shortest <= 1}] "lengths $shortest to $longest"
report scan_cover [expr {$visited == $scan_total}] "$visited of $scan_total scan flops on a chain"

puts "check_floorplan: $failures failed"
exit [expr {$failures > 0}]
