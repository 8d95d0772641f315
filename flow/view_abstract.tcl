# LEF abstract and pin order of the final layout

set_thread_count $::env(VIEW_THREADS)
read_db $::env(VIEW_DB)

# Every layer that holds a shape is blocked over the whole block, so the
# level above routes over it only on layers the block leaves empty.
write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)

# Pin order
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set rows {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box xMin] == [$die xMin]} {
        set edge west
        set along [$box yMin]
      } elseif {[$box xMax] == [$die xMax]} {
        set edge east
        set along [$box yMin]
      } elseif {[$box yMin] == [$die yMin]} {
        set edge south
        set along [$box xMin]
      } elseif {[$box yMax] == [$die yMax]} {
        set edge north
        set along [$box xMin]
      } else {
        error "[$bterm getName] has a shape off the die edge"
      }
      lappend rows [list $edge $along [$bterm getName] [string tolower [$bterm getIoType]] \
        [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}

set out [open $::env(VIEW_PINS) w]
puts $out "port,direction,edge,index,layer,x0_um,y0_um,x1_um,y1_um"
foreach edge {west north east south} {
  set index 0
  foreach row [lsort -integer -index 1 [lsearch -all -inline -index 0 $rows $edge]] {
    lassign $row edge along name direction layer x0 y0 x1 y1
    incr index
    puts $out [join [list $name $direction $edge $index $layer \
      [format %.3f [expr {double($x0) / $unit}]] [format %.3f [expr {double($y0) / $unit}]] \
      [format %.3f [expr {double($x1) / $unit}]] [format %.3f [expr {double($y1) / $unit}]]] ,]
  }
}
close $out
