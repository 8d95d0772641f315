Run 11: third RTL timing round
==============================

Run 11 repeats run 10's flow on the RTL after the third round: egress and
grant take their ports into registers that do nothing else (``eg_tready``
now drives two valid flops and one load enable), free lists ask for their
head from registered state, and the link memories' enables no longer wait
for the walk loop.

=============================== ========== ==========
Figure                          10         11
=============================== ========== ==========
Setup WNS, slow corner (ps)     -231       -215
Setup TNS (ns)                  -94.3      -192.3
Failing endpoints               1,393      1,932
Synthesized cells               123,585    123,653
Cells after placement           148,886    152,139
Utilization                     57.04%     57.25%
SLVT share of cells             15.2%      17.1%
Hold WNS, ideal clocks (ps)     +8.7       +3.6
=============================== ========== ==========

The port paths of egress and grant are gone from the list, and the worst path
is now the walk loop itself::

    -215.3  u_linkmgr.g_link[14].u_mem.u_ram/rd_out[9] -> u_linkmgr.g_link[0].u_mem.u_ram/addr_in[2]
    -210.4  u_linkmgr.g_list[0].u_list.head_q[10] -> u_linkmgr.g_list[0].u_list.count_q[11]
    -197.6  u_egress.cur_valid -> u_egress.cur_valid
    -196.4  u_harq.hw_pid_q[5] -> u_harq.hw_clear
    -191.1  u_linkmgr.free_count_q[1] -> u_linkmgr.free_count_q[12]

TNS doubled while WNS improved: the repair after placement spreads its work
differently, and the list count and free-count adders now carry the head
check's result. The walk loop from memory 14 to memory 0 crosses the whole
cluster (about 130 um); the loop cannot close at one cycle unless the
cluster is made tighter or the loop's fan-out to 16 memories is cut. That is
the plan's stated risk, and the two-cycle fallback that the second review
found too slow for 40-byte PDUs is not taken. It stays open with its figure.

The floorplan check first reported broken scan chains on this database: repair
had put clock inverters (``CKINVDCx20``) on scan paths, which the check did not
follow. With those followed, 24 chains of 1,064 or 1,065 flops cover all
25,542 flops.
