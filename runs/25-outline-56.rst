Run 25: the 56% outline and the bank read registers
===================================================

Run 25 moves the layout to the specification's outline and lays out the
bank read registers of commit 8ada93e. Every run went from the floorplan to
global routing at 8 threads with seed 1, and is judged there, on global-route
parasitics, because placement figures missed the global-route ones by 450 to
560 ps in runs 19 to 24.

Outline
-------

The locked die area is 143,100 um2. The old rule drew the outline from the
netlist's area at a utilization, rounded to 4 modulo 8 rows. At 56% it gave
464.94 x 309.96 um (144,112 um2) for the frozen netlist and for the new one,
over the limit, so the fixed-outline guard stopped the flow both times. The
floorplan now takes the largest 1.5:1 outline of 4-modulo-8 rows within the
locked area, 461.70 x 307.80 um (142,111 um2, 1,140 rows). The frozen netlist
fills 56.5% of it and the read-register netlist 57.5%.

Bank orientation
----------------

A bank's pins are all on one side edge: read data in the 37 um at one end,
write data in the middle and the address, enables and clock in the last 5 um
at the other end. Until run 24 both rows put the clock end towards the middle
band, so every bank's read data left from the die edge end of its channel.
Now the north row stands MY and R0 and the south row R180 and MX, so the
read data faces the middle band and the clock pin is at the die edge. The
kit's M4 pins sit on tracks only when a bank edge lies 0.024 um past a
multiple of 0.048 um, so both rows stand 0.024 um in from the die edge.

The clock branch to each bank is then longer by the length of the bank. On
run 25b's tree the bank clock pins arrived at 273 to 287 ps before the early
macro taps, within the registers' spread (270 to 291 ps, estimates after the
tree), and the latest register on global routes at 351 ps, under the 380 ps
cap (run 24: 335 ps).

Read registers
--------------

Commit 8ada93e registers each bank's read data in ``read_data_q`` beside the
macro, and the crossbar's 16-to-1 mux takes the response from there.
``bank_registers.tcl``, a hook before global placement, finds each bank's
wrapper cells by name (``u_xbar.g_bank[B].u_mem.*``) and the gates between
the macro pins and the first registers by connection, and puts them in a
region along the bank's pin edge, 6.48 um wide outside the 2.16 um halo.
Gates that serve more than one bank (512 buffers of each row's write data)
stay free. A bank with no ``read_data_q`` stops the flow; on the frozen
netlist the hook stopped at bank 0. Each bank's region held 631 cells: 256
read registers, 78 other wrapper cells and 297 gates of its pin cones.

Inside its strip global placement keeps the read registers out of pin
order. In run 25b 392 of the 4,096 ended more than 15 um from their pins,
the longest 55.6 um. Run 25c gave the read registers a region of their own
over the read data pins' 37 um; 275 were still further than 15 um (longest
41.1 um), and the rest of the wrapper, pushed to the other end of the edge,
moved the placement enough to raise overflow from 20 to 917 tracks, so it
was not kept. Run 25d keeps run 25b's regions, and a hook before detailed
placement (``read_register_rows.tcl``) moves every read register to the
height of the pin that drives it, next to the macro, for the legalizer to
settle. Tried on run 25c's resized database, that left 21 of 4,096 further
than 15 um, the longest 18.9 um.

Link region
-----------

The link region's 30 um margin reached 8 um into both bank rows at 56%
(run 25a). Its edge cells and the traffic between the west and east halves
then overflowed global routing in a band along the top of the south row
(y 73 to 88 um), over banks 10 to 13 and across the south gap. The region
now stops 10.8 um short of each bank row.

Router markers
--------------

Run 24's 195 markers were binned by place against its floorplan (the
router's report, 3 um either side of each bank's pin edge):

=================================================== ======== ===========
Place                                               Markers  Shorts
=================================================== ======== ===========
Mouths of the bank channels (20 um into the band)   70       13
Pin edges, read data end                            29       13
Pin edges, write data                               25       7
Pin edges, address and clock end                    18       10
Inside the channels                                 25       8
Elsewhere                                           28       3
=================================================== ======== ===========

Of the 72 at the pin edges, 64 are on M6 and lie from 0.1 um outside to
1.9 um inside the macro, at banks 11 (32), 4 (20), 3 (9) and 13 (9). So
they are not pin access faults on the macros' M4 pins, which all sit on
tracks. They are wires that cross the banks on M6, the only free horizontal
layer there, and turn down through V5 and V4 at the pin edge beside the
M6 straps, at the banks where the row's return logic gathered (run 17). At
the channel mouths the markers are the same traffic meeting the cells of
the middle band (end-of-line and cut spacing on M3 to M6, 13 shorts). With
the read data registered beside the pins at the middle band end, none of
that data needs to cross a bank, and in run 25b global routing left 20
tracks of overflow against run 12's 381,333 at the same outline.

Run 25c was taken into detailed routing to count markers at 56%, with its
917 tracks of overflow. The router's count fell from 647,834 after the first
iteration to 25,420 after the fourth (7.5 minutes, mostly M6 shorts), and it
was stopped there as not converging within the time left. Its last report
placed the markers where global routing had overflowed: west of the link
region beside the descriptor tables (x 60 to 120 um) and over bank 11 and
the channel between banks 10 and 11 (x 140 to 180 um, y 40 to 120 um), 8,790
of 12,710 on M6. No run at 56% has been routed to the end, so the markers of
the 56% outline are not known.

Results
-------

============================== =========== =========== =========== =========== ===========
Figure                         Run 24      25a         25b         25c         25d
============================== =========== =========== =========== =========== ===========
RTL                            frozen      frozen      8ada93e     8ada93e     8ada93e
Outline (um)                   516.8x344.5 461.7x307.8 461.7x307.8 461.7x307.8 461.7x307.8
Utilization of the outline     45.1%       56.5%       57.5%       57.5%       57.5%
Setup WNS placed (ps)          -38.4       -112.5      -271.3      -306.2      -276.3
Overflow (tracks)              0           20,617      20          917         24
Gcell edges short of tracks    0           1,398       1           0           0
Setup WNS, global routes (ps)  -597        -1,061      -517        -653        -634
Setup TNS, global routes (ns)  -146        -1,825      -286        -725        -485
Hold WNS, global routes (ps)   -2.2        -14.3       -25.7       -41.3       -17.7
``clk`` on global routes (ps)  253 to 335  291 to 411  275 to 351  257 to 375  264 to 380
Hold cells                     1,033       1,805       2,285       2,426       1,714
Read registers over 15 um                              392         275         0
============================== =========== =========== =========== =========== ===========

Clock figures are the tree report's on global-route estimates at SS, with
the macros' early clocks included in the minimum. Read register distances
are the floorplan check's, from each read data pin to its flop. Run 25d is
the flow as committed: its read registers stand a median 4.3 um from their
pins, 12.4 um at most, and the floorplan check passes with no listed miss.

Setup on global routes is set by long nets, not by the banks. In run 25b
the worst paths run from ``u_csr.u_axi`` to the CSR's ``max_block``
registers (-517 ps, ``clk_cfg`` to ``clk``), from ``read_data_q`` of north
bank 7 through the 16-to-1 mux to ``rd_resp_data`` (-509 ps), and from the
south row's write data copy to ``wd_in`` of banks 12 to 15 (-503 ps). Each
has one net that a placement-stage buffer drives at 60 to 85 fF, which costs
540 to 640 ps on global-route parasitics. The failing endpoints were 1,252 in
the link manager, 1,217 in the crossbar, 305 in the engine and 119 in the
CSR. There is no repair after global routing in this flow, so these nets
keep the buffering that placement estimates gave them.

In run 25d the latest register clock is 380.4 ps on global-route estimates,
0.4 ps over the 380 ps cap, at ``rd_resp_data[222]`` with the worst clock
pin slew (111.6 ps). On the tree stage's estimates the bank clock pins were
within the registers' spread in every run, so the longer bank branches are
not what sets the latest arrival.

Not done
--------

No run at 56% was routed to the end, so the router's markers, the
extractor and the slack after routing are unknown at this outline. Run 25d
was not detailed-routed for lack of time. Runs 25b and 25d share their global
placement (same inputs, same final placer overflow), so the 117 ps between
their setup figures comes from the moved read registers, the tree and the
repair after them. It was not traced further. The sign-off command was not run on any of these layouts.
