Runs 45 to 50: estimates that forecast the extraction, and the clock branches
=============================================================================

Run 43, the main line of the last landing, missed setup by 82.6 ps on its
final layout and had 74.9 ps of clock skew. Its repairs worked on estimates
that were far from the routed layout: on global routes after the repairs the
flow read -157.3 ps and 53.4 ns of negative slack, while the same layout
after detailed routing read -94.6 ps and 9.8 ns on the router's extraction.
The router's estimates went by the layer values alone (its log says so at
every stage), because no stage had read the kit's extraction rules. Runs 45 to 50
ran at 8 threads on run 43's RTL and outline; runs 46 to 49 reuse run 45's
placement, whose inputs are the same.

Run 45: estimates from the extraction rules
-------------------------------------------

Every stage now loads its wire values from one file of the tools' folder,
which reads the platform's layer values and then the extraction rules, so
that the router's estimates forecast the extraction. On run 43's repaired
global routes the two estimates read:

============================== ============ ===========
Estimate on run 43's routes    Worst slack  TNS
============================== ============ ===========
Layer values (as run 43)       -155.5 ps    -53.0 ns
Extraction rules               -144.2 ps    -33.2 ns
============================== ============ ===========

Run 45 placed at -24.4 ps (run 43: -119.4), read -207.1 ps on global routes
before the repairs and -142.2 ps (27.1 ns) after them (run 43: -157.3 ps,
53.4 ns). The router left 903 markers after its first call and 382 after
its second. The routed repair then went on for 13 rounds where run 43's had
stopped after two, from -82.1 to -14.0 ps on its own parasitics. On the
final layout setup was -14.4 ps, hold +6.7 ps, 71 router markers, but the
clock report read 90.0 ps of skew at SS and 72.2 ps at FF, with 375.3 ps of
insertion. The routed repair's last message pointed to its setting for small gains,
which were all that was left.

Where the skew comes from
-------------------------

With the forecast, the arrival of every register clock pin read after the
tree stage came within 5 ps of the final layout's, but in the west of the
middle band (12 to 24 ps later after routing). So the late sinks were already
late at the tree stage. The tree builder reported its own skew as 21.4 ps
and the timer's as 65.6 ps. Reading the stage's own
clock offset reports showed where the difference arises: right after the
builder the registers spread over 21.6 ps (301.0 to 322.6 ps in run 48), and
after the early macro clocks over 52.4 ps. The macros' tap buffers walk up
to trunk nets, whose added load makes whole branches late. The latest sinks
on run 46's final layout were:

* the branches behind the register clock gates (the banks' read data
  registers, the link memories' registers), 20 to 35 ps after the free
  registers;
* ten leaves of the link manager's list registers under one late trunk net,
  about 30 ps late;
* descriptor tables 0, 3, 5, 6 and 7, whose tap had no tree net within its
  reach and was left on the gate's own net, 35 to 60 ps late. The tap step
  kept the best of what it tried even where that was worse than the
  builder's branch.

Runs 46 to 49
-------------

Run 46 gives a late register clock gate a tap buffer that walks up the tree
as the macros' taps do (13 gates moved), and ends the routed repair with the
router's own mending of markers (on run 43's final layout
98 markers fell to 68 in 18 s, and a second call mended none) and a marker
report written anew. Run 47 is run 46 with the tree builder's skew bound at
20 ps. Run 48 is run 46 where a macro keeps the builder's branch when no tap
comes nearer its target, and where every late branch under a parent that is
not late gets a tap, or moves onto a net higher up, by the timer's arrivals
at the tree stage (18 branches; the list registers' trunk went from +25.4 to
+11.1 ps). Run 49 is run 48 with the bound at 20 ps. The routed repair of
runs 47 to 49 makes rounds for small gains; that of run 46
was rerun with it and gave the same database.

=========================== ========= ========= ========= ========= ========= =========
Figure                      Run 43    Run 45    Run 46    Run 47    Run 48    Run 49
=========================== ========= ========= ========= ========= ========= =========
Registers after the tree    297.4 to  301.0 to  296.7 to  271.3 to  294.8 to  267.3 to
stage (ps, mean of early    346.9     353.4     351.0     318.9     336.6     315.9
and late)
Global routes, before (ps)  -224.4    -207.1    -188.3    -203.9    -169.4    -174.4
Global routes, after (ps)   -157.3    -142.2    -107.4    -165.8    -96.4     -120.0
Router markers, 2nd call    302       382       258       256       317       387
Final setup (ps)            -82.6     -14.4     -0.5      +1.0      -5.3      +2.5
Final hold (ps)             +6.1      +6.7      +3.7      +7.3      +6.9      +5.8
Router markers, final       98        71        63        88        66        98
Skew SS / FF (ps)           74.9 /    90.0 /    86.3 /    74.6 /    86.8 /    68.1 /
                            57.4      72.2      70.6      67.2      71.1      62.3
Insertion, SS (ps)          359.6     375.3     375.4     338.7     359.3     331.7
Hold cells                  2,068     2,182     2,224     1,649     1,800     1,740
=========================== ========= ========= ========= ========= ========= =========

Final figures are read on OpenROAD's extraction of the final DEF (route
check and clock report), since the router's extractor refuses layouts with
shorts. Each of the two changes to the tree takes about 15 to 20 ps off the
skew, and the tighter bound costs router markers each time it is used (runs
44, 47 and 49), which the run records do not yet explain. Run 49 is the new
main line: setup is met on the flow's extraction, and its skew is the
lowest, but still over 60 ps. Its latest sinks are the descriptor tables'
and link memories' macros that the taps pulled too early (up to 37 ps before
the register mean at the tree stage against the 22 ps aimed at, because the
tap's steps are coarse) against the late register leaves.

Run 49's router markers: 35 metal spacing, 27 shorts, 25 end-of-line, 7 cut
spacing and 4 others; 37 of them at the north mouth of the channel of banks
2 and 3 (x 180 to 240 um, y 240 to 300 um) and 19 along the descriptor
tables' pin edges.

What else was tried
-------------------

The router's own repair of a standing clock tree on run 45's routed layout,
bounded at 50 ps, estimated 92.1 ps of skew before and after and changed
nothing (as on run 41's global routes in run 42).

The sign-off slice on run 46
----------------------------

``signoff run --only slack,electrical,clocks`` on run 46 (about 50 minutes
for the first two; the clocks check was stopped when run 49 was chosen):

* setup -0.66 ps at SS in func and bist, one of 67,492 endpoints
  (``u_egress.rd_ptr_q[9]`` to bank 15's ``row_q[7]``), met at TT and FF,
  and met in shift; hold met in every mode and corner;
* slew over the limit at 30 pins at SS, 3 at TT and 1 at FF. The worst net
  (0.45 ns against 0.32) is a branch of the scan enable driven by an
  ``INVxp33`` from the repair after placement; the rest are repair buffers
  on long nets 5 to 30 ps over;
* capacitance and port buffers met.

On run 46 the netlist checks passed: the final netlist is proved equal to
the RTL (62 s), scan flush, the reset check, BIST on the final netlist
(20,768 cycles, all 42 macros) and the fault run (exactly the four faulty
macros), SLVT 25.68%, and no macro pin entry negative (0 of 504).

The sign-off slice on run 49
----------------------------

``signoff run --only slack,electrical,clocks`` on run 49 (slack and
electrical took 54 minutes):

============================== ================ ================ ================
Check                          Run 43           Run 46           Run 49
============================== ================ ================ ================
Setup at SS (ps), endpoints    -80.0, 281       -0.66, 1         +1.8, none
Setup at TT and FF             met              met              met
Hold, every mode and corner    met (+4.7 ps)    met              met (+5.9 ps)
Slew pins over, SS / TT / FF   36 / 0 / 0       30 / 3 / 1       28 / 2 / 0
Capacitance, port buffers      met              met              met
============================== ================ ================ ================

The slack check's only failing item on run 49 is the open-items row for setup,
which no longer has anything under it and was removed. The slew misses are
the same nets as on run 46. The clocks check passed all 24 items (it took
2 hours, one timing session at a time). The whole slice ended as::

    SIGNOFF FAIL fundao_qm (not signed off): 1 passed; failed: slack; open: electrical

with every other check not run.

On run 49's final layout the netlist checks pass: the final netlist is
proved equal to the RTL in 57 s, the 24 chains of 1,288 or 1,289 flops trace
and flush, the reset check passes, BIST runs the march on all 42 macros in
20,768 cycles (zero delay) and the fault run reports exactly the four faulty
macros, SLVT is 29.93% of cells, and no macro pin entry is negative (worst
setup +18.1 ps at bank 7's write data, worst hold +8.6 ps at FF at HARQ
table 1's address). The floorplan check and the early sign-off (placement)
pass. Power from the sustained workload's activity is 115.7 mW at SS with the
kit's typical-only SRAM views (estimates; 232.6 mW with the specification's
144 mW for the macros). ``make views`` built every view and matched them
against the layout (13 comparisons).

On run 49's final layout the registers' clock pins span 268.5 to 331.7 ps at
SS (eight registers on two leaves below 282 ps, the rest within 49 ps), and
the macros' 263.6 to 329.9 ps: the earliest macros, link memory 10 and
descriptor table 5, are 41 ps ahead of the register median of 305 ps. The
skew of 68.1 ps is theirs against the latest registers.

The link manager's write staging in RTL
---------------------------------------

Beside these runs, the link manager's write staging was rewritten (commits
9597053 and 34b9ea3, kept in main's history but not in its tree) so that each
write register's oldest flag is registered and a new write's bank is compared
with the other slots once, at its acceptance. Its unit bench gives the same
output as main's, and a k-induction proof shows the registered flag equal to
main's oldest decision in every cycle (NUM_ENGINES = 1, link memory read data
free, initialization shortened). It adds 3,392 cells after synthesis (141,592)
and, on run 43's flow at 4 threads, took the final setup slack from -82.6 to
-3.3 ps with 210 router markers. Since runs 45 to 49 met setup without it, it
was not taken into main; its full bench check had not ended when this record
was written.

Barred cells in the layout
--------------------------

The flow bars the xp and x1p sizes, among others, in synthesis and in every
repair (``DONT_USE_CELLS``), and the synthesized netlist holds none. Run 49's
database held 7,069 of them after the floorplan, 3,170 after the resize step
and 40,889 after the repair after placement: the flow's floorplan and
post-placement repair steps set no barred cells. The worst slew miss above sits on
such a cell. Run 50 (commit 21b47a5, kept in main's history but not in its
tree) is run 49 with the barred cells set in both steps, from the floorplan on:

=============================== ================ ================
Figure                          Run 49           Run 50
=============================== ================ ================
Placed setup (ps), TNS (ns)     -24.4, -0.8      -81.2, -16.4
Cells, area (um2)               163,359, 24,710  165,933, 25,474
Global routes before, after     -174.4, -120.0   -178.0, -101.8
(ps)
Global routes TNS before,       -80.8, -49.7     -13.3, -3.9
after (ns)
Registers after the tree stage  267.3 to 315.9   331.6 to 358.0
(ps)
Router markers, first call      1,087            138
Final setup, hold (ps)          +2.5, +5.8       -4.5, +1.1
Router markers, final           98               81
Skew SS / FF (ps)               68.1 / 62.3      61.5 / 54.6
Insertion, SS (ps)              331.7            383.0
Hold cells                      1,740            1,529
=============================== ================ ================

The router's second call took run 50's 138 markers to 15,325, so the first
call's database was kept (as the route script provides). Without the barred
cells the router's first call left 138 markers instead of 1,087, and the
registers after the tree stage lay within 26.4 ps; why either follows from
the cells was not looked into. Its tree came out about 50 ps later, over the
380 ps insertion limit, and setup missed by 4.5 ps, so it was not taken into
the main line. Its sign-off slice was not run.

Not run
-------

The whole sign-off, and the drc, lvs, routing and ir checks, were not run on
these layouts. An ir slice on run 43's layout was started and had not ended
its activity bench's compile when this record was written.
