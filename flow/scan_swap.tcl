# Swap every flop for its scan twin

# DFFHQNx<n> becomes SDFHx<n> and DFFLQNx<n> becomes SDFLx<n>. Both twins have
# QN only and store the inverse of the selected input, exactly as the plain
# flops do with D, so no data inverter is needed while SE is low. A chain through
# them inverts at every stage, which the scan tests must allow for. A flop with
# a Q output has no twin of the same polarity and stops the flow.
set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  error "scan_en drives nothing"
}

set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {![$master isSequential] || [$master getType] eq "BLOCK"} continue
  if {[regexp {^(ICG|DHL|DLL|SDF)} $name]} continue
  if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} $name -> edge drive vt]} {
    error "flop [$inst getName] ($name) has no scan twin"
  }
  set twin [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]

  set inst_name [$inst getName]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $twin $inst_name]
  $scan_flop setLocation {*}$location
  $scan_flop setOrient $orient
  $scan_flop setPlacementStatus $status
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "Scan swap: $swapped flops now scan flops, SE on scan_en, SI open until stitching"
