Run 14: walk loop and link manager paths (branch)
=================================================

This run and run 15 were made on the link manager's own branch, while the
first full pass (run 13) went ahead on run 11's RTL. Their RTL is kept in the
history of main by a merge that takes none of its files (see the run table),
so the next pass can take it up.

Run 14 repeats run 11's flow on the link manager of commit a43ceeb. The walk
loop keeps one cycle, but everything that run 11 showed around it now comes
from registers: the walkers claim a continuation from registers, the row from
the macro pins meets a per-memory AND-OR and then an OR placed after the BIST
collar's multiplexer, and every memory keeps its own copies of the
initialization and traffic flags. Off the loop, the free lists take their new
head from the memory's output register a cycle later (a list pops every third
cycle), a list read is checked against a per-memory pending-write flag, the
list count compares are registered, each allocator has a spare behind its
offer so that ``alloc_take`` no longer reaches the prefetch FIFOs, and the pool
and list counts use a carry-save and prefix adder in place of the ripple of
full adders that synthesis had built.

=============================================== ========== ==========
Figure                                          11         14
=============================================== ========== ==========
Setup WNS, slow corner (ps)                     -215       -329
Setup TNS (ns)                                  -192.3     -154.5
Failing endpoints                               1,932      1,584
Link manager endpoints failing                  1,456      948
Their TNS (ns)                                  -155.3     -98.5
Worst link manager path (ps)                    -215       -232
Walk loop, link ``rd_out`` to ``addr_in`` (ps)  -215       -195
Synthesized cells                               123,653    122,167
Cells after placement                           152,139    149,800
Utilization                                     57.25%     57.84%
SLVT share of cells                             17.1%      17.3%
Hold WNS, ideal clocks (ps)                     +3.6       +1.9
=============================================== ========== ==========

The worst path is now in egress, outside the link manager, and the repair
again stopped early on it (the repair judged the target out of reach), which costs every other path some
repair. The link manager's worst paths are the loop itself::

    -232.4  u_linkmgr.g_link[8].u_mem.u_ram/rd_out[11] -> u_linkmgr.g_walker[1].u_walker.retry_q
    -231.6  u_linkmgr.stage_valid_q[14] -> u_linkmgr.stage_word_q[228]
    -229.1  u_linkmgr.g_list[7].u_list.skip_q -> u_linkmgr.g_link[10].u_mem.u_ram/addr_in[5]
    -195.1  u_linkmgr.g_link[8].u_mem.u_ram/rd_out[11] -> u_linkmgr.g_link[3].u_mem.u_ram/addr_in[6]

On the loop path from memory 8 to memory 3 the read data leaves the pins at
240 ps and reaches the walker's pointer select at 542 ps, because the select
sits at the north-east corner of the cluster and the wire goes round the
macros. The select, bank decode and claim take until 747 ps, and the
per-memory AND-OR, which synthesis built as three gates, ends at 914 ps. So
with the logic taken out, the loop still misses by about 200 ps, most of it
wire across the cluster, and the plan's two-cycle fallback is the remaining
way to close it. It has not been started.

The next paths are the registered side of the memory arbitration (list and
retry requests to ``addr_in``), the write issue into the stages, the walkers'
pending-write check (``raw_ptr_q`` to ``data_hit_q``, -187 ps) and the HARQ
splice into the list heads (-117 ps).

A first placement of commit abc330f, before the per-memory pending-write flag,
ended at -475 ps on a list head compared against every write slot. The repair
stopped early on that path too, and the whole design came out worse (TNS
-496 ns), so it is not recorded as a run of its own.

Bench figures with the simulator at seed 1 on commit a43ceeb, against run 11's
RTL: workload ingress 15.99 (15.98), egress 15.99 (15.99), assembly 23.1
(23.3) bytes a cycle; short40 ingress 15.93 (15.97), egress 15.95 (14.50),
assembly 23.8 (23.9); retransmission latency 9 and ACK to allocation 6
cycles, unchanged. The sign-off bench in Verilator on the same commit passes
nine of the ten runs and fails ``review``: "second review 4: 3841 cells queued
with the floor at 256", one cell over the floor after the BIST case. The
simulator passes that run at seeds 1 to 3, and run 11's RTL passes it there
too. Whether the RTL or the bench's accounting of the cut PDU is at fault is
not known yet. The mutant check and the early sign-off were not run.
