Runs 38 to 44: the read return built by place
=============================================

Run 36's sign-off slice missed setup by 144.2 ps at SS on the crossbar's read
return (``return_sel_q`` to ``rd_resp_data``), and 385 pins were over the slew
limit. Runs 38 to 44 went after both causes. All ran at 8 threads, on the 45%
outline, from the floorplan on (runs 41 and 43 reused run 40's floorplan,
whose inputs are the same).

What the read return's worst path was
-------------------------------------

On run 36's final layout the worst path ran from ``return_sel_q[45]`` (the
select of bank 13) at x = 154 um east to an OA332 gate at x = 364, back west
to the AND5 that ends the OR tree at x = 125, and east again to
``rd_resp_data[135]`` at x = 345: about 665 um of wire between five gates.
Tracing the AND5's inputs back to their registers showed why. Synthesis had
built the 16-to-1 OR freely, and its groups mixed banks of both rows and both
ends of the die: one input held banks 13, 14 and 15, another banks 7, 8 and 9
(north east, and south west twice), another 10, 11 and 12. No placement can
make such a tree short.

Run 38: placement that rebuilds cones
-------------------------------------

Run 38 let timing-driven placement rebuild cones of logic by place (the
router's ``-placement_remap``), kept every port's buffer from the floorplan
on, and added slew and capacitance repair to the repair on global routes. On
run 36's global routes 448 pins were over the slew limit after the Vt swaps,
up to 790 ps against 320, and nothing after placement repaired them.

Placement ended at -442.0 ps (run 36: -374.5), and global routes at -406.4 ps
before the repairs (run 36: -348.8). The slew repair took 272 pins over the
limit to 81 and the worst slack from -406.4 to -281.1 ps; after the Vt swaps
and the incremental route the stage ended at -233.7 ps with 30 tracks of
overflow. The rebuilt cones were worse than synthesis's, so the run was
stopped in detailed routing and the setting was not kept; the slew repair
and the port buffers were.

Run 39: kept group and quarter terms
------------------------------------

Run 39 wrote the read return in three levels with ``(* keep *)`` on the
intermediate terms, so that synthesis builds the tree as written: banks that
stand side by side in a row as groups (1 and 2, 3 and 4, 5 and 6, 9 and 10,
13 and 14, the others alone), the groups of each quarter of the die, and the
four quarters at the reader's register. Synthesis gave 138,745 cells
(136,565 before). Placement ended at -185.3 ps, TNS -17.9 ns (run 36: -374.5
ps, -193.3 ns), and global routes at -252.3 ps before the repairs and -183.5
ps after them, with 8 tracks of overflow.

The detailed router stopped after two rounds at 1,539 markers and ended the
second call at 1,196, 1,000 of them between x = 150 and 240 um and y = 240
and 300 um: the mouth of the channel between banks 2 and 3 and the front of
bank 3. The groups were wrong for the floorplan. The banks' pins lie on one
edge, and the orientations turn them so that the banks stand in pairs facing
one channel: 0 and 1, 2 and 3, up to 14 and 15. Neighbours such as 3 and 4
face different channels, so one bank's read data had to cross the other bank
to reach its group's gate. The run was stopped in its ECO.

Run 40: groups by channel
-------------------------

Run 40 groups the two banks that face one channel (eight groups), and the two
groups of each quarter. Synthesis gave 138,200 cells.

============================== ============ ============ ============ ============
Figure                         Run 36       Run 40       Run 41       Run 43
============================== ============ ============ ============ ============
Placed WNS (ps), TNS (ns)      -374.5,      -103.9,      -176.0,      -119.4,
                               -193.3       -0.5         -15.5        -3.8
Global routes, before repairs  -348.8 ps    -304.0 ps    -215.0 ps    -224.4 ps
Pins over the slew limit there 448 (after   112          71           55
                               Vt swaps)
After slew repair              none run     -240.6 ps,   -214.6 ps,   -224.4 ps,
                                            25 pins      31 pins      31 pins
After Vt swaps, routed again   -272.2 ps    -209.3 ps    -172.4 ps    -157.3 ps
TNS on global routes (ns)      -126.7       -74.4        -51.3        -53.4
Overflow (tracks)              0            0            0            0
Router markers, two calls      488          821, 555     372, 372     850, 302
ECO, repair's parasitics       -151.6 ps    -132.1 ps    -121.7 ps    -94.6 ps
Slew pins there                522          0            16           0
Router markers after the ECO   540          247          248          98
Final, setup on final.spef     -144.3 ps    -119.0 ps    -112.9 ps    -82.6 ps
Final, hold on final.spef      +1.1 ps      +3.0 ps      +1.0 ps      +6.1 ps
Hold cells                     2,421        1,738        1,476        2,068
Clock insertion, SS            343.6 ps     385.2 ps     342.4 ps     359.6 ps
Clock skew, SS and FF          79.1, 79.7   81.7, 73.8   73.2, 64.0   74.9, 57.4
============================== ============ ============ ============ ============

The ECO rows are the routed repair's own figures on its working parasitics
(the extractor refuses layouts with shorts); the final rows are the route
check's and the clock report's on OpenROAD's extraction of the final DEF.

Placement improved by 270 ps over run 36, and the whole design with it: the
read return had dragged the placement of every unit. On global routes,
however, the read return was still second worst (-204.1 ps), and its path
showed the next cause: the select of bank 7 (``return_sel_q[55]``) stood at
x = 166 um, beside the bank number's decoder, 200 um west of its gates in the
channel of banks 6 and 7, and four repeaters on that wire took about 300 ps.
A select flop drives one group's gates and is fed by the decoder through a
net of four flops, so wire length alone does not pull it to its bank.

Run 41: the selects in the bank regions
---------------------------------------

Run 41 puts the readers' selects of each bank into the bank's region beside
its pin edge (``flow/bank_registers.tcl``), eight flops a bank. The decoder's
wire to them has a cycle of its own. On global routes the read return fell to
-53.1 ps on 6 endpoints, and the stage ended at -172.4 ps with no overflow.
The router left 372 markers, 248 after the ECO. On the final layout (route
check and clock report on OpenROAD's extraction of the final DEF) setup is
-112.9 ps, hold +1.0 ps, insertion 342.4 ps, and skew 73.2 ps at SS and 64.0
ps at FF. Placement read worse than run 40 (-176.0 ps, other paths: the
enqueue unit's write lock to egress and the egress outputs), which the global
routes did not confirm.

The final netlist is proved equal to the RTL in 39 s. The netlist checks on
run 41's layout: BIST runs the whole march on all 42 macros in 20,768 cycles
(zero delay), the fault run reports exactly the four faulty macros, scan
flush and the reset check pass, SLVT is 29.15% of cells, and 4 of 504 macro
pin entries are negative (link memory 7's read data at -16.0 ps, the address
of link memories 5, 6 and 12 at -8.9, -1.5 and -6.9 ps), against 25 on run
36.

Where run 41 misses
-------------------

The router's ``report_failing_paths`` on run 41's final DEF with
``final.spef`` lists 41 register groups that fail setup at SS:

================================================ ======= ====== ====== ====== ======= =======
Start to end                                     Worst   Ends   Skew   Logic  Buffers Wire
================================================ ======= ====== ====== ====== ======= =======
``u_linkmgr.write_ptr_q`` to ``stage_word_q``    -112.9  332    -27.3  312.1  299.1   199.7
``u_linkmgr.write_ptr_q`` to ``stage_flip_q``    -82.6   14     -27.8  364.9  186.4   222.3
HARQ table 0 ``rdata`` to ``offer_ptr_q``        -63.0   9      -25.8  237.6  302.4   199.8
HARQ table 0 ``rdata`` to ``write_word_q``       -53.0   17     -24.9  174.7  318.0   215.7
``u_enqueue.wr_locked_q`` to bank 14 ``row_q``   -40.7   8      -21.8  288.1  288.0   152.2
assembly ``out_head_q`` to bank 8 ``row_q``      -34.5   4      -28.5  143.7  425.0   148.4
``u_csr.fail_pick_index`` to ``fail_group_q``    -25.9   4      -13.9  125.2  428.2   131.0
bank 14 ``read_data_q`` to ``rd_resp_data``      -6.2    1      -45.7  137.7  324.7   187.2
================================================ ======= ====== ====== ====== ======= =======

(ps; skew is what the path loses to the capture clock arriving earlier than
the launch clock.) The link manager's write staging is now the worst path:
the write slots' bank compare, the oldest-write decision and the select of
the stage data for all 16 link memories in one cycle, with the path 385 um
long between registers 148 um apart. The HARQ tables' read data reach the
link manager from the north-east corner, up to 430 um. Every group loses 14
to 46 ps to clock skew.

The clock report's skew comes from the middle band: on run 40's final layout
the registers between x = 120 and 330 um and y = 100 and 250 um (the link
memories and descriptor tables) were clocked up to 385 ps, the rest mostly
between 305 and 360 ps, and the link manager's 5,076 registers at 358 ps on
average against 340 for the whole clock. The tree builder's own estimate at
the tree stage had all registers between 316 and 351 ps. The clock nets of
the middle band are not routed longer than elsewhere (routed length over
half-perimeter 1.79 for its leaf nets, 1.91 elsewhere), so the cause is not
found yet.

Run 42: the router's clock tree repair on global routes
-------------------------------------------------------

Run 42 tried the router's own repair of a standing clock tree
(``repair_clock_tree``) at the start of the repair on global routes of run
41, with a skew bound of 35 ps, judged first by the worst slack and then by
skew alone. It estimated the clock's skew at 91.0 ps and changed no clock
cell either way, so the stage ended with run 41's figures, and the hook was
not kept.

Run 43: a buffer for every scan input
-------------------------------------

Run 41's sign-off slice (``--only slack,electrical``) found one port without
its buffer, ``scan_in[23]``, which drove a flop's scan input straight: the
scan stitch had given the scan outputs a buffer beside their pins but not the
scan inputs, which the repairs leave alone because the constraints hold them
in every mode but shift. The floorplan check also failed on run 41: one read
data pin of bank 14 had its register 15.1 um away, against 15.0. Run 43 adds
a buffer beside each ``scan_in`` pin in the scan stitch, from run 40's
floorplan. Its floorplan check passes: every read data pin has its
register within 10.2 um (median 4.2 um), and the 24 chains hold 1,288 or
1,289 flops each. Placement ended at -119.4 ps, global
routes at -157.3 ps after the repairs, the router at 302 markers and the ECO
at 98. On the final layout setup is -82.6 ps, hold +6.1 ps, insertion 359.6
ps and skew 74.9 ps at SS and 57.4 ps at FF. The run took 23 minutes from
placement to the final layout.

The router's ``report_failing_paths`` on run 43's final layout lists 17
register groups that fail setup at SS:

================================================ ======= ====== ====== ====== ======= =======
Start to end                                     Worst   Ends   Skew   Logic  Buffers Wire
================================================ ======= ====== ====== ====== ======= =======
``u_linkmgr.write_ptr_q`` to ``inject_q``        -82.6   1      -30.4  365.5  135.8   224.1
``u_linkmgr.write_ptr_q`` to ``stage_word_q``    -79.4   206    -50.2  347.2  121.1   257.2
``u_linkmgr.skid_ptr_q`` to ``stage_flip_q``     -67.8   14     -52.7  291.9  263.6   138.1
``u_linkmgr.write_ptr_q`` to ``stage_row_q``     -42.6   11     -35.4  317.1  147.4   206.0
``eg_tready`` to ``u_egress.out_beat``           -32.6   45     -48.2  55.4   191.5   90.3
bank 7 ``read_data_q`` to ``rd_resp_data``       -29.2   5      -31.2  126.6  393.5   175.6
link list ``count_zero_q`` to link memory 7      -22.6   3      -62.1  451.9  0.0     186.0
bank 7 write data (``write_data_north_q``)       -14.7   1      -51.6  74.8   384.8   169.9
================================================ ======= ====== ====== ====== ======= =======

Every group loses 22 to 63 ps to clock skew, more than any of them misses by
but the link manager's write staging, so the clock tree's skew is now the
larger cause of the misses, with the link manager's write staging logic
(about 350 ps of gates in one cycle) the other. The router's markers are at
the north mouth of the channel of banks 2 and 3 (33) and along the
descriptor tables' pin edges.

The sign-off slices (``--only slack,electrical``):

============================== ================ ================ ================
Check                          Run 36           Run 41           Run 43
============================== ================ ================ ================
Setup at SS (ps), endpoints    -144.2, 1,279    -112.8, 469      -80.0, 281
Setup at TT and FF             met              met              met
Output setup at SS             -84.1 ps, 18 of  met              met
                               207
Hold, every mode and corner    met              met (+4.9 ps)    met (+4.7 ps)
Slew pins over, SS / TT / FF   385 / 158 / 112  44 / 10 / 4      36 / 0 / 0
Port buffers                   ``grt_valid``    ``scan_in[23]``  met
                               without one      without one
Capacitance                    met              met              met
Items passed                   50 of 54, 9 of   52 of 54, 9 of   52 of 54, 16 of
                               19               19               19
============================== ================ ================ ================

Both slices of this record took about 35 minutes. The worst setup path of
run 43's slice is the one above, ``write_ptr_q[33]`` to ``inject_q``.

On run 43's final layout the netlist checks pass: the final netlist is proved
equal to the RTL in 34 s, BIST runs the march on all 42 macros in 20,768
cycles (zero delay) and the fault run reports exactly the four faulty macros,
scan flush and the reset check pass, SLVT is 27.17% of cells, and 5 of 504
macro pin entries are negative (write data of banks 6 and 7 at -3.6 and -14.7
ps, address of link memories 4, 7 and 8 at -14.7, -22.6 and -9.3 ps). Power
from the sustained workload's activity is 111.9 mW at SS with the kit's
typical-only SRAM views (estimates; 228.8 mW with the specification's 144 mW
for the macros). ``make views`` built every view in 117 s and matched them
against the layout.

Run 44: a tighter bound on the clock tree
-----------------------------------------

Routing adds about 40 ps to the skew that the tree builder estimates (run 43:
74.9 ps at SS on the final layout against its bound of 35). Run 44 set the
bound to 20 ps (``CTS_TOOL_ARGS``), from synthesis on (that setting lives
in the tools' make include, which synthesis reads). On the final layout skew
fell to 63.2 ps at SS and 52.3 ps at FF, insertion was 363.1 ps, setup -66.5
ps and hold +4.7 ps, but the router left 783 markers after both calls and 589
after the ECO (run 43: 302 and 98), and the global route had 3 tracks of
overflow. It was read with the route check and the clock report only, and
was not taken into the main line in this landing; the bound is the next
step for the skew, with the markers to be found and fixed first.

Run 43 is the main line of this landing. Not run here: the whole sign-off,
and the sign-off's drc, lvs, routing and ir checks on these layouts.
