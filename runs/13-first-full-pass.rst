Run 13: first full pass
=======================

Run 13 takes run 11's RTL (``NUM_ENGINES`` = 1) through every stage once, at
the 45% outline that run 12 chose: synthesis, floorplan, placement with
repair, the clock tree with early macro clocks, global and detailed routing,
fill, the final netlist and DEF, and the GDS. The flow is that of commit
021e54d, and the sign-off run was made on its result. The pass is dirty on
purpose, so that every check has run on the real design.

Clock tree
----------

The tree builder makes the register trees (bounded at 35 ps of skew). The
hook then moves each bank, descriptor and HARQ table's clock gate up its
branch until the macro clock pin comes 22 ps ahead of the mean register
arrival, copying a gate that also clocks registers, and hangs all 16 link
memories on one branch of their own, so that the walk loop sees no skew from
one link memory to the next. The first try let setup repair touch the tree:
it sized a BUFx12f of the trunk down to a BUFx3 (344 ps on one stage), the
mean register arrival rose from 315 to 402 ps and hold repair added 30,024
buffers. With the tree cells kept from repair, the figures at placement
estimates were:

======================================== =================
Figure                                   Run 13
======================================== =================
Register clock arrival (mean, min, max)  324, 304, 454 ps
Macro clock offsets, banks and tables    -31 to -9 ps
Link memory branch                       293.2 ps (target 293.4)
Hold buffers after the tree              4,410
Setup WNS after the tree's repair        -290 ps
======================================== =================

The register tree itself spreads over 150 ps. The builder reports a skew of
178 ps, most of it between the branches behind the clock gates and the free
ones, and the clock report on the final layout (placement estimates, since
extraction was refused, see below) reads 258 to 511 ps of late arrival at
the slow corner. Insertion and skew both miss their targets.

Routing
-------

Global routing without repair ended with 23,765 tracks of overflow, 3.4% of
the die above what detailed routing can fill, tightest at (179, 318) um.
Repair after global routing (buffering 4,232 long nets) raised the overflow
to 51,125 tracks and stopped the incremental route, so the first pass runs
without it. Setup on global-route parasitics was -851 ps (TNS -1,281 ns): the
detours around the hot spots are long and nothing buffered them.

Detailed routing stopped itself after 18 rounds and 52 minutes, at 1,636
markers, because the count no longer fell (1,245 to 1,339 over the last 16
passes). The flow's own step then stopped without saving, so the step was
rewritten to save the database either way. Every signal net has wires::

    Lef58EolKeepOut 459   Lef58SpacingEndOfLine 353   Short 296
    Metal Spacing 248     Corner Spacing 118          DeadEnd 83
    Cut Spacing 66        Min Area 9                  Cut Short 2    Open 2

898 of the markers lie in one spot, x 140 to 210 um in the north bank row,
in and over the channel between banks 2 and 3. The nets there belong to the
crossbar's north return: ``north_data_q`` gathers 256 bits from each of the
eight north banks for each reader, and placement put that AND-OR and its
registers in one channel, so 2,048 wires converge on it. Another 635 lie
over the descriptor tables' west pair (x 90 to 135 um, y 110 to 230 um),
where the router named ``u_desc.g_table[4]`` as the block with the most wires
over it. The picture in the README marks them.

The final report's extractor refused the layout (493 faults, shorts between
nets), so the flow has no extracted timing of its own. The sign-off command
extracts for itself. The router's messages behind these figures are in
``tools/logs/first-full-pass.txt``.

Own checks on the final layout
------------------------------

=================== ============================================================
Check               Result on run 13
=================== ============================================================
Floorplan           aspect 1.5, keep-outs, pin sides, macro orientation, 24
                    chains of 1,064 or 1,065 flops pass; utilization 44.95%
                    against 56% is listed
Scan flush          PASS: 24 chains, 25,542 flops, flushed on the final netlist
Four-state reset    PASS: every control output known after reset
Vt share            PASS: SLVT 16.65% of cells (limit 35%)
Macro pin slack     all 42 macros timed, 83 of 210 pin groups negative
                    (placement estimates)
Route check         constraints, endpoints, macros, supplies and wiring pass;
                    1,636 router markers, extraction refused, slack unmeasured
Clock report        insertion 511 ps (limit 380) and skew 253 ps (limit 60) at
                    the slow corner, 4,417 hold cells, on placement estimates
=================== ============================================================

Sign-off
--------

The whole run (``signoff run -j 4``) started on the final DEF and GDS at 06:37
and had not finished when the pass was landed, 2 h 15 min later: the bench,
mutant and gate-level builds of this netlist compile one large file at a time.
What it had reported by then:

=========== =========================================================== 
Check       Result
=========== ===========================================================
lock, size  pass
design      pass (14 of 14)
bench       pass (15 of 15)
coverage    pass (3 of 3)
antenna     fails only on a stale open-item row (the kit has no rules)
grid        7 of 8; the eighth is a stale open-item row
placement   4 of 5; the fifth is a stale open-item row
structure   4 of 6: the scan lockup latch and the four ignored address
            bits were not allowed; both are now under ``[[allow]]``
crossings   4 of 6: the check takes ``u_clkrst.core_rst_q`` as stage 1
            of the ``rst_n`` synchronizer, feeding 733 flops besides
            stage 2
lvs         5 of 7: 199 shorts (one to VDD) and 2 opens of 160,817 nets
rtl         4 of 6: the 16 link memories' clock pins (and 2 more macro
            inputs) differ from the RTL, because the hook moved them to
            copied clock gates; 52 registers' next states undecided
gatesim     0 of 22: from seed 2 (random start) every run on the
            synthesized netlist finds the AXI4-Lite ready still high 5
            clk edges after ``rst_n`` fell between ``clk_cfg`` edges
=========== ===========================================================

The checks that this run had not reported were run again on the same layout
and RTL later that day, with ``--only`` and three cores (2 h 31 min). Their
results complete the pass's sign-off:

=========== ===========================================================
Check       Result
=========== ===========================================================
structure   7 of 8; the eighth is a stale open-item row
equiv       6 of 7 (final netlist equal to the synthesized one); the
            seventh is a stale open-item row
macros      19 of 20; the twentieth is a stale open-item row
power       4 of 5, 278 mW; the fifth is a stale open-item row
corners     14 of 15; the fifteenth is a stale open-item row
sdc         pass (30 of 30)
constrained pass (26 of 26)
exceptions  pass (3 of 3)
crossings   4 of 6, as in the whole run
electrical  0 of 19: at SS 2,593 pins over the slew limit (worst the
            bank clock gates' ``SE`` pins, 2.82 ns against 0.32) and 45
            pins over the capacitance limit (66.9 fF against 46.1)
parasitics  0 of 3: 2 of 160,415 loaded nets open
routing     3 of 42: 2 open nets and the router's markers by rule, most
            on M4 at x 106.4 um along the west descriptor tables
slack       39 of 54: setup -565 ps at SS (``u_xbar.return_sel_q`` to
            ``north_data_q``, 6,019 endpoints), hold -138 ps at FF
            (link memory ``rd_out`` to ``rd_data``, 2,807 endpoints)
clocks      15 of 24: port register skew 139 ps against 40.7 ps (371 of
            647 port registers), clock slew 71.7 ps at TT against 60
ir          0 of 2: static drop 4.86% on VDD and 4.90% on VSS at the
            link memories 10 and 11, against 3%
goals       0 of 7: the bench's figures are not measured in an
            ``--only`` run without the bench
=========== ===========================================================

DRC never reported: in the whole run the deck had finished 57 of its 364
windows, with the router's marker classes (misplaced vias on V5 under M6 in
the bank 2 and 3 channel, parallel-run spacing on M4 and M5) by far the most
frequent.

The copied clock gates are the likely reason why the equivalence proofs after
the clock tree give no answer too; the next pass should reach the early macro
clocks without copying a gate, or copy it in the RTL.

With the sign-off's extracted parasitics (SS and FF), the per-macro report
has 111 of 210 pin groups negative, against 83 on placement estimates.

CI
--

``make ci`` was run in parts on clean clones of this state: the bench, mutant
and coverage checks side by side took 34 minutes, and the layout chain, with
the flow's stages found unchanged in the shared build folder, 7 minutes. The
equivalence proof of the netlist after the clock tree also gave no answer
(exit 2), so the cause lies in the tree stage (copied clock gates, tree and
hold buffers); the placed netlist is proved.

Next
----

The routing hot spot needs the north and south return multiplexers spread
along the middle band (a region for ``u_xbar`` return logic, or a tree of
per-pair stages), and the register tree a balance between gated and free
branches. Timing on this RTL is far from closed; the branch rounds (runs 14
to 16) come first.
