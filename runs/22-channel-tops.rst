Run 22: the tops of the bank channels
=====================================

Run 22 is kept on its branch (h/route3). The main line takes only its second
router call and its picture window: the keep-outs and padding cost 40 ps of
placed setup, which puts placement outside the 5% bound that the trial
netlist has to hold, so the main line keeps run 21's placement settings.

Run 22 takes run 21's netlist and floorplan through placement, the clock
tree and routing again, with three changes aimed at the tops of the north
bank channels: keep-outs there during global placement, padding on the
crossbar's row return, and the flow's own global-route reserve on M2 to M4
at the channel tops. The detailed route step also calls the router a second
time when the first call leaves markers. Synthesis, the outline, the macros
and the clock tree hooks are those of run 21. Every stage ran at 8 threads
with seed 1.

Results
-------

================================== =============== ===============
Figure                             Run 21          Run 22
================================== =============== ===============
Setup WNS at placement (ps)        -10.8           -50.8
Setup TNS at placement (ps)        -92             -1,254
Hold WNS at placement (ps)         +6.6            +7.6
Overflow, stock reserve at the     759             1
channel tops (tracks)
Gcell edges short of free tracks   0               0
Setup WNS at global route (ps)     -670            -561
Setup TNS at global route (ns)     -229            -267
Hold WNS at global route (ps)      -77             -76
Hold violators at global route     258             1,047
Router markers, first call         950             334
Router markers, second call        (none)          253
Extractor                          322 faults      185 faults
================================== =============== ===============

The overflow in the fourth row is read with run 22's reserves on both
placements (the first on run 21's clock tree database, in a separate global
route). With run 21's own reserves that placement showed no overflow, but
the router warned that 16% of the die asked for more than detailed routing
could fill, up to 133% at (180.1, 338.6) um. Run 22's global route gives no
such warning and has one gcell edge one track over its adjusted capacity,
with free tracks left. The router's messages are kept with the tools' logs.
From the global-route report of run 22::

    wns max -561.08
    tns max -267268.62
    setup violation count 3632
    hold violation count 1047

The markers by place, layer and rule (the router's report, binned as below):

=============================================== =========== ===========
Markers                                         Run 21      Run 22
=============================================== =========== ===========
Top of channel 2/3 (x 150 to 210, y 290 up)     311         14
Top of channel 4/5 (x 230 to 270, y 290 up)     260         0
Middle band and link region edge                300         171
South row (y under 60)                          69          68
Other north                                     10          0
On M6                                           274         106
On M2                                           274         19
On M3, M4 and M5                                311         56
On vias, M1 and M7                              91          72
Short                                           188         99
End-of-line keep-out                            327         62
End-of-line spacing                             146         24
Cut spacing                                     66          58
Metal, corner and min-area spacing              76          9
Open (dead ends)                                137         0
Other                                           10          1
=============================================== =========== ===========

Cause
-----

For run 21 the router's own summary listed its five worst places as "more
nets than tracks", four of them at the top of channel 2/3 and one at channel
4/5, and named the cells under them: 50 AO332 and 13 OR3 gates of various
sizes and Vt. These are the AND-OR gates of the row return. We followed the
combinational cones after the banks' read-data pins up to the first register: 8,881 cells
(the return multiplexers of both rows and the BIST compare), of which 3,938
stood in the top 48 um of channels 2/3 and 4/5. Their area filled only 20 to
25% of the rows there, so the area was not the fault. The fault was the
demand on the low layers: every such gate has 8 or 9 pins on M1 and M2, the
banks' read data arrives on M6 over the banks and must drop through M5 to
M2 at the pin edge, and run 21 had freed M2 to M4 tracks there that the
detailed router could not use. Given the flow's reserve of 0.25 on M2 to M4
at the channel tops alone, run 21's placement overflowed by 759 tracks, all
of them at x 160 to 180 and 240 to 260 um, y 320 to 344 um. Channels 0/1 and
6/7 held 0 to 8% cells at their tops.

Fix
---

``channel_tops.tcl``, a hook before global placement, puts a partial
placement blockage at 15% over the top 48.6 um of each of the four north
bank channels. The legalizer takes a partial blockage for a full one and
fails on the taps under it (run 17), so ``return_padding.tcl``, a hook before
detailed placement, removes them again and gives every cell of the return
cones one free site on each side. ``route_layers.tcl`` keeps run 21's lower
reserves elsewhere and sets the flow's 0.25 on M2 to M4 over the same channel
tops. A region's cut applies to the capacity that the layer's own cut
leaves (capacity at a 0.9 region cut halved when the layer cut went from 0
to 0.5), so the region cuts are 0.12 on M2 and M3 and 0.21 on M4.

The return logic now sits below the keep-outs, from about 48 um under the
top of the channels down to the middle band, and the tops carry mostly
wires (see the pictures below of x 100 to 300 um, y 250 um to the top, with
the markers in black). A second call of the detailed
router, after the first stopped at 334 markers, left 253.

.. image:: 22-channel-tops-run21.png

.. image:: 22-channel-tops-run22.png

Tried and not kept
------------------

Run 22b put the same keep-outs and stock reserve at the bottoms of the four
south channels, where the south row's read-data pins are. Global routing was
clean, and the router left 569 markers after one call and 211 after two.
But setup at placement fell to -94.4 ps (TNS -10.6 ns, HARQ row bits and the
egress) and to -665 ps at global route (TNS -503 ns), so run 22 keeps the
north row alone.

What is left
------------

The 253 markers stand mostly in three places. About 100 lie at the south-east
corner of the link region (x 330 to 360, y 85 to 100 um), where the link
manager's registers are packed against the region's edge at 51 to 55% cell
area, against 15 to 25% inside. The router's summary names that spot first
(21 markers at (335.6, 93.9) um, over AO32 gates that feed the link
manager's write pointers). About 60 lie at the bottom of the south
channels beside banks 11 and 12, at the south row's return gates. The 14 left
at the top of channel 2/3 lie on M6, V5 and V6 right at bank 3's pin edge
(x 180.5 to 182.8, y 314 to 318 um). Of the 99
shorts, 66 are on M6, so the extractor still refuses the layout (185 faults).

Setup at placement lost 40 ps against run 21. The worst paths there are the
egress output ports (``eg_tdata``), not the row return, but the loss is real
and was not won back. At global route the worst path runs from
``return_sel_q`` to ``south_data_q``, as in run 21. Hold violators at global
route rose from 258 to 1,047 with about the same worst slack.

Sign-off
--------

``make route_check`` passes with its listed misses::

    PASS routed: 0 signal nets without wires
    LISTED router_drc: 253 router DRC markers
    LISTED setup_slack: not measured without parasitics

``make clock_report`` passes with its listed misses, on placement estimates
since the extractor refuses the layout:

======= ====== ======== ======== ======== =======
Clock   Corner Sinks    Min (ps) Max (ps) Skew
======= ====== ======== ======== ======== =======
clk     SS     27,463   431.4    641.3    209.9
clk     FF     27,463   265.8    385.4    119.6
clk_cfg SS     107      131.8    133.0    1.3
clk_cfg FF     107      74.1     76.4     2.2
======= ====== ======== ======== ======== =======

The tree carries 7,286 hold cells. Run 21's clock report was not rerun on
its own final layout, so there is no before column.

The sign-off's ir, routing and parasitics checks gave no verdict on run 22.
Started together (``--only ir,routing,parasitics``), and once more with
routing and parasitics alone at two cores, the runs ended on SIGTERM (exit
143) each time the routing check reached its tiles. The signal came from a
memory guard that the integration session ran beside run 19's whole
sign-off: it stopped any run writing to ``build/signoff/route`` when free
memory fell under 1.8 GB, and it fired at 20:48, 20:57 and 21:05. Parasitics alone (``--only parasitics -j 2``) extracted SS and TT
(175,437 nets) and was still in its timing sessions, after 29 minutes, when
it was stopped for time. So the drop on the new macro grid, the routing
check and the slack after routing are still unread.

Not done
--------

The link region's south-east corner and the south channel bottoms are the
next places. Run 22b's timing loss may come from the blockage depth or
density rather than the idea, and only 15% over 48.6 um was tried. Repair
after global routing is still off. The sign-off DRC deck, LVS, the ir and
routing checks and the setup and hold after routing were not read.
