Runs 57 to 59: RTL mends seen at the ports, laid out once
=========================================================

Nine faults were found at the ports of the RTL of run 56 (commit c1db358):
two hangs, a BIST start that never ended, assembly stopped by a stream of
short PDUs, HARQ ownership taken at the entry write instead of at the first
egress beat, a core reset in mid-PDU, and four rates. Each was mended at its
cause, and each has a bench case that fails on the RTL of c1db358 and passes
after the mend. The bench also runs at five engines now (``make
bench_engines``, in CI). The merged RTL was laid out as run 57 (without the
bearer look-ahead), run 58 (the whole set, commit c209019) and run 59 (the
same with the link region changed, the new main line).

RTL mends
---------

=================================== ==================================================== =====================
Fault                               Cause and mend                                        Bench case (run)
=================================== ==================================================== =====================
A covered grant stalls, and a       idle allocators parked cells in their offer and       ``pool`` (corners),
padding block at the reset floor    spare registers that no other allocator could take.   ``latency`` floor 0
hangs the block                     An engine is now refilled only while its block is
                                    owed cells, and enqueue's cells are lent to an
                                    engine once the lists are empty
BIST start never ends while a       the quiesce waited for units that waited for cells.   ``bist_wait`` (bist)
grant or ingress waits for cells    A unit that waits only for cells counts as idle, and
                                    the flush comes before the march and resets the
                                    engines
One-cell PDUs stop every engine     the descriptor pipeline picked appends first. Opens,  ``short_stream``
                                    closes and status reads now share a fair pick that    (corners)
                                    alternates with appends
Ownership at the entry write        the engine posted the entry write and the egress      ``ownership`` (harq)
                                    request together. The process is now owned from the
                                    cycle in which egress presents the first beat, and
                                    the engine posts to egress once its entry is taken
Core reset in mid-PDU               ingress lost its PDU state in the reset. The rest of  ``reset_cut`` (resets)
                                    a cut PDU is now discarded up to ``ing_tlast``
Back-to-back retransmissions close  the HARQ intake counted the retransmission that       ``ownership`` (harq)
the grant port                      egress took in the same cycle
Egress below one beat a cycle on    the next block was loaded only after the last read    ``egress_new``
small ready blocks                  of the current one. Its head read is now loaded       (latency),
                                    behind the last read, and the queue head is walked    ``egress_retx`` (harq)
                                    ahead
40-byte PDUs over bearers           wrong hints at joins (147 of about 195 joins in an    ``bearers``,
assemble at 12.3 bytes a cycle      8,192-byte block) and a bearer switch of about 21     ``lookahead``
                                    cycles. Each append now rewrites the hint before
                                    the old tail, and the engine opens and walks the
                                    next bearer while the current one runs
Ingress at 0.86 to 0.92 beats a     rotating ranks let five engines drain the prefetch    ``pool`` (corners)
cycle with five engines             heads. Enqueue now ranks first and keeps the first
                                    two heads while three or more lists hold cells
=================================== ==================================================== =====================

The five-engine workload test hung in its built-egress fill, which sent PDUs
to six UEs until the pool sat at the reserve floor of 1,280 cells. The
testbench now drains the queues first and counts each PDU once it is
accepted.

Before and after, in the simulator at one engine except the last row, which
is at five:

=========================================== ============ ============
Figure                                      c1db358      c209019
=========================================== ============ ============
8,192-byte block, 256 cells at the floor    not sent     820 cycles
Grant of 10 cells at ``FREE_COUNT`` 10       not sent     82 cycles
``FREE_COUNT`` at floor 0 with ingress on   2            0
BIST while a grant waits for cells          not done     20,770 cycles
2,000-byte block beside one-cell PDUs       none in      235 cycles
                                            4,000 cycles
Six retransmissions, egress idle            7 edges      6 edges
Egress, eight ready 33-byte blocks          0.63 beats   1.00 beats
Assembly, 40-byte PDUs over four bearers    12.3 B       17.1 B
Slot of four 8,192-byte grants (egress)     0.825 beats  0.999 beats
Egress under full 40-byte ingress           8.2 B        12.9 B
Ingress beside five busy engines, 40-byte   0.77 beats   0.989 beats
=========================================== ============ ============

The last row misses the 0.99 that the pool case expects by 0.001 and stays a
listed miss (``bench_engines.corners``). The stalls left are appends that
wait behind the engines' queue opens and closes in the descriptor pipeline.

The sign-off command's bench check on commit c209019 passes every run,
with retransmission latency 9 and ACK to allocation 6 cycles, workload
ingress 15.979, egress 15.989 and assembly 25.547 bytes a cycle, and BIST
22,790 cycles. On commit 7f0668b, before the look-ahead, its workload read
14.649 bytes a cycle at egress, under the 15.84 goal: the scheduler keeps
four new grants outstanding, and in that stimulus one 12,288-byte block was
built while egress had drained the rest. The figure depends on how the
scheduler's draws fall, and it is not a measure of the egress unit
(24,576 bytes in 1,536 cycles over built blocks in every run).

Layout
------

The mends added 15,500 synthesized cells (138,200 to 153,707), 3,639 of them
registers, and 2,500 of those are the link manager's table of recent tails.
Runs 57 and 58 went through the flow of run 56 unchanged.

=========================== ============ ============ ============ ============
Figure                      Run 56       Run 57       Run 58       Run 59
=========================== ============ ============ ============ ============
Setup on global routes      -180.9 ps    -238.6 ps    -231.8 ps    -123.3 ps
After the repair there      -99.6 ps     -121.5 ps    -213.3 ps    -103.2 ps
Overflow after the repair   0            53           449          0
Router markers, first       194          1,042        (stopped)    648
Router markers, final       61           (stopped)                 202
Setup, final extraction     +3.6 ps                                -33.1 ps
Hold, final extraction      +7.2 ps                                +7.8 ps
Insertion delay at SS       332.8 ps                               399.1 ps
Skew at SS / FF             46.6 / 50.3                            50.3 / 57.4
Hold cells                  1,727                                  1,879
=========================== ============ ============ ============ ============

Run 58's global routes overflowed by 449 tracks, all along the link
region's west edge (x 160 to 180 um, y 200 to 260 um), and the repair there
ended at -213.3 ps, so the run was stopped before detailed routing. The flow
puts every register of the link manager into the region around the link
memories, and the region held 14,329 cells against 11,573 in run 56. The
2,500 flops of the table of recent tails work a cycle off the walk loop, so
run 59 leaves them out of the region (11,833 cells). Its global routes then
had no overflow, and the repair there ended at -103.2 ps, about where run 56
stood. Run 57 had been stopped in its ECO to make room for run 58.

Run 59's final layout misses setup by 33.1 ps at SS on the flow's extraction
of the final DEF, against +3.6 ps for run 56. Its worst paths on global routes
are the crossbar's read return from the banks' read registers and the link
manager's write staging, as in run 56, each with more cells on its way. The
tree's insertion delay rose to 399.1 ps, over the 380 ps limit: the tree
came out one level deeper after the placement moved, which runs 51 to 55
showed for every placement change and whose cause has not been found. 162
of the 202 router markers are at the north mouth of the channel of banks 2
and 3, where the link region's north-west corner meets it (run 56: 24 of
61 there). No further layout run fitted in the session.

Whole sign-off of run 59
------------------------

The sign-off command ran every check on run 59's layout with the RTL and
bench of commit aa727c9 (``signoff run signoff/fundao_qm.toml -j 6
--record``, beside the netlist checks and the views). Its lines:

=========== ======== ============ =============================================
Check       Verdict  Items        Figures and misses
=========== ======== ============ =============================================
lock        PASS     2 of 2
size        PASS     2 of 2
design      PASS     14 of 14
structure   PASS     7 of 7       the listed lockup latch and unread inputs
grid        PASS     7 of 7
placement   PASS     4 of 4
equiv       PASS     6 of 6
rtl         PASS     7 of 7
bench       PASS     16 of 16     retransmission 9, ACK 6, egress 15.99 B,
                                  BIST 22,790 cycles
coverage    PASS     3 of 3       (99.46% and 97.96% on the bench of c209019)
gatesim     PASS     24 of 24
crossings   PASS     5 of 5
lvs         OPEN     6 of 7       35 shorts
power       PASS     4 of 4
electrical  OPEN     13 of 19     slew: 27 pins at SS, 1 at TT, in each mode
parasitics  PASS     3 of 3
slack       OPEN     52 of 54     setup -29.8 ps at SS in func and bist, 98
                                  endpoints (``u_xbar.return_sel_q[11]`` to
                                  ``u_xbar.rd_resp_data[26]``)
corners     PASS     14 of 14
mutants     PASS     2 of 2       27 of 30, 18 of 20, the five argued survivors
macros      PASS     19 of 19
drc         FAIL     3 of 12      M7.W.2 194, V0.M1.AUX.3 1 (listed); M4.S.2
                                  12, M5.S.2 4, M6.S.2 8, V1.S.3 1, V4, V5 and
                                  V6 spacing 1, 2 and 1, at the router's
                                  markers, not yet listed when it ran
routing     running               one tile of the router's checker done
ir          running
clocks      running               also sdc, constrained, exceptions, goals
=========== ======== ============ =============================================

A second whole run on the same layout (``-j 10 --record``, next session)
printed the same figures for every check above and went further: drc OPEN
with every rule listed, macros, ir, exceptions, constrained, clocks (24 of
24) and sdc (30 of 30) PASS. After 4 h 6 min, with only routing and goals
left, the machine ran out of memory when a routing slice of run 61b was
started beside it. The kernel stopped both runs for memory (exit 137), so this run
also gave no verdict and wrote no record. The router's checker had waited
3 h 7 min for a job slot before its first tile ran, and each of the two
routing checks held about 12 GB.

The run was left running when the session had to land, after 2 h 50 min,
with its timing audits at SS still going, so it gave no verdict and wrote no
record. The lvs, electrical, slack and drc lines above were read as the run
printed them. The drc rules at the router's markers are listed since, and
the listed rows of the routing and clocks checks still name whole checks,
because the run had not named their items.
