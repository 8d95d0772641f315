# Clock tree set-up, before the tree builder runs

# Clock wires are estimated on M5, whose resistance is far below the
# platform's 51 ohm/um default, so the builder does not overbuffer the trunk.
set_wire_rc -clock -layer M5

# The link logic region has done its work once the cells are placed. Tree
# buffers and repair cells join no group, and the legalizer keeps every cell
# without a group out of a region, so the tree of the link manager was built
# from the region's edges, up to 100 um from its registers (run 19).
set block [ord::get_db_block]
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      $group removeInst $inst
    }
    odb::dbGroup_destroy $group
  }
  puts "cts_pre: region [$region getName] removed"
  odb::dbRegion_destroy $region
}

# The tree is built of SLVT buffers. On run 19's placement, with the region
# taken off, the builder's own choice of RVT cells gave an insertion delay of
# 500 ps at SS, LVT cells 370 ps and SLVT cells 295 ps.
set_cts_config -buf_list [lmap size {4 6f 8 12f 16f 24} {string cat BUFx $size _ASAP7_75t_SL}]

# Every trunk level gets the non-default rule (double width and spacing), not
# only the upper half, so that the trunk's delay on M6 and M7 follows the
# estimates at global route.
set_cts_config -apply_ndr full
