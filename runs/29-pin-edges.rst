Run 29: pin edges of the narrow macros, and the ECO's markers
=============================================================

Run 27 is the first layout at the 56% outline with the bank read registers,
the repair on global routes and the ECO after routing. Its router left 1,204
markers after the first call and 955 after the second (run 24: 195), and the
ECO raised them to 1,559. Run 29 finds where those markers come from. Every
run here used 4 threads and seed 1 on run 27's netlist.

Where the markers are
---------------------

We binned the markers of the router's reports by the centre of each marker.
The descriptor tables stand at x 72 to 138 um and y 115 to 193 um, banks 10
and 11 at x 93 to 186 um along the south edge, and the link memories at x 165
to 297 um and y 106 to 201 um.

=========================================== ============ ============
Place                                       Run 27 route Run 27 ECO
=========================================== ============ ============
Descriptor tables (x 60-150, y 105-205)     653          646
South banks, link corner (x 120-200,        238          910
y 40-120)
Link cluster (x 150-310, y 95-210)          5            0
Elsewhere                                   59           3
Total                                       955          1,559
Against a VDD or VSS shape                  641          675
=========================================== ============ ============

Descriptor tables
-----------------

Of the 653 markers at the descriptor tables, 651 lie within 0.3 um of the
east pin edges of tables 0 and 4 (332 and 319), on M4. Tables 2 and 6 stand
in the same orientations with the same pins, and have none. The first lines
of run 27's report show the pattern, one marker on each pin next to a supply
stripe::

  violation type: Corner Spacing
      srcs: net:_031224_ net:VDD
      bbox = (80.5100, 115.4160) - (80.5330, 115.4400) on Layer M4
  violation type: Corner Spacing
      srcs: net:_031225_ net:VDD
      bbox = (80.5100, 115.5360) - (80.5330, 115.5360) on Layer M4

The VDD shape is the table's own supply stripe. The kit draws every SRAM's M4
stripes from 0.048 um inside one side edge to 0.048 um inside the other
(``RECT 0.048 0.384 8.312 0.480`` in the register file's view), so each stripe
ends 0.024 um from the pins at 0 to 0.024 um. A wire that runs along M4 into
a pin keeps clear of that end. A via dropped onto the pin does not, because
its M4 landing is 0.046 um long. In run 27, 266 such vias sit on the pins of
tables 0 and 4, for example on ``rdata_out[2]`` of table 4::

  - _031224_ ( u_desc.g_table\[4\].u_mem.u_ram rdata_out[2] ) ...
    NEW M5 ( 80556 115280 ) ( * 115404 )
    NEW M4 ( 80556 115404 ) VIA45

The M5 tracks lie at 0.012 um plus multiples of 0.048 um. Tables 0 and 4 have
their pin edge at x 80.558 um, so a track runs at 80.556 um, 2 nm inside the
edge and over the pins, and its via's landing reaches to 80.533 um, 0.023 um
from the stripe end. The pin edge of tables 2 and 6 is at 113.478 um, and the
nearest track runs 6 nm outside it. The router's 63 vias on those pins sit
at 113.484 um and break no rule.

The router comes down onto the pins of tables 0 and 4 because their readers
stand west of the pin edge, in the rows below table 4 and above table 0
(x 79 um), while the facing tables 1 and 5 run their own pins west along the
same M4 tracks, since facing pins lie at equal heights. The pin channels
between the tables hold no cells at all: with the 2.16 um halos on both
sides, a 16.2 um channel leaves rows of 11.88 um, and the tap step drops rows
under 14 um. The macro grid does not cause the markers. Its M5 straps start
0.192 um from each macro's west edge whatever the orientation. On tables 0,
2, 4 and 6, whose pins face east, the last strap pair then ends 0.914 um
short of the pin edge, and that free strip of M5 is where the wires of tables
0 and 4 come down. On the other four the first strap stands 0.192 um from the
pins, and none of the grid's vias to the stripes appears in the markers.

Fix
---

The fix tried here places the descriptor tables and the link memories so
that an M5 track runs a quarter pitch (12 nm) outside every pin edge. It is
not in the main line's ``floorplan.tcl`` (see run 31 below). It
reads the track pattern from the block, snaps each cluster's first east pin
edge, and repeats the facing pairs at 32.928 um (a whole number of pitches)
instead of 32.92 um, so back to back tables stand 8 nm apart. The 16.2 um pin
channel is an odd number of half pitches, which puts the facing west edges a
quarter pitch off the track as well; the script stops if the channel is
changed to a width where that no longer holds. The tables move by 6 to 14 nm
and the link memories by up to 16 nm.

Results
-------

Run 29a puts the 24 narrow macros where the new floorplan draws them, on a
copy of run 27's repaired global routes (``grt_repair.odb``), and runs the
detailed route step of the flow on it. Nothing else changes, so the markers
compare with run 27's directly. A first trial moved only the descriptor
tables and gave 479 markers, 44 of them at the tables.

=========================================== ============ ============
Markers                                     Run 27       Run 29a
=========================================== ============ ============
First router call                           1,204        908
Second router call (kept)                   955          430
Descriptor tables                           653          48
South banks, link corner                    238          294
Link cluster                                5            32
Elsewhere                                   59           56
Against a VDD or VSS shape                  641          2
=========================================== ============ ============

From the log of run 29a::

  detail_route: 908 markers after the first call, 430 after the second

Of the 48 markers left at the descriptor tables, 31 are at the west pin edge
of tables 3 and 7, mostly end-of-line rules on M4 and M5. The south cluster
moves between 238, 294 and 369 markers from one trial to the next on the same
placement, so there the router's own spread hides any effect of the move.

.. image:: 29-descriptor-tables-run27.png
.. image:: 29-descriptor-tables-run29a.png

The pictures show the descriptor tables on run 27's placement (x 60 to
150 um, y 100 to 205 um) with the markers of run 27 and of run 29a as black
squares.

Run 29b took the flow from the floorplan to detailed routing with the new
floorplan. Its placement came out unlike run 27's: after the repair on global
routes 738 tracks overflowed (run 27: 21), and setup on global routes was
-578.0 ps after the Vt swaps (run 27: -371.5 ps). The global route's own
report put 765 of its 1,503 congested gcells in columns below the descriptor
tables (x 80 to 120 um, y 80 to 120 um). The first router call went from 531,594 violations to
106,704 in three iterations, and the run was stopped there. Run 27 ran at 8
threads, and the flow counts the thread count as an input of every layout
stage, so the placement differs for two reasons at once. We did not separate
them.

South banks and the link corner
-------------------------------

The second cluster has two parts. One is the mouth of the bank 10 and 11
channel at the south-west corner of the link region (x 130 to 150 um, y 84 to
100 um). The other runs along the east edge of bank 11 (x 176 to 192 um, y 60
to 106 um), mostly M6 shorts and end-of-line rules on M6 inside the bank's
edge. Of the 107 nets in the markers of that second part, 63 have pins both
west and east of bank 11, so their wires cross the bank on M5 and M6 and turn
down at its east edge. Example nets go from buffers at (141, 94.5) um, fed
from the descriptor area at y 155 um, to gates at x 189 to 205 um and y 68 to
75 um in the south gap. The pin channel between link memories 8 and 9
(x 173.4 to 189.6 um) also opens right above that corner, so the link
memories' wires to the south gap meet the crossing traffic there. We did not
change the layout for this part.

ECO markers
-----------

Run 27's ECO added 258 buffers for slew (``load_slew*``) and 4 hold buffers,
240 of the 262 being BUFx2 or BUFx3. It resized 99 cells, 97 of them to a
smaller drive, and rerouted 589 nets, and it took the slew violators from 430
to 3 on the timer's estimate. Of the new buffers, 205 stand in
the south cluster and 77 within the two parts above. Most split long wires
that are already buffered: 181 follow a ``rebuffer`` or ``load_slew`` cell of
the earlier repairs, and 173 drive one load. Their wires are the crossing
traffic of the south cluster, whose routes detour there.

Against the route stage's report, the ECO's report has 920 new markers and
316 fewer old ones. Of the new, 906 are in the south cluster and 771 in its
two parts, but only 148 touch a net of a new or resized cell. The ECO's
single router call therefore mostly reworks the markers that routing left,
and ends worse than the route stage's second call, which went from 1,204 to
955.

ECO with a second router call
-----------------------------

A version of ``eco.tcl`` tried here calls the router a second time when the
first call leaves markers, and keeps the second call's wires only when they
end with fewer, as the detailed route step does. Run 29c reran run 27's ECO that way on run 27's
routed database and extraction. The edits repeated run 27's exactly (362
cells changed, 589 nets rerouted, the same slack and slew figures), and so
did the first call's 1,559 markers::

  router markers 1559 after the first call, 1361 after the second

Run 29d ran the new ECO on run 29a's routed database, after extracting it
the way the flow does. Its edits were of the same size (362 cells, 594 nets),
and setup went from -285.9 to -285.1 ps on the timer's estimate::

  router markers 1314 after the first call, 1234 after the second

=============================== ============ ============ ============
Markers                         Run 27 ECO   Run 29c      Run 29d
=============================== ============ ============ ============
Before the ECO                  955          955          430
After the ECO                   1,559        1,361        1,234
Descriptor tables               646          661          26
South banks, link corner        910          697          1,163
Elsewhere                       3            3            45
=============================== ============ ============ ============

The second call takes back a third of what the ECO adds on run 27 and a
tenth on run 29a. What stays is in the two parts of the south cluster (584
of run 29c's markers and 1,000 of run 29d's). The router's log of run 29d
says why::

  [INFO GRT-0752] Incremental routing of 636 nets left an overflow of 1842. ...
  [INFO DRT-9862] 376 nets go on from parts of the wires that an incremental global route took off.
    39 at ( 141.26 93.62 ) - ( 142.33 94.98 ): more nets than tracks
    28 at ( 189.24 103.63 ) - ( 189.93 105.00 ): more nets than tracks

The ECO's buffers split nets whose wires already run through the full gcells
at the channel mouth and at bank 11's north-east corner. The incremental
global route then overfills those gcells and moves the wires of about 370
more nets, and the detailed router cannot fit them. So the ECO should keep
its new nets out of those gcells rather than route them harder: take the
gcells that the route stage's report marks as crowded as keep-outs for the
buffers (a placement blockage in the ECO's ``detailed_placement``), or leave
the nets there unbuffered and mend their slew by resizing the driver. Neither
was tried, and the first part of the cure is fewer crossings there to begin
with, which needs a fix of the south cluster itself.

Not done
--------

The south cluster's cause is read from the layout and the nets, and no fix
for it was tried. Run 29b's congested placement was not traced, and no run at
4 threads with the old floorplan was made to separate the thread count from
the floorplan change. No run here reached the final stage, so slack after
routing, the extractor, the route check and the sign-off were not run on the
new floorplan. Runs 29a, 29c and 29d ran the flow's own scripts
through its run target on copies of the databases, not through ``make``.

Run 31: the whole flow at 45%
-----------------------------

Run 31 took the new floorplan and the ECO's second router call through the
whole flow at the 45% outline, at 8 threads, on run 30's netlist. The router
left 755 markers after its first call and 322 after the second (run 30: 722
and 549), and 638 after the ECO (run 30: 796). But its placement came out
different enough to cost the clock tree: insertion 419.9 ps at SS against
the specification's 380 ps, skew 122.9 ps (run 30: 352.4 ps and 96.5 ps),
hold -65.8 ps before the ECO, which then added hold cells up to 6,780 (run
30: 2,396), and setup -334.5 ps on the final layout (run 30: -280.2 ps).
With one run of each we cannot tell the floorplan change from the placement
noise that runs 27 and 28 showed. The main line keeps run 30's flow, and
the pin edge offsets and the ECO's second call are not in it: both go in
again with a run that separates their effect from the placement's.
