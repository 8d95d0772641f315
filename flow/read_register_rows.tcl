# Read registers level with their pins

# Global placement keeps each bank's read registers in their strip, but not
# in the order of their pins, and left 392 of them 15 to 56 um from their pins
# (run 25b). Each flop is moved to the height of the pin that
# drives it, on the strip's side next to the macro, and detailed placement
# then legalizes it within the strip.
set block [ord::get_db_block]
set halo [expr {round(2.16 * [$block getDbUnitsPerMicron])}]
set moved 0

foreach inst [$block getInsts] {
  if {![string match {u_xbar.g_bank*read_data_q*} [$inst getName]]} {
    continue
  }
  set driver NULL
  set net [[$inst findITerm D] getNet]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq "fakeram7_256x256"} {
        set driver $iterm
      }
    }
  }
  if {$driver eq "NULL"} {
    error "[$inst getName] is not driven by a bank's read data pin"
  }
  set macro [[$driver getInst] getBBox]
  set pin [$driver getBBox]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2 - [[$inst getMaster] getHeight] / 2}]
  if {[$pin xMin] - [$macro xMin] < [$macro xMax] - [$pin xMax]} {
    set x [expr {[$macro xMin] - $halo - [[$inst getMaster] getWidth]}]
  } else {
    set x [expr {[$macro xMax] + $halo}]
  }
  $inst setLocation $x $y
  incr moved
}

if {$moved != 4096} {
  error "moved $moved read registers, expected 4096"
}
puts "read_register_rows: $moved read registers moved level with their pins"
