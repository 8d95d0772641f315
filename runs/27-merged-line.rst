Runs 27, 28 and 30: the merged line at 56% and at 45%
=====================================================

These runs put together what runs 25 and 26 tried apart: the bank read
registers and the banks turned to face their read data to the middle band
(run 25), the Vt swaps on global routes and the ECO after routing (run 26),
and the two RTL fixes for feedback held in the feedback skid (commits
625ad78 and ab48065). Each went from synthesis to GDS at 8 threads with seed
1. Figures after routing are read on OpenROAD's extraction of the final DEF
(``final.spef``), because the router's extractor still refuses layouts with
its shorts.

============================== ============ ============ ============
Figure                         Run 27       Run 28       Run 30
============================== ============ ============ ============
RTL                            625ad78      ab48065      ab48065
Outline (um)                   461.7x307.8  461.7x307.8  516.8x344.5
Utilization, synthesized                    57.6%        45.9%
Setup at placement (ps)                     -181.9       -506.5
Setup on global routes (ps)    -464.4       -1,339.5     -506.1
After the Vt swaps (ps)        -371.5       -952.8       -295.6
Global-route overflow          21           2,157        4
Router markers, two calls      1,204, 955   462,525,     722, 549
                                            462,539
Setup routed, before ECO (ps)  -289.7       -635.7       -240.2
Slew / capacitance misses      430 / 2      1,352 / 33   487 / 8
Router markers after ECO       1,559        459,104      796
Setup, final (ps)              -304.0       -688.9       -280.2
Hold, final (ps)               +0.7         +0.4         +4.8
``clk`` skew SS / FF (ps)                   97.7 / 86.4  96.5 / 77.1
Hold cells                                  2,186        2,396
============================== ============ ============ ============

Run 27 routed at the specification's outline, but the router left 955
markers, two thirds of them at the descriptor tables' pin edges (x 80 to
120 um, y 120 to 200 um), mostly end-of-line and spacing on M4 against the
supply. Run 28 is the same flow on a netlist that differs only by the
retransmission fix, a few dozen cells, and its placement came out different
enough that global routing found 32% of the die over what detailed routing
can fill ("up to 150% near (164.2, 152.8) um"), with 2,157 tracks of
overflow, and the router gave up at 462,539 markers. So the 56% outline has
no margin: a small change of the netlist decides whether it routes at all.

Run 30 lays the same netlist out at the 45% outline of run 24. Global
routing has 4 tracks of overflow, the router leaves 549 markers, and setup
is -280.2 ps on the final layout, better than run 27 at 56%. Its first ECO
repaired hold only to a margin just under zero and left one end at
-0.2 ps, so the ECO now repairs to zero. That rerun, run 30b in these
figures, added 1,124 hold cells and 247 router markers and ended at
+4.8 ps. The flow keeps the 45% outline from here on, with the die area goal
and the utilization listed as misses, because no layout at 56% has routed.

The bank read data that ran -420 ps at SS on run 24 now has +498 ps or more
at every bank (``make macro_slack`` on run 30). The paths that miss are
elsewhere: the write data of banks 6, 7 and 13 to 15 (worst -96.9 ps), the
address of link memories 0 to 12 (worst -77.6 ps) and, at -280 ps, the link
manager paths below. Clock skew rose from 76 ps (run 26)
to 96.5 ps, because the turned banks now have their clock pins at the die
edges.

A second build of run 30's flow, from an empty stage cache in the main line's
own build folder, gave every figure above again to the digit (549 router
markers, 796 after the ECO, -280.2 ps, +4.8 ps, 2,396 hold cells). On that
build CI's layout chain passes with its listed misses: the floorplan check,
the early sign-off, the route check, the clock report, the equivalence proof
of the final netlist (46 s), the scan flush, the four-state reset, the BIST
runs on the final netlist (20,768 cycles, and the four planted faults found),
macro slack on the final extraction (33 of 504 negative) and the Vt share
(19.8% SLVT).

The sign-off slice on run 30 (``--only slack,electrical,ir``) found setup
-280.7 ps at SS in func and bist, on 2,240 of 67,492 endpoints, -16.6 ps at
TT on one endpoint, and none at FF. The worst path runs from
``u_linkmgr.write_word_q`` to ``stage_word_q`` through a BUFx2 that drives
55.6 fF of wire (287 ps in the next stage) and a BUFx4f that drives 49.9 fF
(221 ps). Buffers sized at placement for shorter wires are left that way,
because the ECO mends setup by Vt swaps alone. Output setup misses by
168.7 ps at ``eg_tdata[10]`` (25 of 207 outputs). Hold is met in func and
bist at every corner, and misses by 9.4 to 18.1 ps in shift mode on the path
from ``rst_n`` to the core reset synchronizer, which the flow's repairs,
working on the functional constraints, do not see. Slew is over the limit at
236 pins at SS (worst 865 ps against 320, at the input of an ECO buffer), and
capacitance and fanout are met. The static drop passes on both rails,
2.44% on VDD and 2.51% on VSS against 3% (run 24: 3.245% on VSS), so its
open item is removed.

Not checked here: the whole sign-off, and the sign-off's drc, lvs and
routing checks on any of these layouts. Run 28's layout was not kept.
