# Region for the egress port registers, beside the egress pins

# eg_tready arrives 410 ps into the cycle and enables all 161 port registers,
# whose outputs leave on eg_tdata with a budget of the same size. The placer
# pulled those registers towards the crossbar's read return, up to 350 um west
# of the pins, and on run 59's final layout eg_tready missed setup at 37
# registers (-20.7 ps) and eg_tdata[30] its output budget (-9.2 ps), while the
# read return into them had 235 ps in hand. They stand next to the pins
# instead, with the two valid flops of the output skid that eg_tready reaches.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set depth 90.0
set reach 45.0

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

set die [$block getDieArea]
set x1 [$die xMax]
set x0 [expr {$x1 - round($depth * $dbu)}]
set y0 [expr {max([$die yMin], $y0 - round($reach * $dbu))}]
set y1 [expr {min([$die yMax], $y1 + round($reach * $dbu))}]
set region [odb::dbRegion_create $block egress_port]
odb::dbBox_create $region $x0 $y0 $x1 $y1
set group [odb::dbGroup_create $region egress_port]
foreach inst $members {
  $group addInst $inst
}
puts "egress_region: [llength $members] registers in [format %.1f [expr {double($x0) / $dbu}]]\
  [format %.1f [expr {double($y0) / $dbu}]] [format %.1f [expr {double($x1) / $dbu}]]\
  [format %.1f [expr {double($y1) / $dbu}]]"
