Runs
====

Each row is one run of the flow at full size, from synthesis to the stage
named. Runs 01 to 04 used a placeholder netlist with the real ports, the 42
SRAMs at their real instance names and about 24,000 flops, while the units were
being written. It is kept out of the project. From run 05 on, the netlist is
synthesized from ``rtl/``.

Setup figures are the worst over the slow and fast corners, with scan flops,
clock gates, derates and uncertainty in. Up to run 12 they are read at
placement, before any clock tree, with hold at ideal clocks. Overflow is the
global placer's density overflow up to run 11, and from run 12 on the global
router's, in tracks. Runs 14 to 16 were made on branches while run 13 went
ahead on run 11's RTL; their RTL is in main's history, not in its tree.

===== =========== =================== ========= ======== ======= ========== ========= ========= ======== ==========================
Run   Netlist     Stage reached       Cells     Area um2 Util.   WNS ps     TNS ns    Hold ps   Overflow Record
===== =========== =================== ========= ======== ======= ========== ========= ========= ======== ==========================
01    placeholder grid (failed)       93,342                                                             `01-grid.rst`_
02    placeholder pins (failed)       93,342                                                             `02-pins.rst`_
03    placeholder placed              114,416   18,441   57.24%                                 0.100    `03-macros.rst`_
04    placeholder placed              115,639   18,491   57.39%  -424       -65       -11.0     0.100    `04-checks.rst`_
05a   RTL         placed              285,163   37,739   59.14%  -1,139     -5,553    -3.3      0.099    `05-rtl-first.rst`_
05b   RTL         placed, stitched    259,571   34,018   59.17%  -1,377     -7,450    +5.9      0.100    `05-rtl-first.rst`_
05c   RTL         placed, stitched    262,412   34,236   59.30%  -907       -5,930    -1.9      0.099    `05-rtl-first.rst`_
06    RTL (05c)   placed, stitched    269,298   34,782   59.65%  -1,158     -6,415    +2.8      0.096    `06-linkmgr-region.rst`_
07    RTL         placed, stitched    146,874   19,436   58.10%  -601       -1,299    -2.3      0.099    `07-rtl-stitched.rst`_
08    RTL         placed, repaired    143,240   20,528   57.26%  -246       -244.8    +7.7               `08-link-region-repair.rst`_
09    RTL         placed, repaired    148,447            57.02%  -354                                    `09-port-regions.rst`_
10    RTL         placed, repaired    148,886   21,355   57.04%  -231       -94.3     +8.7               `10-timing-round.rst`_
11    RTL         placed, repaired    152,139   21,654   57.25%  -215       -192.3    +3.6               `11-timing-round.rst`_
12    RTL (11)    global route                           57.2%   -299                           381,333  `12-outline-routability.rst`_
13    RTL (11)    routed, GDS         148,409   21,291   46.12%  -266       -190.7    +8.3      23,765   `13-first-full-pass.rst`_
14    branch      placed, repaired    149,800   21,345   57.84%  -329       -154.5    +1.9               `14-link-loop-branch.rst`_
15a   branch (14) placed, repaired    146,488   21,000   45.96%  -208       -38.3     +6.7               `15-two-cycle-loops-branch.rst`_
15b   branch      placed, repaired    151,920   21,832   45.85%  -157       -25.4     +4.8               `15-two-cycle-loops-branch.rst`_
15c   branch      placed, repaired    154,045   21,973   45.93%  -263       -46.1     +5.5               `15-two-cycle-loops-branch.rst`_
15d   branch      placed, repaired    156,243   22,163   46.04%  -124       -89.9     +2.5               `15-two-cycle-loops-branch.rst`_
16    branch      placed, repaired                               -181                                    `16-units-branch.rst`_
17a   RTL         global route        140,679   22,457   46.20%  -202       -141.3    +8.3      1,785    `17-routing-congestion.rst`_
17b   RTL (17a)   global route        156,580            46.16%  -197                           9,562    `17-routing-congestion.rst`_
18    RTL         routed, GDS         140,679   22,457   46.20%  -202       -141.3    +8.3      1,624    `18-merged-rounds.rst`_
19    RTL         routed, GDS         143,305   22,664   46.32%  -31        -1.1      +8.2               `19-link-manager-round.rst`_
20    RTL (19)    routed, GDS         143,305   22,664   46.32%  -31        -1.1      +8.2               `20-clock-tree.rst`_
21    RTL (19)    routed, GDS                            46.32%  -10.8      -0.1      +6.6      0        `21-routing-grid.rst`_
22    branch (21) routed, GDS                            46.32%  -50.8      -1.3      +7.6      1        `22-channel-tops.rst`_
23    RTL (19)    routed, GDS                            46.32%  -30.7      -0.4      +6.6      0        `23-main-line.rst`_
24    RTL (19)    routed, GDS                            46.35%  -38.4      -1.0      +6.2               `24-main-line-fixed-outline.rst`_
25a   RTL (19)    global route                           56.50%  -1,061     -1,825    -14.3     20,617   `25-outline-56.rst`_
25b   RTL         global route        178,844   25,522   57.46%  -517       -286      -25.7     20       `25-outline-56.rst`_
25c   RTL         global route                           57.46%  -653       -725      -41.3     917      `25-outline-56.rst`_
25d   RTL         global route                           57.46%  -634       -485      -17.7     24       `25-outline-56.rst`_
26a   RTL (19)    detailed route      157,444            46.35%  -38.4      -1.0      +6.2      0        `26-repair-after-routing.rst`_
26b   RTL (19)    detailed route      157,444            46.35%  -38.4      -1.0      +6.2      0        `26-repair-after-routing.rst`_
26c   RTL (19)    detailed route      157,444            46.35%  -38.4      -1.0      +6.2      0        `26-repair-after-routing.rst`_
26d   RTL (19)    routed, ECO, GDS    157,444            46.35%  -38.4      -1.0      +6.2      0        `26-repair-after-routing.rst`_
26e   RTL (19)    routed, ECO, GDS    157,444            46.35%  -38.4      -1.0      +6.2      0        `26-repair-after-routing.rst`_
27    RTL         routed, ECO, GDS                               -464       -752.9    -39.5     21       `27-merged-line.rst`_
28    RTL         routed, ECO, GDS    168,280   26,049   57.55%  -1,340     -1,650.8  -26.1     2,157    `27-merged-line.rst`_
29a   RTL (27)    detailed route                         57.55%  -371.5     -483.4    -39.5     21       `29-pin-edges.rst`_
29b   RTL (27)    detailed route                         57.55%  -578.0     -350.6    -15.2     738      `29-pin-edges.rst`_
29c   RTL (27)    routed, ECO                            57.55%  -371.5     -483.4    -39.5     21       `29-pin-edges.rst`_
29d   RTL (27)    routed, ECO                            57.55%  -371.5     -483.4    -39.5     21       `29-pin-edges.rst`_
30    RTL         routed, ECO, GDS    156,879   24,683   45.94%  -506       -284.2    -21.6     4        `27-merged-line.rst`_
31    RTL         routed, ECO, GDS                       45.94%  -765       -365.5    -23.6     2        `29-pin-edges.rst`_
32    RTL (30)    routed, ECO, GDS    169,085   26,055   45.94%  -309.0     -306.6    -36.9     3        `32-channels-and-repairs.rst`_
33    RTL (30)    routed, ECO, GDS    169,917   26,290   45.94%  -278.6     -171.6    -3.8      0        `32-channels-and-repairs.rst`_
34    RTL (30)    routed, ECO, GDS    169,917   26,290   45.94%  -278.6     -171.6    -3.8      0        `32-channels-and-repairs.rst`_
35    RTL (30)    routed, ECO, GDS    169,322   26,062   45.94%  -348.8     -191.6    -19.2     0        `32-channels-and-repairs.rst`_
36    RTL (30)    routed, ECO, GDS    169,322   26,062   45.94%  -348.8     -191.6    -19.2     0        `32-channels-and-repairs.rst`_
37    RTL (30)    routed, ECO, GDS    169,322   26,062   45.94%  -348.8     -191.6    -19.2     0        `32-channels-and-repairs.rst`_
38    RTL (30)    global route        169,679   25,986   45.94%  -406.4     -301.5    -22.2     30       `38-read-return.rst`_
39    RTL         detailed route      160,875   24,829           -252.3     -69.2     -15.7     8        `38-read-return.rst`_
40    RTL         routed, ECO, GDS    160,648   24,800   46.02%  -304.0     -107.9    -59.6     0        `38-read-return.rst`_
41    RTL (40)    routed, ECO, GDS    159,835   24,933   46.02%  -215.0     -64.5     -33.2     0        `38-read-return.rst`_
42    RTL (40)    global route                           46.02%  -215.0     -64.5     -33.2     0        `38-read-return.rst`_
43    RTL (40)    routed, ECO, GDS    159,913   24,774   46.02%  -224.4     -95.8     -9.7      0        `38-read-return.rst`_
44    RTL (40)    routed, ECO, GDS    159,913   24,774   46.02%  -204.3     -76.2     -6.8      3        `38-read-return.rst`_
45    RTL (40)    routed, ECO, GDS    163,359   24,710   46.02%  -207.1     -69.3     -5.5      0        `45-forecast-estimates.rst`_
46    RTL (40)    routed, ECO, GDS    163,359   24,710   46.02%  -188.3     -54.2     -2.3      0        `45-forecast-estimates.rst`_
47    RTL (40)    routed, ECO, GDS    163,359   24,710   46.02%  -203.9     -37.4     0.6       0        `45-forecast-estimates.rst`_
48    RTL (40)    routed, ECO, GDS    163,359   24,710   46.02%  -169.4     -30.9     -8.3      0        `45-forecast-estimates.rst`_
49    RTL (40)    routed, ECO, GDS    163,359   24,710   46.02%  -174.4     -80.8     -1.3      0        `45-forecast-estimates.rst`_
50    RTL (40)    routed, ECO, GDS    165,933   25,474   46.02%  -178.0     -13.3     -1.3      0        `45-forecast-estimates.rst`_
51    RTL (40)    routed, ECO, GDS    168,108            46.02%  -135.7     -49.8     -1.4      0        `51-clock-trim.rst`_
52    RTL (40)    routed, ECO, GDS    163,359   24,710   46.02%  -116.3     -34.0     -0.6      0        `51-clock-trim.rst`_
53    RTL (40)    routed, ECO, GDS    163,359   24,710   46.02%  -209.6     -65.7     -2.0      0        `51-clock-trim.rst`_
54    RTL (40)    routed, ECO, GDS    163,759   24,765   46.02%  -260.9     -37.3     +3.3      1        `51-clock-trim.rst`_
55    RTL (40)    routed, ECO, GDS    163,418   24,677   46.02%  -188.9     -27.7     +3.2      0        `51-clock-trim.rst`_
56    RTL (40)    routed, ECO, GDS    163,359   24,710   46.02%  -180.9     -57.5     -2.3      0        `51-clock-trim.rst`_
57    RTL         detailed route      184,607   27,855   47.34%  -238.6     -116.2    -6.5      53       `57-rtl-mends.rst`_
58    RTL         global route        183,017   27,482   47.40%  -231.8     -173.7    -3.5      449      `57-rtl-mends.rst`_
59    RTL (58)    routed, ECO, GDS    179,366   27,141   47.40%  -123.3     -30.1     -4.1      0        `57-rtl-mends.rst`_
60    RTL         detailed route      181,664   27,351   47.42%  -218.5     -45.9     -10.2     9        `60-crossbar-lead.rst`_
61a   RTL (60)    placed, repaired    177,192   26,974   47.42%  -116.9     -7.6      +0.8               `60-crossbar-lead.rst`_
61b   RTL (60)    routed, ECO, GDS    176,290   26,970   47.42%  -118.2     -2.9      +0.8      4        `60-crossbar-lead.rst`_
62    RTL (60)    routed, ECO, GDS    179,250   27,185   47.42%  -175.4     -3.9      +3.6      13       `62-grid-and-egress.rst`_
62b   RTL (60)    routed, ECO, GDS    180,773   27,484   47.42%  -110.9     -1.4      -10.9     3        `62-grid-and-egress.rst`_
63a   RTL (60)    routed, ECO, GDS    179,501   27,237   47.42%  -105.4     -16.7     -14.8     18       `62-grid-and-egress.rst`_
63b   RTL (60)    routed, ECO, GDS    180,773   27,484   47.42%  -132.7     -12.1     +2.0      4        `62-grid-and-egress.rst`_
64    RTL (60)    routed, ECO, GDS    179,964   27,262   47.42%  -97.3      -9.5      +1.3      0        `64-strap-pitch-and-macro-taps.rst`_
65    RTL         routed, ECO, GDS    181,333   27,459   47.41%  -162.3     -47.2     -4.4      10       `64-strap-pitch-and-macro-taps.rst`_
66    RTL (65)    detailed route      181,333   27,459   47.41%  -222.5     -57.9     +1.8      9        `64-strap-pitch-and-macro-taps.rst`_
67    RTL (65)    routed, ECO, GDS    181,333   27,459   47.41%  -202.6     -45.9     +1.4      7        `64-strap-pitch-and-macro-taps.rst`_
68    RTL (65)    routed, ECO, GDS    181,333   27,459   47.41%  -202.6     -45.9     +1.4      7        `68-last-eco.rst`_
===== =========== =================== ========= ======== ======= ========== ========= ========= ======== ==========================

Cells are those after placement, repair buffers included, without taps, end
caps and the SRAMs. Run 13's figures are those at placement; after the tree
it had -290 ps of setup slack and 4,410 hold buffers, on global routes
-851 ps, and detailed routing left 1,636 DRC markers. Runs 18 and 19 are
read at placement too; after the tree run 18 had -565 ps and 8,802 hold
buffers, run 19 -587 ps and 9,962, and run 18's detailed routing left 103
markers. Run 20 rebuilds the tree on run 19's placement, so its placed
figures are run 19's. After its tree, setup is +9.1 ps with 1,208 hold
buffers, and -758 ps on global routes, and its detailed routing left 2,942
markers. Run 22 is a branch whose keep-outs were not kept. Run 23 is the
main line after runs 20 to 22: +1.9 ps after its tree with 1,642 hold
buffers, -573 ps on global routes, and 344 router markers. Run 24 fixes the outline
and the stitch: -34.7 ps after its tree with 1,033 hold buffers, -597 ps on
global routes and 195 router markers. From run 25 on, the
outline is 461.7 x 307.8 um (the locked die area), the RTL from 25b on has the
bank read registers, and WNS, TNS and hold are read on global routes (the
tree report), since placed figures decided nothing in runs 19 to 24. Placed, runs 25a
to 25d were at -112.5, -271.3, -306.2 and -276.3 ps. Run 25c's detailed
route was stopped after four iterations (25,420 markers). Runs 26a to 26d add a repair on global routes
and an ECO after routing to run 24's flow, with the same placement and tree.
Run 26d has -529.6 ps on global routes after Vt swaps, 185 router markers,
-325.4 ps routed on the flow's own extraction, and 2,570 markers after its
ECO. Run 26e reruns the ECO without padding hold (-288.5 ps, 2,751 markers).
Runs 26a to 26c were stopped in detailed routing. Runs 27, 28 and 30 are the
merged line (bank read registers, turned banks, both repair stages and the
feedback fixes): at 56% run 27 left 955 router markers and run 28, on a
netlist one small fix apart, 462,539; at 45% run 30 left 549 and ends at
-280.2 ps on the final layout, so the flow keeps the 45% outline. Run 29a routes run 27's repaired global routes with the descriptor tables and link memories moved by
a few nanometres to where the new floorplan puts them (430 router markers
against run 27's 955), so its WNS, TNS, hold and overflow are run 27's on
global routes after the Vt swaps. Run 29b is the flow from the new floorplan
at 4 threads, read at the same point, and was stopped in detailed routing. Runs
29c and 29d rerun the ECO with a second router call, on the routed databases
of runs 27 and 29a (1,361 and 1,234 markers after it). Run 31 takes both
through the whole flow at 45%: 322 router markers but 419.9 ps of clock
insertion and 6,780 hold cells, so the main line keeps run 30's flow. Runs 32 to
36 block the bank-row channel that no macro pins face (32), price speed higher
in the repairs (33), take the router's routed repair as the ECO (34) and the
narrow macros' pin edges of run 29 (35, and 36 as the committed main line at
8 threads). Run 36 ends at -144.3 ps on the final layout with hold +1.1 ps
and 540 router markers. Run 37 repeats run 36's ECO with two changes that
gave the same figures, and was not kept. Runs 38 to 44 build the crossbar's read
return by place: run 38 let placement rebuild cones (not kept) and added slew
repair on global routes, run 39 kept group terms of neighbouring banks, run 40
groups the two banks that face one channel (placed at -103.9 ps), run 41 puts
the readers' bank selects beside their banks (-112.9 ps on the final
layout, 248 router markers), run 42 tried the router's clock tree repair on
run 41's global routes, which changed nothing, and run 43, the main line,
gives every scan input a port buffer (-82.6 ps, 98 router markers); run 44
tightens the clock tree's skew bound (skew 63.2 ps, -66.5 ps, but 589
router markers). Run 45 has every stage's estimates forecast the
extraction (-14.4 ps on its final layout); run 46 moves late register clock
gates up the tree and mends router markers at the end of the routed repair;
run 47 is run 46 with the skew bound at 20 ps; run 48 keeps a macro's own
branch where no tap does better and moves late branches up the tree; run
49, the main line, is run 48 with the bound at 20 ps (+2.5 ps, skew 68.1
ps, 98 router markers). Runs 46 to 49 reuse run 45's placement. Run 50
sets the barred cells in the floorplan's repair and the repair after
placement (skew 61.5 ps, but 383.0 ps of insertion and -4.5 ps), and is not
taken in. Run 49's whole sign-off ran this session (``SIGNOFF FAIL``: 22
checks pass, setup, hold, IR drop and clocks among them; routing, drc, lvs,
electrical and goals open). Run 51 sets the barred cells in the repair
after placement alone (391.2 ps of insertion); runs 52 and 53 hold early
clock branches back after the tree stage on run 49's placement (run 53b:
skew 52.4 ps, but -5.9 ps of setup); run 54 draws the link region's west
edge nearer, and run 55 narrows the grid's via stacks, and both came out
with a later tree. None of these is taken in. Run 56 holds register leaves
back from 12 ps and is the new main line (+3.6 ps of setup, 46.6 ps of skew
at SS and 50.3 ps at FF, 61 router markers). Runs 57 to 59 lay out the RTL
mends of commit c209019 (57 without the engine's bearer look-ahead): run 57
was stopped in its ECO and run 58 after global routing, and run 59 keeps the
table of recent tails out of the link region and is the new main line
(-33.1 ps of setup on the final layout, 399.1 ps of insertion, 202 router
markers). Runs 60 and 61 lay out the crossbar's lead for enqueue's writes
(commit 8ed1c0f): run 60, with an egress port region and a 20 ps repair
margin, was stopped in detailed routing, run 61a (margin only) after
placement, and run 61b (run 59's flow with two-column grid via stacks, at
four threads) is the new main line (-12.4 ps of setup on the final layout,
365.2 ps of insertion, 282 router markers); run 61a's figures are the
placement's. Runs 62 and 63 lay out the same netlist with the M9 straps at
twice the density, the test enable trees repaired again on global routes and
M5 kept off the narrow macros' pin edges (62, with the egress port
registers' clock held back by 35 ps), back-to-back narrow macros 56 nm apart
(62b), without the held-back clock (63b, on run 62b's placement) and with
the egress port registers in a small region at their pins (63a, the new
main line: +7.2 ps of setup on the final layout, 381.4 ps of insertion, 6
router markers). Runs 64 to 67 lay out the M5 straps at twice the density,
macro clock taps charged with the delay they add to their net's other loads,
and a hold stage on the extraction of the repaired DEF, on run 63a's netlist
(64) and on the grant skid's stale marks (commit a77876a, runs 65 to 67; run
66 was stopped in detailed routing); run 67 ends at -3.6 ps of setup on the
final layout, with 371.4 ps of insertion. Run 68 reruns only run 67's last
ECO, which now also mends slew and clocks the registers of near misses of
setup through a buffer (+2.0 ps of setup, 371.0 ps of insertion, 6 router
markers), so its other figures are run 67's. Overflow for runs 57 to 68 is
read after the repair on global routes. Run 51's area was not kept. From run 38 on,
WNS, TNS and hold are read on global routes before the repairs, and cells
and area are the placement report's, less its 13,514 taps. Run 19's whole
sign-off is recorded in `19-whole-signoff.rst`_. Area is their area, and utilization
counts cells, taps and SRAMs over the core. Up to run 24 the outline is drawn
at 45% from the synthesized area, and from run 25 on the utilization is that
of the synthesized area in the fixed outline (``build/flow/outline.txt``).

.. _01-grid.rst: 01-grid.rst
.. _02-pins.rst: 02-pins.rst
.. _03-macros.rst: 03-macros.rst
.. _04-checks.rst: 04-checks.rst
.. _05-rtl-first.rst: 05-rtl-first.rst
.. _08-link-region-repair.rst: 08-link-region-repair.rst
.. _09-port-regions.rst: 09-port-regions.rst
.. _10-timing-round.rst: 10-timing-round.rst
.. _11-timing-round.rst: 11-timing-round.rst
.. _06-linkmgr-region.rst: 06-linkmgr-region.rst
.. _07-rtl-stitched.rst: 07-rtl-stitched.rst
.. _12-outline-routability.rst: 12-outline-routability.rst
.. _13-first-full-pass.rst: 13-first-full-pass.rst
.. _14-link-loop-branch.rst: 14-link-loop-branch.rst
.. _15-two-cycle-loops-branch.rst: 15-two-cycle-loops-branch.rst
.. _16-units-branch.rst: 16-units-branch.rst
.. _17-routing-congestion.rst: 17-routing-congestion.rst
.. _18-merged-rounds.rst: 18-merged-rounds.rst
.. _19-link-manager-round.rst: 19-link-manager-round.rst
.. _20-clock-tree.rst: 20-clock-tree.rst
.. _21-routing-grid.rst: 21-routing-grid.rst
.. _22-channel-tops.rst: 22-channel-tops.rst
.. _23-main-line.rst: 23-main-line.rst
.. _24-main-line-fixed-outline.rst: 24-main-line-fixed-outline.rst
.. _25-outline-56.rst: 25-outline-56.rst
.. _26-repair-after-routing.rst: 26-repair-after-routing.rst
.. _27-merged-line.rst: 27-merged-line.rst
.. _29-pin-edges.rst: 29-pin-edges.rst
.. _32-channels-and-repairs.rst: 32-channels-and-repairs.rst
.. _38-read-return.rst: 38-read-return.rst
.. _45-forecast-estimates.rst: 45-forecast-estimates.rst
.. _19-whole-signoff.rst: 19-whole-signoff.rst
.. _51-clock-trim.rst: 51-clock-trim.rst
.. _57-rtl-mends.rst: 57-rtl-mends.rst
.. _60-crossbar-lead.rst: 60-crossbar-lead.rst
.. _62-grid-and-egress.rst: 62-grid-and-egress.rst
.. _64-strap-pitch-and-macro-taps.rst: 64-strap-pitch-and-macro-taps.rst
.. _68-last-eco.rst: 68-last-eco.rst
