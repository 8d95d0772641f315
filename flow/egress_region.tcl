# Region for the egress port registers, beside the egress pins
#
# eg_tready arrives 410 ps into the cycle and enables all 161 egress port
# registers, whose outputs leave on eg_tdata, eg_tkeep, eg_tuser and eg_tlast
# with a budget of the same size. The placer kept those registers beside the
# crossbar's read return, up to 350 um west of the pins, so that both port
# budgets ran through the same long wires: on run 62's final layout
# eg_tready missed setup at three of them (-8.7 ps) and eg_tdata[61] its
# output budget (-8.4 ps) at once, so no clock offset could mend both. The
# registers, with the output valid flop and the two valid flops of the output
# skid that eg_tready reaches, stand in a small region at the pins. Run 60's
# region for them was 90 um deep and about 100 um tall, kept the engines off
# the east edge and was taken back. This one is sized for the 163 flops
# alone (about 50 um2 of cells in 220 um2), and lies below the HARQ tables'
# halo.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set depth 14.0
set below 10.0

# Pins of the egress port
set y0 1e12
set y1 -1e12
set pins 0
foreach bterm [$block getBTerms] {
  if {![string match eg_* [$bterm getName]]} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    set y0 [expr {min($y0, [$box yMin])}]
    set y1 [expr {max($y1, [$box yMax])}]
    incr pins
  }
}
if {$pins == 0} {
  error "egress_region: no placed egress pins"
}

# Port registers
set members {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match {u_egress.out_beat*} $name] || [string match {u_egress.out_valid*} $name]
      || [string match {u_egress.skid_valid*} $name]} {
    lappend members $inst
  }
}
if {[llength $members] != 163} {
  error "egress_region: found [llength $members] port registers, expected 163"
}

# Region: from the east die edge, from the pins' top down by the given
# height, and clear of every macro's halo
set die [$block getDieArea]
set x1 [$die xMax]
set x0 [expr {$x1 - round($depth * $dbu)}]
set y0 [expr {$y0 - round($below * $dbu)}]
set halo [expr {round(2.16 * $dbu)}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMax] + $halo <= $x0 || [$box xMin] - $halo >= $x1 \
      || [$box yMax] + $halo <= $y0 || [$box yMin] - $halo >= $y1} {
    continue
  }
  error "egress_region: [$inst getName] or its halo lies in the region"
}
set region [odb::dbRegion_create $block egress_port]
odb::dbBox_create $region $x0 $y0 $x1 $y1
set group [odb::dbGroup_create $region egress_port]
foreach inst $members {
  $group addInst $inst
}
puts "egress_region: [llength $members] registers in [format %.1f [expr {double($x0) / $dbu}]]\
  [format %.1f [expr {double($y0) / $dbu}]] [format %.1f [expr {double($x1) / $dbu}]]\
  [format %.1f [expr {double($y1) / $dbu}]]"
