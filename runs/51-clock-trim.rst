Runs 51 to 56: early clock branches, and the whole sign-off of run 49
=====================================================================

Run 49, the main line of the last landing, met setup and hold in its
sign-off slice but missed the 60 ps skew limit (68.1 ps at SS, 62.3 ps at
FF), had 28 pins over the slew limit at SS and 98 router markers, and its
whole sign-off had not been run. This session ran the whole sign-off on run
49's layout and, beside it, runs 51 to 56 at 8 threads on run 49's netlist
and outline. Runs 52, 53 and 56 reuse run 49's placement, and run 56 is the
new main line.

Whole sign-off of run 49
------------------------

The sign-off command ran every check on run 49's layout with the bench of
commit 9df7fa0 (``signoff run signoff/fundao_qm.toml -j 6 --record``, 8,551
seconds). The testbench now compiles in minutes (verification chapter), so
the bench, mutant, coverage and gate-level checks fitted in the run. Every
check's line:

=========== ======== ============ =============================================
Check       Verdict  Items        Figures and misses
=========== ======== ============ =============================================
lock        PASS     2 of 2
size        PASS     2 of 2       138,158 synthesized cells
design      PASS     14 of 14
structure   PASS     7 of 7       the listed lockup latch and unread inputs
bench       PASS     16 of 16     every figure as before
equiv       PASS     6 of 6       with scan_en and test_mode at 0
grid        PASS     7 of 7
rtl         PASS     7 of 7       2 of 99,226 points rest on 20,000 random
                                  cycles (HARQ tables' ``wd_in[38]``)
placement   PASS     4 of 4
coverage    PASS     3 of 3       99.53% of lines, 98.06% of branches
crossings   PASS     5 of 5
lvs         OPEN     6 of 7       22 shorts
gatesim     PASS     24 of 24
power       PASS     4 of 4       240.9 mW, 161.8 of it the macros' stated
                                  figures (estimates)
electrical  OPEN     13 of 19     slew: 28 pins over at SS, 2 at TT, in each
                                  mode
parasitics  FAIL     3 of 4       0 of 186,861 nets open; the open-items row
                                  had nothing under it (removed since)
slack       PASS     54 of 54     setup +1.8 ps (SS, func and bist), hold
                                  +5.9 ps (FF)
corners     PASS     14 of 14
mutants     PASS     2 of 2       27 of 30, 18 of 20 in control logic
drc         OPEN     3 of 5       M7.W.2: 186, V0.M1.AUX.3: 2 (364 of 1,820
                                  windows drawn)
ir          PASS     2 of 2       2.42% on VDD, 2.62% on VSS
macros      PASS     19 of 19
exceptions  PASS     3 of 3
constrained PASS     26 of 26
clocks      PASS     24 of 24     skew 57.3 ps, port skew met
sdc         PASS     30 of 30
routing     OPEN     4 of 28      the router's markers
goals       OPEN     7 of 8       die area 178,041 um2 against 143,100
frozen,     N/A
rebuilt,
antenna,
levels,
faults,
record
=========== ======== ============ =============================================

The verdict was ``SIGNOFF FAIL``: 22 passed, parasitics failed, routing,
drc, lvs, electrical and goals open. Setup, hold, IR drop, the clock checks,
mutants and coverage all pass on this layout. What is left is the router's
markers (routing, lvs and part of drc), the slew misses, the die area, and a
rule outside the router's markers: the M7 width. The 186 M7.W.2 markers lie
on the rows of the M6 straps (232.2 and 275.4 um are 5.4 um plus multiples
of 10.8). The via stacks from M6 to the 1.6 um M9 straps leave pads on M7
that are 1.31 and 1.39 um wide in run 49's floorplan, where the deck allows
0.64 um. The two V0.M1.AUX.3 markers were not traced. The figures are in
``runs/signoff.csv``.

Run 51: barred cells in the repair after placement only
-------------------------------------------------------

Run 50 had set the barred cells in the floorplan's repair and in the repair
after placement, and its tree came out about 50 ps later than run 49's. Run
51 set them in the repair after placement alone, where run 49 had gained
most of its 40,889 cells of the barred xp sizes. It placed at -88.5 ps (run
49: -24.4 ps), its tree came out later again (mean register arrival 333.2
ps after the tree stage, against 292.0 ps), the router left 854 and 426
markers after its two calls, and the final layout had 391.2 ps of
insertion, 101.1 ps of skew at SS and -35.7 ps of setup on the repair's
parasitics. It was not kept.

Runs 52 and 53: early branches held back after the tree stage
-------------------------------------------------------------

Late arrivals at every clock pin of run 49's final layout, read on the
flow's extraction at SS, showed where its 68.1 ps came from. The registers
lay between 268.5 and 331.7 ps around a mean of 307.0. Only four sat below
280 ps, all under one leaf (``clkbuf_leaf_661_clk``: link 4's command
register and two walkers), and the latest were link 11's read registers
under their clock gate. The earliest sinks were macros: link memory 10 at
263.6 ps, descriptor table 5 at 263.7 and HARQ table 0 at 265.4, some 42 ps
ahead of the mean where 22 ps was aimed at. Against the flow's own figures
after the tree stage, these macros came out 5 to 15 ps earlier still on the
final layout, while the register mean stayed within 1 ps.

Run 52 added a step at the end of the tree stage (``flow/clock_trim.tcl``):
a clock net whose earliest pin lies more than a floor ahead of its target
gets a buffer between its driver and its pins, of the size that lands
nearest the target between the floor and a ceiling. Registers aim at the
mean less 7 ps with a floor of 14, macros at their offset. With the macros'
offset at 18 ps, only macros already over 25 ps ahead were held back, and
those that came out earliest on the final layout were not among them. Run
53 set the macros' offset to 8 ps, so that a macro over 15 ps ahead is held
back, and the step buffered 14 macro clock nets and 8 register leaves.

Run 53's routed repair ended at -0.7 ps on its own parasitics, where the
final extraction read -11.4 ps, so the repair was given a setup margin of
10 ps as it has for hold (run 53b). It then stopped at +3.1 ps, and the
final extraction read -5.9 ps on two registers of bank 15's row select,
captured by a leaf that the step had left alone. The extra rounds for
narrow misses (run 53c) ended at the same +3.1 ps, took longer, and were
taken out again.

============================== ========== ========== ========== ==========
Figure                         Run 49     Run 52     Run 53     Run 53b
============================== ========== ========== ========== ==========
Router markers, two calls      1,087, 387 804, 804   770, 382   770, 382
Final setup on final.spef (ps) +2.5       -1.8       -11.4      -5.9
Final hold (ps)                +5.8       +7.2       +8.2       +6.4
Router markers, final          98         510        124        87
Skew SS / FF (ps)              68.1/62.3  69.4/63.5  52.4/51.4  52.4/51.3
Insertion, SS (ps)             331.7      332.5      331.1      331.1
Hold cells                     1,740      1,720      1,730      1,728
============================== ========== ========== ========== ==========

Run 53b meets the skew limit at both corners and has fewer markers, but
misses setup by 5.9 ps on the flow's extraction where run 49 meets it. It
stays on branch ``h/run53`` (commit 6b964fd, in main's history).

Run 56: registers held back from 12 ps
--------------------------------------

Run 56 is run 53b with the floor at 12 ps, so that register leaves more than
12 ps ahead of the mean and macros more than 14 ps ahead of their target are
held back. The step buffered 15 macro clock nets and 25 register leaves,
most of them the banks' read registers (leaves 192 to 218). The leaf that
captured run 53b's failing row selects was not among them, but the tree and
the routes came out differently, and the routed repair ended at +9.1 ps on
its own parasitics:

============================== ========== ========== ==========
Figure                         Run 49     Run 53b    Run 56
============================== ========== ========== ==========
Global routes before repair    -174.4     -209.6     -180.9
(ps)
Router markers, two calls      1,087, 387 770, 382   847, 194
Final setup on final.spef (ps) +2.5       -5.9       +3.6
Final hold (ps)                +5.8       +6.4       +7.2
Router markers, final (shorts) 98 (27)    87         61 (4)
Skew SS / FF (ps)              68.1/62.3  52.4/51.3  46.6/50.3
Insertion, SS (ps)             331.7      331.1      332.8
Hold cells                     1,740      1,728      1,727
============================== ========== ========== ==========

Of run 56's 61 markers, 24 stand at the north mouth of the channel between
banks 2 and 3 and most of the rest at the link memories and descriptor
tables. Run 56 is the main line from commit 17d8f0f on: the flow's files
equal its branch's, and the build was settled with the SPEF rule of commit
421eca2, which reran the repair on global routes and the routed repair with
byte-equal databases.

Two sign-off slices ran on run 56's layout. The first (slack, electrical,
clocks and parasitics, four jobs) passed slack with 54 of 54 items (setup
+3.1 ps at SS in func and bist, hold +7.5 ps at FF) and parasitics with 3 of
3, and left electrical open with 29 pins over the slew limit at SS (worst
446 ps at u_xbar.return_sel_q[113] SE, the scan enable branch of run 49)
and 1 at TT. The second (routing, lvs and drc, three jobs) found the
router's 4 shorts in lvs. Its routing and drc checks did not finish: the
sign-off process was killed by the kernel for want of memory while drc's
windows ran beside the first slice. The first slice's clocks check had not
ended 100 minutes after it started, when this record was written, so
neither is on record for run 56.

Run 54: the link region's west edge
-----------------------------------

Run 52's 510 markers stood mostly at the link region's north-west corner
(162.5, 249.6 um), under the mouth of the channel between banks 2 and 3,
where run 49's 37 had stood as well. Run 54 drew the region's west edge 12
um from the link memories instead of 30, clear of that mouth. The markers
moved away from it (10 left there), but the placement changed and the tree
came out about 50 ps later, as in runs 50 and 51: 404.4 ps of insertion,
-16.4 ps of setup and 127 markers. It was not kept.

Run 55: two via columns in the grid's stacks
--------------------------------------------

Run 55 is run 53b with the stacks from M6 to M9 held to two via columns,
which makes their M7 pads 0.37 and 0.63 um wide in the floorplan (1,576
pads over 0.64 um before, none after). The grid change moved the placement
through the router's estimates, and the tree came out later again: 399.1 ps
of insertion, 74.6 ps of skew at SS, -29.1 ps of setup, 411 markers and
2,862 hold cells. It was not kept. In runs 50, 51, 54 and 55 every change
to the placement gave a tree about 50 ps deeper. Why the tree builder turns
to more levels was not looked into, and it is the next thing to find before
either change can go in.

Not run
-------

``make power`` reads the placed database unless it is given the final one.
Left so on run 56 it printed ``PASS`` with 3,886.6 mW at SS, read on a
placement with no clock tree, a figure of no use; with the final database
and SPEF it read 116.2 mW. The check does not refuse the placed database.

The sign-off was not run on runs 51 to 55. The drc check draws 364 of the
die's 1,820 windows, so markers outside them are not counted.
