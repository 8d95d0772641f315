# Regions for each data bank's registers, beside its pins

# Every bank registers its read data right at the macro (read_data_q), and the
# next cycle carries it along the row to the readers. Those flops, the access
# and collar registers of the bank wrapper, and the writer and BIST muxes in
# front of the macro inputs must stand next to the bank's pin edge, or the
# placer gathers them with the row's return logic and the read data crosses
# the banks on M6. Flat synthesis keeps the wrapper's register names but not
# those of its gates, so the gates are found by connection: the cones before
# every macro input and after every read data pin, up to the first register.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
# The strip starts where the rows do, MACRO_ROWS_HALO_X from the macro, which
# the placement stage does not see.
set halo [expr {round(2.16 * $dbu)}]
set width [expr {round(6.48 * $dbu)}]
set cone_limit 4000

proc stops_cone {inst} {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} {
    return 1
  }
  return [regexp {^(DFF|SDF|ICG|DHL|DLL)} [$master getName]]
}

# Cells of a bank wrapper by name, bank index by macro
set wrapper_cells [dict create]
set macros [dict create]
# The readers' bank selects (return_sel_q, [reader][slice][bank], bank
# fastest) drive the AND-OR gates of their bank's group in the channel. The
# placer left them beside the bank number's decoder: on run 40's global
# routes the select for bank 7 stood 200 um west of its gates, and four
# repeaters on that wire took 300 ps of the worst read return path. They
# join their bank's strip; the decoder's wire to them has a cycle of its own.
set select_count 0
foreach inst [$block getInsts] {
  if {[regexp {^u_xbar\.return_sel_q\\?\[(\d+)\\?\]} [$inst getName] -> index]} {
    dict lappend wrapper_cells [expr {$index % 16}] $inst
    incr select_count
  }
}
if {$select_count == 0 || $select_count % 16 != 0} {
  error "found $select_count bank select registers (u_xbar.return_sel_q), expected a multiple of 16"
}
foreach inst [$block getInsts] {
  if {![regexp {^u_xbar\.g_bank\\?\[(\d+)\\?\]\.u_mem\.(.*)$} [$inst getName] -> bank rest]} {
    continue
  }
  if {[[$inst getMaster] getName] eq "fakeram7_256x256"} {
    dict set macros $bank $inst
  } elseif {[[$inst getMaster] getType] eq "CORE"} {
    dict lappend wrapper_cells $bank $inst
  }
}
if {[dict size $macros] != 16} {
  error "found [dict size $macros] data banks, expected 16"
}

# Gates between the macro's pins and the first registers. A gate that drives
# or loads more than one bank (the buffers of the row's write data) is shared
# and is left to the placer.
proc pin_cones {macro limit} {
  set forward {}
  set backward {}
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] eq "clk"} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      lappend forward $net
    } else {
      lappend backward $net
    }
  }
  set cone [dict create]
  set seen [dict create]
  while {[llength $forward] || [llength $backward]} {
    if {[llength $forward]} {
      set net [lindex $forward end]
      set forward [lrange $forward 0 end-1]
      set wanted input
    } else {
      set net [lindex $backward end]
      set backward [lrange $backward 0 end-1]
      set wanted output
    }
    if {[dict exists $seen $wanted,[$net getId]]} {
      continue
    }
    dict set seen $wanted,[$net getId] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {($wanted eq "input" && ![$iterm isInputSignal])
          || ($wanted eq "output" && ![$iterm isOutputSignal])
          || [stops_cone $inst] || [dict exists $cone [$inst getName]]} {
        continue
      }
      dict set cone [$inst getName] $inst
      foreach next [$inst getITerms] {
        set next_net [$next getNet]
        if {$next_net eq "NULL" || [$next_net getSigType] ne "SIGNAL"} {
          continue
        }
        if {$wanted eq "input" && [$next isOutputSignal]} {
          lappend forward $next_net
        } elseif {$wanted eq "output" && [$next isInputSignal]} {
          lappend backward $next_net
        }
      }
    }
    if {[dict size $cone] > $limit} {
      error "[$macro getName]: the cones at the macro pins passed $limit cells"
    }
  }
  return $cone
}

set cones [dict create]
set owners [dict create]
for {set bank 0} {$bank < 16} {incr bank} {
  dict set cones $bank [pin_cones [dict get $macros $bank] $cone_limit]
  foreach name [dict keys [dict get $cones $bank]] {
    dict incr owners $name
  }
}

# Each bank's cells go into one strip along its whole pin edge, outside the
# macro's halo. A strip of its own for the read registers beside the read
# data pins (run 25c) pushed the write muxes away from the channel mouth and
# raised overflow from 20 to 917 tracks, so the read registers are brought
# level with their pins before detailed placement instead.
for {set bank 0} {$bank < 16} {incr bank} {
  set macro [dict get $macros $bank]
  set members {}
  set read_registers 0
  if {[dict exists $wrapper_cells $bank]} {
    foreach inst [dict get $wrapper_cells $bank] {
      if {[string match {*read_data_q*} [$inst getName]]} {
        incr read_registers
      }
      lappend members $inst
    }
  }
  if {$read_registers == 0} {
    error "bank $bank: no read_data_q registers in u_xbar.g_bank\[$bank\].u_mem"
  }
  set cone 0
  set shared 0
  dict for {name inst} [dict get $cones $bank] {
    if {[dict get $owners $name] > 1} {
      incr shared
      continue
    }
    lappend members $inst
    incr cone
  }

  set box [$macro getBBox]
  set pin [[$macro findITerm {rd_out[0]}] getBBox]
  if {[$pin xMin] - [$box xMin] < [$box xMax] - [$pin xMax]} {
    set x1 [expr {[$box xMin] - $halo}]
    set x0 [expr {$x1 - $width}]
  } else {
    set x0 [expr {[$box xMax] + $halo}]
    set x1 [expr {$x0 + $width}]
  }
  set region [odb::dbRegion_create $block bank_$bank]
  odb::dbBox_create $region $x0 [$box yMin] $x1 [$box yMax]
  set group [odb::dbGroup_create $region bank_$bank]
  foreach inst $members {
    $group addInst $inst
  }
  puts "bank_registers: bank $bank, [llength $members] cells ($read_registers read registers,\
    $cone in the pin cones, $shared shared gates left out) in [format %.2f [expr {double($x0) / $dbu}]] to\
    [format %.2f [expr {double($x1) / $dbu}]] um"
}

# Port registers of egress, once the pins are placed
source $::env(FLOW_DIR)/egress_region.tcl
