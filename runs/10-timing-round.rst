Run 10: second RTL timing round
===============================

Run 10 is the flow of run 08 (link region, repair after placement) on the RTL
after the second timing round: one splice link-write register per free list
(one splice a cycle), a write stage for each link memory with an age matrix
for write order, the walker's hit check taken off the macro pins, and the HARQ
entry-write hold by process. Die 461.7 x 307.8 um from the synthesized area.

=============================== ========== ==========
Figure                          08         10
=============================== ========== ==========
Setup WNS, slow corner (ps)     -246       -231
Setup TNS (ns)                  -244.8     -94.3
Failing endpoints               2,507      1,393
Cells after placement           143,240    148,886
Utilization                     57.26%     57.04%
SLVT share of cells             17.7%      15.2%
Hold WNS, ideal clocks (ps)     +7.7       +8.7
=============================== ========== ==========

The target for this stage is -41 ps (5% of the period), so placed timing is
still about 190 ps short. The worst groups::

    -231.1  u_linkmgr.g_list[0].u_list.head_q[10] -> u_linkmgr.g_walker[1].u_walker.retry_q
    -225.6  eg_tready -> u_egress.out_beat[50]                      (155 endpoints)
    -190.4  u_linkmgr.g_link[15].u_mem.u_ram/rd_out[10] -> .../u_ram/ce_in
    -184.8  u_linkmgr.g_list[0].u_list.head_q[10] -> u_linkmgr.g_link[15].u_mem.u_ram/addr_in[1]
    -167.0  grt_data[17] -> u_grant.slot[44]
    -158.5  u_grant.slot[46] -> u_harq.h_row_bits[22]
    -155.6  u_egress.out_beat[136] -> eg_tdata[103]

The causes: pop requests (list head, then the pop arbitration with the hold
compares) into the link memories' address pins; the walk loop's enable side
path; the egress output stage, whose enables still come from ``eg_tready``
through the skid and whose registers sit away from the east edge; the grant
size check straight after the ``grt_data`` pins. Each needs an RTL change:
pop holds computed a cycle ahead from the next head, an enable that does not
wait for the loop, and input and output registers that take the port first.
