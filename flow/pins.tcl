# fundao_qm pins by edge, each bus in bit order

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Pins go in after the power grid, so that none lands on a strap.
set block [ord::get_db_block]
set die [$block getDieArea]
set die_w [microns [$die xMax]]
set die_h [microns [$die yMax]]
set margin 2.16

# Ports of a bus, bit 0 first
proc bus_pins {names} {
  set pins {}
  foreach name $names {
    set bits {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[regexp "^${name}\\\[(\\d+)\\\]$" [$bterm getName] -> bit]} {
        lappend bits [list $bit [$bterm getName]]
      } elseif {[$bterm getName] eq $name} {
        lappend bits [list 0 $name]
      }
    }
    if {![llength $bits]} {
      error "no port $name"
    }
    foreach bit [lsort -integer -index 0 $bits] {
      lappend pins [lindex $bit 1]
    }
  }
  return $pins
}

# Macro edges that bound the pin stretches
set north_row_end 0.0
set south_row_top 0.0
set north_row_bottom $die_h
set harq_west $die_w
set harq_bottom $die_h
set south_gap_west 0.0
set south_gap_east $die_w
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set box [$inst getBBox]
  set x0 [microns [$box xMin]]
  set x1 [microns [$box xMax]]
  set y0 [microns [$box yMin]]
  set y1 [microns [$box yMax]]
  if {$master eq "fakeram7_2048x39"} {
    set harq_west [expr {min($harq_west, $x0)}]
    set harq_bottom [expr {min($harq_bottom, $y0)}]
  } elseif {$master eq "fakeram7_256x256" && $y0 > $die_h / 2} {
    set north_row_end [expr {max($north_row_end, $x1)}]
    set north_row_bottom [expr {min($north_row_bottom, $y0)}]
  } elseif {$master eq "fakeram7_256x256"} {
    set south_row_top [expr {max($south_row_top, $y1)}]
    if {$x1 <= $die_w / 2} {
      set south_gap_west [expr {max($south_gap_west, $x1)}]
    } else {
      set south_gap_east [expr {min($south_gap_east, $x0)}]
    }
  }
}

# Ingress, west
set ingress [bus_pins {ing_tdata ing_tkeep ing_tuser ing_tlast ing_tvalid ing_tready}]
set_io_pin_constraint -region left:[expr {$south_row_top + $margin}]-[expr {$north_row_bottom - $margin}] \
  -pin_names $ingress -group -order

# Egress, east, below the HARQ tables
set egress [bus_pins {eg_tdata eg_tkeep eg_tuser eg_tlast eg_tvalid eg_tready}]
set_io_pin_constraint -region right:[expr {$south_row_top + $margin}]-[expr {$harq_bottom - $margin}] \
  -pin_names $egress -group -order

# Grants and feedback, north, between the bank row and the HARQ tables
set north [bus_pins {grt_data grt_valid grt_ready fb_data fb_valid fb_ready}]
set_io_pin_constraint -region top:[expr {$north_row_end + $margin}]-[expr {$harq_west - $margin}] \
  -pin_names $north -group -order

# Clocks at the centre of the south edge
set centre [expr {round($die_w / 2 / 0.048) * 0.048}]
place_pin -pin_name clk -layer M5 -location [list [expr {$centre - 0.96}] 0] -force_to_die_boundary
place_pin -pin_name clk_cfg -layer M5 -location [list [expr {$centre + 0.96}] 0] -force_to_die_boundary

# AXI4-Lite west of the clocks, resets and test east of them, in the south gap
set axi [bus_pins {cfg_awaddr cfg_awvalid cfg_awready cfg_wdata cfg_wstrb cfg_wvalid cfg_wready
                   cfg_bresp cfg_bvalid cfg_bready cfg_araddr cfg_arvalid cfg_arready
                   cfg_rdata cfg_rresp cfg_rvalid cfg_rready cfg_irq}]
set_io_pin_constraint -region bottom:[expr {$south_gap_west + $margin}]-[expr {$centre - 3}] \
  -pin_names $axi -group -order
set test [bus_pins {rst_n cfg_rst_n scan_en test_mode scan_in scan_out}]
set_io_pin_constraint -region bottom:[expr {$centre + 3}]-[expr {$south_gap_east - $margin}] \
  -pin_names $test -group -order

# One track between pins leaves room for the AXI4-Lite group in its half of
# the south gap.
place_pins -hor_layers M4 -ver_layers M5 -min_distance 1 -min_distance_in_tracks

# The placement stage runs the pin placer again, which leaves firm pins alone.
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    $bpin setPlacementStatus FIRM
  }
}
