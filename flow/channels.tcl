# Placement blockages over the bank-row channels that face no macro pins

# Above a bank row, M6 is the only free horizontal layer (the SRAMs block M1
# to M4). On run 30 the placer filled the 89 um channel between banks 11 and
# 12, which has no macro pins on either side, with the egress unit, the
# south row's read return and spill from the link manager. Their nets to the
# pin channels beside it then crossed banks 11 and 12: about 1,100 nets over
# bank 11 on M6 in the global route, nearly every track there, and the router
# took 210 nets round through the middle band, up to 340 um for a 40 um
# connection (the worst setup paths of run 30). A channel whose neighbours
# both turn their pins away from it serves only such logic, so it gets a
# hard blockage over the row's height, and that logic goes to the middle
# band, where M2, M4 and M6 all run horizontally. Channels that a macro's
# pins face keep their rows for the bank's own registers and muxes. The rows
# under a blockage are cut, so that no tap or end cap stands there.
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set halo [expr {round(2.16 * $dbu)}]

# Side of a macro that its signal pins face: west or east
proc pin_side {inst} {
  set box [$inst getBBox]
  set west 0
  set east 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [$iterm getBBox]
    if {[$pin xMin] - [$box xMin] < [$box xMax] - [$pin xMax]} {
      incr west
    } else {
      incr east
    }
  }
  if {$west && $east} {
    error "[$inst getName] has signal pins on both sides"
  }
  return [expr {$west ? "west" : "east"}]
}

# Rows under a blockage are cut, so that no tap or end cap lands there.
proc cut_rows_under {x0 y0 x1 y1} {
  set block [ord::get_db_block]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $y0 || [$box yMin] >= $y1 || [$box xMax] <= $x0 || [$box xMin] >= $x1} {
      continue
    }
    set site [$row getSite]
    set site_w [$site getWidth]
    lassign [$row getOrigin] row_x row_y
    set row_end [expr {$row_x + [$row getSiteCount] * $site_w}]
    set name [$row getName]
    set orient [$row getOrient]
    set direction [$row getDirection]
    odb::dbRow_destroy $row
    set west_sites [expr {($x0 - $row_x) / $site_w}]
    if {$west_sites > 0} {
      odb::dbRow_create $block ${name}_w $site $row_x $row_y $orient $direction $west_sites $site_w
    }
    set east_x [expr {$row_x + (($x1 - $row_x + $site_w - 1) / $site_w) * $site_w}]
    set east_sites [expr {($row_end - $east_x) / $site_w}]
    if {$east_sites > 0} {
      odb::dbRow_create $block ${name}_e $site $east_x $row_y $orient $direction $east_sites $site_w
    }
  }
}

# Macros that touch the south or north die edge form the two rows.
set rows [dict create south {} north {}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMin] - [$die yMin] <= $halo} {
    dict lappend rows south $inst
  } elseif {[$die yMax] - [$box yMax] <= $halo} {
    dict lappend rows north $inst
  }
}

set blocked 0
dict for {row macros} $rows {
  if {[llength $macros] < 2} {
    error "the $row row has [llength $macros] macros"
  }
  set macros [lsort -command {apply {{a b} {
    expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}
  }}} $macros]
  for {set i 1} {$i < [llength $macros]} {incr i} {
    set west_macro [lindex $macros [expr {$i - 1}]]
    set east_macro [lindex $macros $i]
    set west_box [$west_macro getBBox]
    set east_box [$east_macro getBBox]
    if {[$east_box xMin] - [$west_box xMax] <= 2 * $halo} {
      continue
    }
    if {[pin_side $west_macro] eq "east" || [pin_side $east_macro] eq "west"} {
      continue
    }
    # The blockage spans the channel between the halos, over the height that
    # both macros share with the die edge.
    set x0 [expr {[$west_box xMax] + $halo}]
    set x1 [expr {[$east_box xMin] - $halo}]
    if {$row eq "south"} {
      set y0 [$die yMin]
      set y1 [expr {min([$west_box yMax], [$east_box yMax])}]
    } else {
      set y0 [expr {max([$west_box yMin], [$east_box yMin])}]
      set y1 [$die yMax]
    }
    odb::dbBlockage_create $block $x0 $y0 $x1 $y1
    cut_rows_under $x0 $y0 $x1 $y1
    incr blocked
    puts [format "channels: %s row, %.2f to %.2f um by %.2f to %.2f um blocked (%s and %s face away)" \
      $row [expr {double($x0) / $dbu}] [expr {double($x1) / $dbu}] [expr {double($y0) / $dbu}] [expr {double($y1) / $dbu}] \
      [$west_macro getName] [$east_macro getName]]
  }
}
if {$blocked == 0} {
  error "no bank-row channel without macro pins was found"
}
