Run 17: routing congestion in the bank rows
===========================================

Run 17 takes the RTL of commit 4918b0a through synthesis, floorplan,
placement, the clock tree and global routing, at 45% (516.8 x 344.5 um, a
little larger than run 13's outline because the netlist grew). It looks for
the cause of run 13's overflow and tries one placement fix. Every figure is
read at global route, with the flow's 30 extra rounds and no repair after
routing.

Results
-------

========================= ================ ================ ================
Figure                    Run 13           17a (flow as is) 17b (keep-outs)
========================= ================ ================ ================
RTL                       run 11           4918b0a          4918b0a
Cells after placement     148,409          156,706          156,580
Utilization               46.12%           46.20%           46.16%
Placed WNS, slow (ps)     -266             -202             -197
Overflow (tracks)         23,765           1,785            9,562
Overflow on M6            13,076           984              7,265
Die above 100%            3.4%             0.8%             1.6%
Tightest gcell            (179.0, 318.1)   (180.1, 331.7)   (180.1, 3.4)
                          140%             144%             122%
Setup WNS on the routes   -851             -1,439           -578
========================= ================ ================ ================

On the current RTL the flow as it stands (17a) already overflows fourteen
times less than run 13. The rest sits in the same places:

============================================ =========== ===========
Region (um)                                  17a         17b
============================================ =========== ===========
Top of channel 2/3, x 140 to 200, y 300-342  about 880   about 200
Over south bank 11, x 160 to 220, y 0-120    about 430   about 5,200
Middle band, x 240 to 300, y 240-260         about 90    about 50
Over bank 6 and channel 6/7, x 340 to 360    about 130   about 900
============================================ =========== ===========

The regional figures are sums over the router's congestion report, binned by
20 um, so they add up to a little less than the totals.

Cause
-----

Every north bank is flipped, so its 256 read-data pins lie in the 37 um of
its pin edge that are farthest from the middle band (y 305 to 342). The
crossbar registers each reader's row data (``north_data_q``, and
``south_data_q`` for the south row) behind an AND-OR of all eight banks of
the row, and placement gathers those registers and their AND-OR in one
channel, the one between banks 2 and 3 (331 of the 512 ``north_data_q`` flops
in 17a). The banks block M1 to M4, so the partial terms and read data of
banks 4 to 7 reach that channel on M6 alone. In run 13, 873 nets crossed
bank 3 on M6: 525 were AND-OR terms of the return multiplexers, 171 were
bank 4's raw read data (to the multiplexers and the BIST compare), and about
60 were write data. M6 over bank 3 stood at 106% of its capacity over the
whole height of the bank, and the jogs down into the channel filled M3, M5
and M7 at its top (93 to 100%). Once the channel holds the multiplexers, the
readers' response registers (``rd_resp_data``), part of the engine's
assembler and egress's ``data_mem`` follow them into it (100, 359 and 218
cells in 17a). The other north channels held 3 to 20% cells against 30% in
channel 2/3. The south row shows the same pattern mirrored, in the channel
between banks 10 and 11 and over bank 11.

Over the west descriptor tables global routing had no overflow at all, in
run 13 or in 17a (every layer 64% or less). All 633 of run 13's markers
there lie on M4 at x 106.43, along the east pin edges of tables 0 and 4
(both mirrored in x), between signal wires and the tables' own M4 supply
stripes, which end 0.048 um inside the pin edge (corner spacing and
end-of-line rules). Tables 2 and 6 have the same orientation and no markers,
with their pin edge at x 139.40, so the likely cause is where the pin edge
falls on the M5 track grid (0.012 plus a multiple of 0.048 um). This is a
pin access fault of detailed routing, which global routing can't show; it
was not checked by a detailed route.

Fix tried
---------

Run 17b put a partial placement blockage at 20% over every bank channel,
north and south, from pin edge to pin edge over the bank's full height, so
that only the wrappers and hold buffers would stay in them. The legaliser
reads a partial blockage as a full one and fails on the taps and end caps
under it, so the blockages were taken off again before detailed placement.

The keep-outs cleared the top of channel 2/3, but the south row's return
logic then settled over the south gap and the south channels of banks 10 and
11, and the total rose from 1,785 to 9,562 tracks. Setup on the routes
improved from -1,439 to -578 ps, because the bank read data no longer takes
long detours. The fix was not kept, and the flow on this branch is that of
17a.

Not done
--------

The following were not tried, for lack of time: keep-outs on the north
channels alone or at their tops only, a region that holds the row registers
along the inner edge of each bank row, padding on the return multiplexers,
per-layer adjustments (a lower reserve on M6 and M7, which carry no cell
pins), a wider M6 strap pitch over the bank rows, and the clock trunk's
layers. The sign-off DRC results (V5.M6 clusters) were not read, no detailed
route was run, and the router's messages behind these runs were not added
to the tool logs.
