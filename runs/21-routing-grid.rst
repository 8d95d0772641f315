Run 21: routing, power grid and test enables
============================================

Run 21 takes run 19's netlist (the frozen RTL of commit 7367d76) through the
flow again with three changes to the layout: an own macro grid for the link
memories and descriptor tables, buffer trees for ``scan_en`` and
``test_mode``, and lower global-route reserves on the layers without cell
pins. Synthesis, the outline, the macro placement and the clock tree hooks
are those of run 19. Every stage ran at 8 threads with seed 1.

Results
-------

================================== =============== ===============
Figure                             Run 19          Run 21
================================== =============== ===============
Setup WNS at placement (ps)        -30.7           -10.8
Hold WNS at placement (ps)         +8.2            +6.6
Global route overflow (tracks)     9,443           0
Gcell edges short of free tracks   14              0
Setup WNS at global route (ps)     -1,126          -670
Hold WNS at global route (ps)      -70             -77
Router DRC markers                 2,980           950
Extractor                          1,138 faults    322 faults
Own drop estimate, VDD / VSS       7.8% / 8.0%    3.3% / 3.5%
Slew and capacitance violators,    36 / 47         32 / 32
test enables held / lifted
================================== =============== ===============

Overflow is the sum over the router's congestion report. The violators are
counted on the global-route database with placement estimates, once with the
SDC's constants on ``scan_en`` and ``test_mode`` and once without them. The
drop estimate is described below, and the sign-off's own figures are in the
section on sign-off.

Routing
-------

Run 19's overflow lay at the top of the bank 2 and 3 channel (about 8,600 of
the 9,443 tracks in x 140 to 200 um, y 300 to 344 um) and, less, at the top
of the bank 4 and 5 channel. Run 17 traced it to the crossbar's row return:
the AND-OR of all eight banks in front of ``north_data_q`` sits next to the
read-data pins, and over the banks M6 is the only horizontal layer left to
the other banks' data.

We first tried to move that logic. A region along the inner edge of each bank
row (8.1 um high, just below the banks' halo) took the cones of the row
registers back to the banks and select registers, 2,113 cells and 512
registers a row. The placer then gathered them in the middle of the band,
where the link manager's region already crowds the wires, and the overflow
rose to 41,499 tracks (run 21a). One stretch of the band for each 64-bit
slice of a reader spread the cells, but every slice then pulled the data of
all eight banks along the band, and the overflow rose to 150,115 tracks with
71,754 edges short of free tracks (run 21b). Neither was kept.

The fix that was kept leaves placement alone. The flow keeps back a quarter
of every layer's tracks, but the cells' pins lie on M1 to M3, so on M4 to M7
that reserve serves little. ``route_layers.tcl``, a hook before global
routing, sets the reserves for global routing only. Setting them in
``FASTROUTE_TCL`` would move the placement too, which is what spread the
overflow in run 19's attempt. The steps, each from the same placement:

===== ============================================== ========== ==========
Step  Reserve M2, M3, M4, M5, M6 and M7               Overflow   Setup WNS
===== ============================================== ========== ==========
c     0.25, 0.25, 0.25, 0.25, 0.10, 0.10              930        -724 ps
d     0.25, 0.25, 0.15, 0.15, 0, 0                    36         -799 ps
e     0.25, 0.25, 0.15, 0.05, 0, 0                    26         -732 ps
f     0.25, 0.25, 0.05, 0.05, 0, 0                    5          -653 ps
g     0.20, 0.20, 0.05, 0.05, 0, 0                    1          -628 ps
j     0.15, 0.15, 0.05, 0.05, 0, 0                    0          -670 ps
===== ============================================== ========== ==========

Step j reports no edge over its capacity (one edge in the report is listed
at a usage of 31 against 33)::

    [WARNING GRT-9012] 16% of the die asks for more than detailed routing can
    fill, up to 133% near (180.1, 338.6) um. With 7247 tracks over 115% and 0
    gcell edges short of free tracks (0.1 tracks a crowded gcell), most such
    dies close.

The detailed router stopped after three rounds (95 s) with 950 markers, a
third of run 19's, and the extractor's faults fell from 1,138 to 322. The
markers stand where the reserves went: 810 of them are in the router's
report, 264 on M6 and 213 on M2, and about 560 lie at the tops of the bank 2
and 3 and bank 4 and 5 channels (x 160 to 200 and 240 to 260 um, y 300 to
344 um). By rule: 327 end-of-line keep-out, 188 shorts, 146 end-of-line
spacing, 66 cut spacing, 36 metal spacing. Only 4 remain along the west
descriptor tables. So global routing now fits on paper, but at the channel
tops it uses tracks that the detailed router cannot reach.

Power grid
----------

Run 13's sign-off found the worst drop at link memories 10 and 11 (34.0 and
34.3 mV, 4.86% and 4.90%) and 3.6% at descriptor table 5. Each of these
macros is 8.36 um wide, and the macro grid's M5 straps at a 5.4 um pitch
crossed it with two straps a net, so each M4 supply stripe of the macro
reached M5 through two via arrays. The link memories and descriptor tables
now have a macro grid of their own, with 0.216 um straps at a 1.35 um pitch,
six a net. The banks and HARQ tables keep the old grid.

The drop was judged by an own estimate before routing
(``scripts/drop_estimate.tcl``): a static analysis on
the placed database with the platform's sheet and cut resistances (M8 and
M9 from the extraction rules), every cell drawing power in proportion to its
area (134 mW over the cells) and each SRAM its listed full-access power, and
sources every 5.4 um along the M9 straps. On run 19's placement with the old
grid it reads 54.4 mV on VDD and 55.8 mV on VSS, at descriptor table 5 and
the link memories of the south row. The grid variants were tried on the same
placement:

=================================== ========== ========== ==========
Middle macro straps (M5)            VDD drop   Link       Descriptor
=================================== ========== ========== ==========
0.12 um at 5.4 um (run 19)          54.4 mV    37.5 mV    54.4 mV
0.216 um at 2.7 um                  28.8 mV    19.6 mV    28.8 mV
0.312 um at 2.7 um                  25.2 mV    17.1 mV    25.2 mV
0.216 um at 1.35 um (kept)          23.0 mV    14.4 mV    20.2 mV
=================================== ========== ========== ==========

On run 21's placement the estimate reads 23.0 mV (3.3%) on VDD and 24.5 mV
(3.5%) on VSS, and the worst spot is no longer a macro but the HARQ
ownership flops at (411, 87) um, above south bank 14. The estimate reads
higher than the sign-off: for run 13 the sign-off's average drop was 4.6 mV
against the estimate's 7.6 mV on run 19's similar layout. Adding M6 straps
to a macro grid broke the core grid's M6 between the banks (PDN-0178), and
halving the M8 and M9 pitch disconnected the sources, so neither was kept.

Test enables
------------

The SDC holds ``scan_en`` and ``test_mode`` at 0, and repair sees no slew on
a net with a constant, so run 13's sign-off read 313 scan-enable pins over
the slew limit, the worst 2.82 ns at bank 15's clock gate. A hook after the
placer's repair (``test_enables.tcl``) lifts both constants, repairs with a
20% slew and capacitance margin and sets them again. It inserted 290 buffers
in 194 nets and resized 223 cells. With the constants lifted the violators
on placement estimates fell from 47 to 32, the count with them held, so none
is left on the test enables there. The rest are other nets (clock gate
enables, link memory clocks).

Sign-off
--------

``make route_check`` passes with its listed misses (950 router markers, the
extractor refused, slack not measured). The sign-off's electrical, ir and
routing checks were started on the final layout
(``--only electrical,ir,routing``) and stopped after 40 minutes, while the
workload's netlist for the power figure was still compiling. By then only
the functional mode's SS and FF timing sessions had written their reports,
and the electrical figures below are read from them, at SS:

=============================== =============== ===============
Figure                          Run 13          Run 21
=============================== =============== ===============
Pins over the slew limit        2,593           1,517
Worst slew                      2.82 ns         0.80 ns
``SE`` pins among them          313             102
Worst ``SE`` slew               2.82 ns         0.76 ns
Pins over the capacitance limit 45              12
=============================== =============== ===============

The worst ``SE`` pins left are crossbar flops at the channel tops
(``rd_resp_data``, ``return_sel_q``, ``south_data_q``), where the router's
markers and detours are. The ir and routing checks and the other modes gave
no verdict, so the sign-off's drop on the new grid is not known yet.

Not done
--------

The detailed router's markers at the channel tops are the next item. The
reserves could stay at the flow's values on M2 to M4 there, or the return
logic could be held away from the tops of the channels only (run 17's idea
of keep-outs at the tops alone was not tried). Repair after global routing
is still off, so nets that detour have no buffering after the tree, which is
where most of the 1,517 slew violators stand. The sign-off's ir figure on the
new grid, the DRC deck, the setup slack after routing and the clock checks
were not read, and the layout pictures were not made for this run.
