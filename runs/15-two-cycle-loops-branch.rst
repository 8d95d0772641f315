Run 15: two-cycle link loops (branch)
=====================================

Run 15 places the two-cycle walk loops of commits 6e394b8, b07f87c, 439dd3a
and 34e4aa7 with the flow merged from main at 13999d2 (outline at 45%
utilization, scan chains ending under their pins, clock tree and route
stages after placement, of which only placement ran here). A walker now
registers the next pointer and a hint from the macro pins and reads from
those registers through each memory's arbitration, so no path runs from one
link macro's pins to another's address in one cycle. The hint is the link
manager's guess at the cell after next, and it keeps one walk read a cycle
inside a chain (microarchitecture, link manager walks). The free lists stay
at eight, because their pops already run from registers.

To tell the new flow from the new RTL, 15a places run 14's RTL (commit
13999d2) with the new flow. 15b is commit b07f87c, and 15c commit 439dd3a,
which only adds one registered splice-count flag per list and simulates the
same cycle for cycle. 15d, commit 34e4aa7, is the decisive one: the walker
keeps a cell taken from the pins in the registers the pins load anyway and
picks it with a two-bit source register, so no multiplexer sits between the
pins and the next read. It too simulates the same cycle for cycle. A first
placement of 6e394b8, before the walker's request came from flops, ended at
-244 ps and -134.1 ns and is not kept as a run of its own.

=============================================== ======== ======== ======== ========
Figure                                          15a      15b      15c      15d
=============================================== ======== ======== ======== ========
Setup WNS, slow corner (ps)                     -208     -157     -263     -124
Setup TNS (ns)                                  -38.3    -25.4    -46.1    -89.9
Failing endpoints                               785      633      843      1,927
Link manager endpoints failing                  532      455      447      729
Their TNS (ns)                                  -31.6    -17.6    -26.4    -31.2
Worst link manager endpoint (ps)                -208     -157     -263     -117
Link ``rd_out`` to link ``addr_in`` (ps)        -67      met      met      met
Link ``rd_out`` to a walker register (ps)       -52      -73      -263     -63
Walker register to link ``addr_in`` (ps)        -105     met      -126     -76
Free list register to link ``addr_in`` (ps)     -120     -77      -146     -46
Synthesized cells                               122,167           128,819  128,572
Cells after placement                           146,488  151,920  154,045  156,243
Utilization                                     45.96%   45.85%   45.93%   46.04%
Hold WNS, ideal clocks (ps)                     +6.7     +4.8     +5.5     +2.5
=============================================== ======== ======== ======== ========

The new flow alone changed the picture that run 14 left. With the larger
outline the single-cycle loop of 15a misses by 67 ps, not 195 ps, close to
the issue's bar of -41 ps. The two-cycle loop removes that path, and in 15b
the register-to-address half meets timing while the pins-to-register half
misses by 73 ps::

    -72.7  u_linkmgr.g_link[0].u_mem.u_ram/rd_out[8] -> u_linkmgr.g_walker[1].u_walker.next_sel_q[8]
    -93.2  u_linkmgr.add_list_q[2] -> u_linkmgr.g_walker[1].u_walker.next_sel_q[13]

The second line is the grant: a list request decides the walk ring at the
memory, and the grant travels back across the cluster to the walker's next
read register. 15c, with logic that differs only in where one flag is
decoded, ends 105 ps worse at -263 ps, and its worst path is the same kind
of pins-to-register path. There the walker's pointer compare and load
multiplexer were placed on opposite sides of the cluster, so the path
crosses it three times (rd_out at 240 ps, the select at 523 ps, the
compare at 717 ps, the multiplexer at 1,012 ps). 15d takes that multiplexer
off the pins. Its worst path is now outside the link manager, and the two
halves of the loop miss by 63 and 76 ps::

    -62.7  u_linkmgr.g_link[14].u_mem.u_ram/rd_out[10] -> u_linkmgr.g_walker[1].u_walker.next_q
    -75.6  u_linkmgr.g_walker[0].u_walker.next_from_q[0] -> u_linkmgr.g_link[3].u_mem.u_ram/addr_in[5]

In the first, the data reaches the select at 459 ps after 220 ps of wire from
memory 14, and the hint check and the walker's control take it to 821 ps. In
the second, the source register and the cell multiplexer sit 120 um from the
memory's arbitration. 15d's TNS is the largest of the four because 659
endpoints inside enqueue fail at up to -86 ps (63 at up to -47 ps in 15a, one
or none in 15b and 15c), and enqueue is unchanged. Placements of this block
spread by about 100 ps for changes that do not alter the logic, so one
placement of each design does not settle whether the two-cycle loop beats the
single-cycle loop under the new flow. Neither half of the loop meets the
issue's bar of -41 ps yet. The walker serves all 16 memories, and its select,
hint check and registers now need to be placed together near the cluster's
centre.

Bench figures with the simulator at seed 1, before (13999d2) and after
(34e4aa7, the same as 439dd3a). Latencies are unchanged, and the assembly
figure gained from the walker's deeper FIFO. Egress on 40-byte PDUs is lower,
because the engine reads a queue of interleaved 2-cell PDUs with about one
lost cycle at every PDU join, where the hint names the PDU enqueued next
rather than the next PDU of the queue.

==================================== ========== ==========
Figure                               Before     After
==================================== ========== ==========
Workload ingress (bytes a cycle)     15.99      15.99
Workload egress                      15.99      15.97
Workload assembly                    23.10      23.36
short40 ingress                      15.93      15.96
short40 egress                       15.95      13.41
short40 assembly                     23.81      22.80
Retransmission latency (cycles)      9          9
ACK to allocation (cycles)           6          6
==================================== ========== ==========

The short40 egress figure of run 14's RTL also moves with the seed (14.37 at
seed 2, 15.95 at seed 3, 13.63 in the sign-off bench), while the two-cycle
RTL of 6e394b8 gave 13.53 and 13.65 at seeds 2 and 3.

The sign-off bench's ``review`` failure ("second review 4: 3841 cells queued
with the floor at 256") is in the bench, not the RTL. A debug copy of the
bench built with Verilator on run 14's RTL shows the ingress buffer holding
two beats at the floor, the second with ``ing_tlast``. The bench counts a PDU
as holding all its cells once its last beat is accepted at the port, but
enqueue may not take the cell those two beats need while the pool is at the
floor, so the model counts one cell more than the block holds. The simulator
passed at seeds 1 to 4 because there its random stream stops ingress between
two PDUs. The Verilator run of the two-cycle RTL passes as well, so the count
is still wrong, only not hit.

The sign-off bench in Verilator passes all ten runs on 439dd3a and again on
34e4aa7, both times with ingress 15.99, egress 15.97 and assembly 22.46 bytes
a cycle on the workload, short40 ingress 15.96, egress 15.99 and assembly
22.71, and latencies of 9 and 6 cycles.

Not run: routing and the stages after placement, the hold repair, the mutant
check and the early sign-off. The paths marked met were only read as absent
from the failing list, not measured.
