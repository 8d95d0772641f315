Run 19: link manager round
==========================

Run 19 adds the link manager round (commits a3b39a3 and 6f65953) to run 18's
RTL. Walk grants and link memory arbitration are decided from registered
state, each walker works out its own grant from its select and the memories'
open flags, each byte's parity is registered before the bytes are combined,
enqueue's take is the last multiplexer into the pool count, and the free
lists keep the head's bank decoded and both count sums ready ahead of the
pop. No port, latency or documented cycle count changed; the bench gives
retransmission latency 9 and ACK to allocation 6 as before.

=============================== ============== ===============
Figure                          Run 18         Run 19
=============================== ============== ===============
Setup WNS at placement (ps)     -201.6         -30.7
Setup TNS at placement (ns)     -141.3         -1.12
Failing endpoints               2,076          104
Link manager endpoints failing  864            55
Hold WNS at placement (ps)      +8.3           +8.2
Cells after placement           140,679        143,305
Utilization                     46.20%         46.32%
=============================== ============== ===============

Placed timing is within the specification's 5% of the period (-41 ps). The
worst paths left are enqueue's late take into the allocator's offer and spare
registers (-30.7 ps, 15 endpoints), a free list's FIFO flag to a link memory
address (-26.7 ps) and the refill match (-15.0 ps). Placement of this block
moves by up to about 100 ps from one netlist to the next, so the figure
belongs to this netlist; with the thread count and seed pinned it repeats
exactly.

With placed timing within its bound, RTL freeze is declared at commit 7367d76,
the RTL of this run: from there on an RTL change needs a reason from a
report, a review or a failing test.

After the tree the picture changes. The register clock arrivals spread from
489.5 to 686.2 ps (mean 540.1) at the slow corner, setup falls to -587 ps
and repair adds 9,962 hold buffers. Global routing then overflowed at the
top of the bank 2 and 3 channel, where about 3,600 nets must cross and the
router leaves about 30 tracks fewer. A smaller reserve on M4 to M7 alone
(20% instead of 25%) spread the overflow to 11% of the die, so it was not
kept. Global routing now goes on with the overflow, and the detailed router
stopped after 7 rounds with 2,980 markers, because the count no longer fell
fast enough (run 18 left 103).

The units round on branch h/units2 (commit 9fe02ba: egress port registers in
a placement region beside the east pins, one-hot row selects for the owned
bits, precomputed walk counters in egress and several smaller moves) placed
at -102.9 ps on its own, with every ``eg_tdata`` path met. It is not merged:
its two placements were not repeated on top of this round.

On the final layout the route check passes with its listed misses (2,980
router markers, extraction refused with 1,138 faults, so no extracted slack),
and the clock report gives, on estimates, an insertion delay of 745.9 ps and a
skew of 257.9 ps at the slow corner (445.4 and 155.1 ps at the fast one) with
9,972 hold cells. The final netlist is proved equal to the RTL in 40 s.
