# Static drop estimate of the supply grid on a placed or routed database
#
# Run with the router, as $(ROUTER) $(ROUTER_ARGS) scripts/drop_estimate.tcl
# with DB_FILE=build/flow/place.odb and OUT_PREFIX=DIR/drop. It writes OUT_PREFIX_VDD.csv and
# OUT_PREFIX_VSS.csv (the voltage at each instance pin) and prints each net's
# worst drop. Cells draw power in proportion to their area and each SRAM its
# full-access power, so the figures rank grids and places; the sign-off's ir
# check, with the workload's activity, decides.
read_db $::env(DB_FILE)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# Sheet and cut resistances
# The platform gives wire resistance in kohm per um at the minimum width and
# via resistance in kohm per cut. M8 and M9 take the extraction rules' values.
set rc_file [open $::env(PLATFORM_DIR)/setRC.tcl]
set rules [read $rc_file]
close $rc_file
append rules "\nset_layer_rc -layer M8 -resistance 8.4e-3\nset_layer_rc -layer M9 -resistance 8.9e-3\n"
foreach line [split $rules "\n"] {
  if {[regexp {set_layer_rc -layer (M\d) -resistance ([0-9.eE+-]+)} $line -> name value]} {
    set layer [$tech findLayer $name]
    $layer setResistance [expr {$value * 1000 * [$layer getWidth] / double($dbu)}]
  } elseif {[regexp {set_layer_rc -via (V\d) -resistance ([0-9.eE+-]+)} $line -> name value]} {
    [$tech findLayer $name] setResistance [expr {$value * 1000}]
  }
}

# Power
# The SRAMs' figures are those of the sign-off configuration. The cells share
# what run 13's sign-off read beyond the SRAMs (278 mW in all).
set macro_mw [dict create fakeram7_256x256 6.0 fakeram7_2048x39 4.0 fakeregfile_128x64 2.0 fakeram7_256x32 1.5]
set cell_mw 134.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE"} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  }
}
if {$cell_area == 0} {
  error "no placed cells in $::env(DB_FILE)"
}
set watts_per_area [expr {$cell_mw * 1e-3 / $cell_area}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE"} {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$watts_per_area * [$master getWidth] * [$master getHeight]}]
  } elseif {[dict exists $macro_mw [$master getName]]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {[dict get $macro_mw [$master getName]] * 1e-3}]
  }
}

# Sources every 5.4 um along each M9 pin strap
foreach net {VDD VSS} volts {0.7 0.0} {
  set sources [open $::env(OUT_PREFIX)_$net.sources w]
  set count 0
  foreach bterm [[$block findNet $net] getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        for {set y [expr {[$box yMin] / double($dbu) + 2}]} {$y < [$box yMax] / double($dbu)} {set y [expr {$y + 5.4}]} {
          puts $sources "$x,$y,1.6,$volts"
          incr count
        }
      }
    }
  }
  close $sources
  if {$count == 0} {
    error "$net has no pin shapes to feed it"
  }
  set_pdnsim_net_voltage -net $net -voltage $volts
}

foreach net {VDD VSS} {
  analyze_power_grid -net $net -vsrc $::env(OUT_PREFIX)_$net.sources \
    -voltage_file $::env(OUT_PREFIX)_$net.csv
}
