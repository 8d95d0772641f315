Run 08: link loop region, repair after placement, first RTL timing round
========================================================================

The picture of run 07 showed why the link loop was long: the link manager's
next-pointer and arbitration logic sat between the south data banks, about
120 um from the link memories, and soft blockages kept cells out of the strips
next to the cluster. The logic has no module name in the flat netlist, so run
06's region (registers only) could not hold it.

Run 08 finds the logic by connection instead: the combinational cones after
every link memory output and before every input, up to the first register or
macro, plus the link manager's registers (11,036 cells, of which 8,134 in the
cones), held in a region 30 um around the cluster. The soft blockages went.
Timing repair now also runs after detailed placement, because that is where
setup is judged.

Between runs 07 and 08 the RTL had its first timing round (registered
dispatch, registered bank reads and walks in egress, two-cycle owned lookup,
north and south copies of the crossbar write data, row registers on the read
side, a two-cycle BIST compare, registered link-write readies, registered
engine ports). That round put the retransmission chain at nine cycles, its
limit.

=============================== ========== ==========
Figure                          07         08
=============================== ========== ==========
Setup WNS, slow corner (ps)     -601       -246
Setup TNS (ns)                  -1,299     -244.8
Failing endpoints               7,612      2,507
Cells after placement           146,874    143,240
SLVT share of cells             13.9%      17.7%
=============================== ========== ==========

On the RTL of the previous commit, the region alone gave -922 ps before repair
and -318 ps after it, so most of the gain is repair. The worst paths left::

    -246.2  eg_tready -> u_egress.out_beat[132]
    -235.1  grt_data[16] -> u_grant.slot[44]
    -231.5  u_linkmgr.write_ptr_q[30] -> u_linkmgr.g_link[8].u_mem.u_ram/wd_in[4]
    -223.4  u_linkmgr.g_link[7].u_mem.u_ram/rd_out[18] -> u_linkmgr.g_walker[1].u_walker.raw_hit_q

Not checked: hold before the clock tree means little, and no routing has run.
