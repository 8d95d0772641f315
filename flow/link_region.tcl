# Region for the link loop logic around the link memories

# The single-cycle walk loop runs from a link memory's read data through the
# next-pointer select and the arbitration to the address pins of the next
# memory. Flat synthesis leaves that logic without a module name, so we find it
# by its connections: the combinational cones after every link memory output
# and before every link memory input, up to the first register or macro. Those
# cells and the link manager's own registers must sit in a region around the
# cluster, or the placer pulls them towards the engines and the wires of the
# loop cross the die.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set margin 30.0
set corridor 10.8
set cone_limit 40000

proc stops_cone {inst} {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} {
    return 1
  }
  return [regexp {^(DFF|SDF|ICG|DHL|DLL)} [$master getName]]
}

# Link memories and their bounding box
set links {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_256x32"} {
    lappend links $inst
  }
}
if {[llength $links] != 16} {
  error "found [llength $links] link memories, expected 16"
}
set x0 1e12
set y0 1e12
set x1 -1e12
set y1 -1e12
foreach inst $links {
  set box [$inst getBBox]
  set x0 [expr {min($x0, [$box xMin])}]
  set y0 [expr {min($y0, [$box yMin])}]
  set x1 [expr {max($x1, [$box xMax])}]
  set y1 [expr {max($y1, [$box yMax])}]
}
# Bank rows above and below the cluster
set south_top [[$block getDieArea] yMin]
set north_bottom [[$block getDieArea] yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_256x256"} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMin] > $y1} {
    set north_bottom [expr {min($north_bottom, [$box yMin])}]
  } elseif {[$box yMax] < $y0} {
    set south_top [expr {max($south_top, [$box yMax])}]
  }
}

# At 56% the band between the bank rows is only 22 um taller than the cluster
# on each side. The region then stops a corridor short of each bank row, to
# leave room there for the cells that connect the west and east halves. Run
# 25a's region reached into the rows, and its edge cells and that traffic
# overflowed the router along the south row.
set x0 [expr {max([[$block getDieArea] xMin], $x0 - round($margin * $dbu))}]
set x1 [expr {min([[$block getDieArea] xMax], $x1 + round($margin * $dbu))}]
set y0 [expr {max($south_top + round($corridor * $dbu), $y0 - round($margin * $dbu))}]
set y1 [expr {min($north_bottom - round($corridor * $dbu), $y1 + round($margin * $dbu))}]

# Cones after the outputs and before the inputs
set members [dict create]
set forward {}
set backward {}
foreach inst $links {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      lappend forward $net
    } elseif {[$iterm isInputSignal]} {
      lappend backward $net
    }
  }
}

set seen_nets [dict create]
while {[llength $forward] > 0 && [dict size $members] < $cone_limit} {
  set net [lindex $forward end]
  set forward [lrange $forward 0 end-1]
  if {[dict exists $seen_nets [$net getId]]} {
    continue
  }
  dict set seen_nets [$net getId] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[stops_cone $inst] || [dict exists $members [$inst getName]]} {
      continue
    }
    dict set members [$inst getName] $inst
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
        lappend forward [$out getNet]
      }
    }
  }
}

set seen_nets [dict create]
while {[llength $backward] > 0 && [dict size $members] < $cone_limit} {
  set net [lindex $backward end]
  set backward [lrange $backward 0 end-1]
  if {[dict exists $seen_nets [$net getId]]} {
    continue
  }
  dict set seen_nets [$net getId] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[stops_cone $inst]} {
      continue
    }
    if {![dict exists $members [$inst getName]]} {
      dict set members [$inst getName] $inst
    }
    foreach in [$inst getITerms] {
      if {[$in isInputSignal] && [$in getNet] ne "NULL" && [[$in getNet] getSigType] eq "SIGNAL"} {
        lappend backward [$in getNet]
      }
    }
  }
}
if {[dict size $members] >= $cone_limit} {
  error "the link loop cones passed $cone_limit cells"
}
set cone_cells [dict size $members]

# The link manager's own registers, but for the table of recent tails. That
# table is read and written a cycle off the walk loop, and its 2,500 flops in
# the region crowded the region's west edge (run 58: 449 tracks of global
# route overflow there, against 53 without them in run 57).
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match {u_linkmgr.*} $name] && ![string match {u_linkmgr.before_*} $name]
      && [[$inst getMaster] getType] eq "CORE"} {
    dict set members $name $inst
  }
}

set region [odb::dbRegion_create $block link_logic]
odb::dbBox_create $region $x0 $y0 $x1 $y1
set group [odb::dbGroup_create $region link_logic]
dict for {name inst} $members {
  $group addInst $inst
}
puts "link_region: [dict size $members] cells ($cone_cells in the loop cones) in\
  [format %.1f [expr {double($x0) / $dbu}]] [format %.1f [expr {double($y0) / $dbu}]]\
  [format %.1f [expr {double($x1) / $dbu}]] [format %.1f [expr {double($y1) / $dbu}]]"
