Runs 32 to 37: the pinless channels, the repairs' price of speed and the routed repair
======================================================================================

Run 30's layout misses setup by 280 ps, and its worst paths are wire, not
logic. These runs follow three causes read off that layout and its logs.
Every run starts from run 30's netlist (commit ab48065's RTL, 136,565
cells) at the 45% outline, with seed 1. Figures after routing are read on
OpenROAD's extraction of the final DEF (``final.spef``), as in run 30.

Nets that go round bank 11
--------------------------

Run 30's worst path (``u_linkmgr.write_word_q`` to ``stage_word_q``, -280.7
ps in the sign-off slice) has two nets whose routes are six times longer
than the distance between their pins. One runs from x 174.5 um to 216.5 um
at y 68.3 um, 42 um apart, and is routed over 247 um, up into the middle
band and back. We measured every routed net of the final database against
the half perimeter of its pins: 210 nets are longer than twice that plus
30 um (29,717 um of wire too many), and 133 of them join the two channels
on either side of bank 11 in the south row.

Above a bank row, M6 is the only horizontal layer left, since the SRAMs
block M1 to M4. The global route guides cross bank 11 on M6 1,124 times
over its 84 um height, against about 1,300 tracks. That traffic is the
south row's bank data, and it stays (1,155 crossings in run 33). What made
the detours was the logic between the two channels. The channel between
banks 11 and 12 has no macro pins on either side, since both banks turn
their pins away from it, and the placer had filled it with 15,751 cells:
the egress unit (774 of its registers), the configuration registers, the
BIST controller and spill from the link manager. Every net from there to a
cell in the pin channel of banks 10 and 11 had to cross bank 11.

``flow/channels.tcl`` now blocks each channel of a bank row that no macro
pin faces, and cuts its rows so that no tap or end cap stands there. Two
such channels exist at this outline::

  channels: south row, 215.84 to 300.94 um by 0.00 to 84.02 um blocked
  channels: north row, 429.51 to 457.76 um by 260.50 to 344.52 um blocked

The logic that stood there is placed in the middle band, where M2, M4 and
M6 all run horizontally. In run 33 the detoured nets fell to 33 (2,750 um),
one of them across bank 11.

The repairs' price of speed
---------------------------

The repair after placement of run 30 stopped early::

  [INFO RSZ-9933] Room was not short (74325 um^2 free, 284.1 % of the
  cells): further steps gained less than they cost (rows marked x). At this
  slack 1 % of the period is worth 1.1 % of area.
  [INFO RSZ-9960] The target was taken to be out of reach: at the pace of
  the first steps over 10 % of the period would stay missed. Fewer steps
  were taken, so a run at a longer period can end with shorter paths.

It left thin repeaters on long wires (INVx1 and INVx2 driving 10 to 30 fF
at 80 to 130 ps a stage on the bank read data and write data of run 30).
The router prices area against period, and the core holds almost three
times the cells' area in free rows, so area counts for little here. From
run 33 on the floorplan stage sets the price of a percent of the period at
20% of area (default 1.2%) and has setup repair go on closing the ends
within reach when the worst one stays missed. The database keeps both
settings for every later stage (Tools, "Files").

Shift hold at the reset synchronizer
------------------------------------

Run 30's sign-off slice found hold missed by up to 18.1 ps in shift mode on
the path from ``rst_n`` to ``u_clkrst.u_core_sync.meta``. The functional
constraints take hold off both reset inputs, so the flow's repairs never saw
that path. The repairs after the tree and after routing now drop that
exception in their own session (``flow/reset_hold.tcl``), which times the
reset inputs for hold against the same budget as shift mode.

The routed repair
-----------------

The ECO of run 30 (``flow/eco.tcl``) mends setup by Vt swaps alone and buffers
for slew, and its rerouting raised the router's markers from 549 to 796. The
router's own repair of routed timing works on its extraction of the routed
design, routes and extracts again after each round, and takes a round back
if it brought router violations or broke a check that was met. Tried on run
30's routed database, it ended at -265.9 ps on its own extraction, hold
+0.2 ps and 483 router markers, where the Vt-swap ECO had ended at -280.2 ps
(on OpenROAD's extraction) with 796. From run 34 on it is the flow's ECO
stage.

Figures
-------

Run 32 has the blockages alone, run 33 adds the repairs' price at 4
threads, run 34 is run 33's flow at 8 threads with the routed repair, and
run 35 adds to run 34 the quarter-pitch pin edges of the narrow macros from
run 29.

============================== ========== ========== ========== ========== ========== ==========
Figure                         Run 30     Run 32     Run 33     Run 34     Run 35     Run 36
============================== ========== ========== ========== ========== ========== ==========
Blockages, price, pin edges    no, no, no yes, no,   yes, yes,  yes, yes,  yes, yes,  yes, yes,
                                          no         no         no         yes        yes
Threads                        8          8          4          8          4          8
Setup at placement (ps)        -506.5     -311.6     -479.3     -479.3     -374.5     -374.5
TNS at placement (ns)          -427.3     -184.3     -137.9     -137.9     -193.3     -193.3
Setup on global routes (ps)    -506.1     -309.0     -278.6     -278.6     -348.8     -348.8
After the Vt swaps (ps)        -295.6     -307.0     -250.9     -250.9     -272.2     -272.2
TNS after the Vt swaps (ns)    -213.4     -244.1     -130.6     -130.6     -126.7     -126.7
Global-route overflow          4          3          0          0          0          0    
Router markers, two calls      722, 549   672, 398   793, 793   793, 793   488 (a)    488 (a)
Setup routed, before ECO (ps)  -240.2     -246.9     -179.4     (b)        (b)        (b)
ECO                            Vt swaps   Vt swaps   Vt swaps   routed     routed     routed
                                                                repair,    repair,    repair,
                                                                hold 0     hold 5 (c) hold 10
Router markers after ECO       796        1,143      1,128      559        398        540  
Setup, final (ps)              -280.2     -267.8     -178.8     -179.1     -144.3     -144.3
Hold, final (ps)               +4.8       +4.1       +5.5       -2.9       -1.7       +1.1 
``clk`` skew SS / FF (ps)      96.5 /     83.1 /     63.9 /     63.9 /     79.1 /     79.1 /
                               77.1       76.0       44.7       44.7       79.8       79.7
``clk`` insertion, SS (ps)     352.4      359.4      359.2      359.2      343.6      343.6
Hold cells                     2,396      2,609      2,624      1,778      2,174      2,421
SLVT share                     19.9%      24.1%      34.0%      33.9%      30.0%      30.0%
============================== ========== ========== ========== ========== ========== ==========

(a) The second call of run 35 ended at 18,525 markers, so the flow kept the
first call's database. (b) The routed repair extracts the layout itself, and
its own figures are not those of OpenROAD's extraction. (c) The column is
run 35b. Run 35a, the same routed layout repaired to a hold margin of 0,
ended at -151.5 ps and +2.3 ps on the repair's own parasitics, and its final
layout was overwritten by run 35b before it was extracted. Figures marked final are read on ``final.spef``
by the route check and the clock report; the SLVT share of runs 30 to 33 is
the ECO report's, of runs 34 to 36 ``make vt_share``'s.

Runs 33 and 34 gave the same databases bit for bit up to detailed routing,
at 4 and at 8 threads.

Run 36 is the main line from here on. It is run 35b's flow, committed, at
8 threads: it repeats run 35 bit for bit up to detailed routing and differs
only by the ECO's hold margin of 10 ps, which run 35b's hold miss of
-1.7 ps at link memory 9's write data asked for. From the same routed layout
the routed repair left 540 markers, against 1,128 for run 33's Vt-swap ECO on
its own routes. On run 36's CI checks the floorplan check, the early
sign-off, the equivalence proof of the final netlist (45 s), the scan flush,
the four-state reset, both BIST runs (20,768 cycles, the four planted faults
found) and the Vt share (30.0%) pass, and macro slack has 25 of 504 entries
negative (worst -82.5 ps, bank 7 write data, and -56.8 ps, link memory 2
address). The checks first ran at 4 threads, which redid the floorplan and
placement, and gave the 8-thread databases again bit for bit.

Where run 36's markers stand, binned by their centres:

=============================================================== =======
Place                                                           Markers
=============================================================== =======
North mouth of the channel of banks 2 and 3 (x 140-190, y 195-270) 237
Descriptor tables (x 95-170, y 130-215)                         170
Link cluster (x 190-330, y 120-225)                             24
South mouth of the channel of banks 10 and 11                   15
Elsewhere                                                       94
Total                                                           540
=============================================================== =======

The worst paths of run 36 on ``final.spef``, as the router's failing-path
report splits them (85 registers miss):

========================================= ======= ====== ======== ====== ========
End (start)                               Slack   Skew   Buffers  Wire   Distance
                                          ps      ps     ps       ps     um
========================================= ======= ====== ======== ====== ========
``rd_resp_data`` (``return_sel_q``)       -144.3  -51.2  322.0    360.5  220
``stage_word_q`` (``write_ptr_q``)        -140.9  -27.3  181.0    308.5  121
bank 6 ``word_fail_q`` (``read_data_q``)  -132.2  -21.6  365.0    243.6  4
``eg_tdata`` (``out_beat``)               -126.3  -45.0  249.0    82.1   379
bank 7 ``wd_in`` (``write_data_north_q``) -82.5   -72.1  400.7    230.1  525
========================================= ======= ====== ======== ====== ========

The BIST compare of a bank (``word_fail_q``) stands 4 um from the read
register that feeds it, but its path runs 584 um: the compare is loaded at
the far end of the buffer tree that carries the read data along the row, not
at its root. The read return and the write data to banks 6 and 7 cross the
die from the crossbar's registers, which stand west of x 150 um. Skew costs
20 to 70 ps on each of these paths (79.1 ps in all at SS).

The routed repair did not mend slew on run 36's layout. By its own count it
began with 519 pins at or over a limit, and its first round took them to 40,
but that round left 614 router violations and 349 open connections, so it
was taken back, and so were four of the five rounds after it::

  [INFO RCX-0912] Round 1 undone: it brought violations, or lost a check
  that was met: setup slack -150.415, total -70562.865, hold slack 7.021,
  pins at or over limits 40; violations of design rules, antennas,
  connections 614 0 349.

On run 34's routes, before the pin edges moved, it ended at 25 such pins.
The sign-off slices also found one input port, ``grt_valid``, without its
buffer on runs 35b and 36, where run 33 had one: the repairs had merged it
into the first gate. Run 37 repeated run 36's ECO with the vias' resistances
given to the repair's own extraction (the technology LEF and the extraction
rules have none, where the sign-off counts them) and the port buffers kept.
It ended at the same -144.3 ps and +1.1 ps with 534 markers, and
``grt_valid`` still had no buffer, since it had gone before the ECO, so it
was not kept. Keeping the port buffers has to be set from the floorplan on.

The sign-off slices (``--only slack,electrical``):

============================== ================ ================ ================
Check                          Run 33           Run 35b          Run 36
============================== ================ ================ ================
Setup at SS (ps), endpoints    -178.7, 1,227    -144.2, 1,275    -144.2, 1,279
Setup at TT and FF             met              met              met
Output setup at SS (ps)        -34.7, 11 of 207 -85.5, 18 of 207 -84.1, 18 of 207
Hold, every mode and corner    met, shift too   -1.6 ps at FF    met (+1.0 ps at
                                                (3 endpoints)    FF)
Slew pins over, SS / TT / FF   79 / 1 / 1       350 / 139 / 96   385 / 158 / 112
Port buffers                   met              ``grt_valid``    ``grt_valid``
                                                without one      without one
Capacitance                    met              met              met
============================== ================ ================ ================

Run 36's slice passed 50 of 54 slack items (setup and output setup at SS
fail in func and bist) and 9 of 19 electrical items. A slice of run 36 with
``ir`` added spent over an hour building the activity bench and was not
waited for, so static IR drop was last measured on run 30 (2.44% VDD, 2.51%
VSS).

Not checked here: the whole sign-off, and the sign-off's drc, lvs and
routing checks on these layouts.
