Run 12: the outline does not route at 56%
=========================================

Run 12 took run 11's netlist (commit 43bb21a) through the first clock tree
and into global routing, at the outline the target sets (1.5:1 at 56%,
461.7 x 307.8 um). Global routing could not get near a legal route. The first
routes overflowed by 794,933 tracks on 271,362 gcell edges, and after three
rounds 395,666 tracks were still over::

    M6  2,428,618 tracks  demand 1,730,075  (71.2%)  congestion 229,109
    Total                                   (47.2%)  congestion 381,333

The router judged 31% of the die to ask for more than detailed routing can
fill, up to 311% near (152.8, 4.6) um (its messages are in
``tools/logs/first-full-pass.txt``).

The overflow sits in the bank channels, north and south, and at their mouths
on the middle band. Each channel between a facing pair of banks carries the
two banks' read and write data (about 1,100 wires) to the middle band. The
banks block M1 to M4, so the only horizontal layer over them is M6, which
takes every jog out of a channel.

The same netlist was then placed at 45% and at 38% and routed globally on the
placed database, five rounds each, to see how much room the wires need:

=========================== =========== =========== ===========
Outline                     56%         45%         38%
=========================== =========== =========== ===========
Die (um)                    461.7x307.8 513.5x342.4 558.4x372.2
Placed WNS, slow (ps)       -299        -272        -174
Global route overflow       381,333     99,628      n/r
Edges short of free tracks  57,673      0           0
Die above what routes fits  31%         11%         8%
=========================== =========== =========== ===========

At 45% the router reported every overfull edge as having free tracks left,
and judged that such dies mostly close. The first full pass (run 13) is
therefore laid out at 45%, and the 56% outline stays open as a target miss
in ``signoff/pending``. The 56% run was made with the clock tree built, the
45% and 38% runs without, so their overflow figures are a little low against
the 56% one. The 38% run's overflow total was not read.
