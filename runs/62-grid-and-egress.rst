Runs 62 and 63: the grid's drop, the egress port registers, the narrow macros' markers
======================================================================================

Run 61b, the main line at the start, had four open faults in its sign-off
slices that the flow could act on: static IR drop over 3% on both rails
(3.09% and 3.18%), setup 14.9 ps short at SS from ``eg_tready`` to the
egress port registers, 15 pins over the slew limit at SS, and 282 router
markers with 72 shorts. Four layouts were made from one netlist (run 60's
synthesis, 153,801 cells, commit 8ed1c0f's RTL), each at four threads, two
side by side at a time.

Causes found
------------

* Drop. Each M9 strap meets each M6 strap of its net through one via stack
  from M6 to M9, and since run 61b the stacks keep two columns of cuts (for
  the M7 width rule): 6 cuts on V6 and V7 and 4 on V8 where run 59 had
  twice as many. The router's own drop analysis (``analyze_power_grid`` on
  run 61b's placement, with the grid ripped up and rebuilt, default
  activity, the platform's via resistances) reads 10.47% on VDD and 10.96%
  on VSS for run 61b's grid, 8.27% and 8.75% for run 59's, and 7.39% and
  7.79% with M9 straps every 10.8 um instead of 21.6 um. These are not the
  sign-off's figures, only a comparison of grids on one placement: the
  sign-off read 3.09% and 3.18% on run 61b and 2.42% and 2.62% on run 49's
  grid. M7 carried 370 mm of run 61b's signal wire against 906 mm on M6, so
  the extra stacks go under M9 (whose M7 pads cost M7 tracks) and M6 keeps
  its straps.
* Slew. 13 of the 15 pins were on the test enable trees, which the SDC holds
  at 0: no repair after the one behind the placement sees their slew. One
  INVxp33 drove five inverters in bank 8's scan-enable tree (380 ps against
  320).
* Shorts beside descriptor tables 1 and 5. The router ran M5 along the
  track 36 nm inside the pin edge, over the macro, and dropped vias onto the
  pins from it; their M4 landings reached the macros' M4 supply stripes,
  which end 24 nm inside the pins (11 shorts to VDD and VSS).
* Back-to-back narrow macros stood 8 nm apart, so the two macros'
  obstructions broke the M1 to M4 spacing rules: 30 of the 282 markers, and
  1,320 checks among cells that the router counts apart.
* ``eg_tready`` enables the 161 egress port registers, whose outputs leave
  on ``eg_tdata`` and the rest with the same 410 ps budget; the placer kept
  the registers beside the crossbar's read return, up to 350 um from the
  pins.

Runs
----

* Run 62: M9 straps every 10.8 um; the test enable trees repaired again on
  global routes with their constants lifted; a 72 nm M5 blockage along the
  pin edge of each of the 24 narrow macros before detailed routing; and the
  egress port registers' clock held back by about 35 ps (a buffer on each
  of their 33 leaf nets, chosen at the tree stage).
* Run 62b: run 62 with back-to-back narrow macros 56 nm apart (one more M5
  pitch per pair, so that every pin edge keeps its place against the M5
  tracks).
* Run 63b: run 62b without the held-back clock, from run 62b's placement.
* Run 63a: run 63b with the 161 egress port registers, the output valid
  flop and the output skid's two valid flops in a 14 x 17.8 um region at the
  egress pins (x 502.8 to 516.8 um, y 158.0 to 175.8 um, under the HARQ
  tables' halo), from a new placement.

Figures on the final layout are read on OpenROAD's extraction of the final
DEF (the sign-off's), at SS for setup and insertion and at FF for hold.

================================ ============ ============ ============ ============ ============
Figure                           Run 61b      Run 62       Run 62b      Run 63b      Run 63a
================================ ============ ============ ============ ============ ============
Placement WNS / TNS              -68.0 ps /   -45.6 ps /   -229.2 ps /  (62b's)      -116.4 ps /
                                 -2.35 ns     -0.98 ns     -30.6 ns                  -17.6 ns
Global routes, after repair      -33.5 ps,    -81.7 ps,    -110.8 ps,   -84.6 ps,    -85.6 ps,
                                 overflow 4   overflow 13  overflow 3   overflow 4   overflow 18
Router markers, first call       536          30           6            6            6
Router markers, final            282          30           6            6            6
Setup, final extraction          -12.4 ps     -8.7 ps      -86.6 ps     -51.1 ps     +7.2 ps
Hold, final extraction           +4.9 ps      +2.4 ps      +5.5 ps      +4.9 ps      +8.1 ps
Insertion ``clk`` at SS          365.2 ps     400.8 ps     438.8 ps     418.1 ps     381.4 ps
Skew ``clk`` at SS / FF          39.8 /       83.1 /       97.7 /       70.6 /       51.9 /
                                 43.8 ps      62.3 ps      77.8 ps      71.6 ps      55.8 ps
Hold cells                       2,528        2,184        2,858        2,658        2,161
================================ ============ ============ ============ ============ ============

Run 62's worst paths on its final layout were both sides of the egress port
registers at once: ``eg_tready`` to ``u_egress.out_beat[109]`` at -8.7 ps
and ``u_egress.out_beat[107]`` to ``eg_tdata[61]`` at -8.4 ps. A clock
offset moves slack from one side to the other and cannot mend both, and the
held-back registers were the latest sinks of the tree (the last 151 sinks,
371.8 to 400.8 ps, are all port registers), past the specification's 380 ps
of insertion and 60 ps of skew. The held-back clock was not kept. Without
it, on run 62b's placement (run 63b), the output side failed by 51.1 ps. In
run 63a the registers stand at the pins, and both port budgets are met; the
worst paths of the final layout are elsewhere.

Run 63a is the new main line. Its latest sinks are link manager registers
on two leaves at the end of the link region's branch (380.9 to 381.4 ps),
1.4 ps over the insertion limit; that miss is listed. The router's markers
fell from 282 to 6 in every run with the M5 blockage, and the 1,320 checks
among cells were gone in every run with the wider gap.

The router's extractor took run 62's final layout, the first without
shorts, and read 159.5 to 224.5 ps of ``clk`` insertion at SS where the
DEF's extraction reads 317.6 to 400.8 ps. The route check and the clock
report now read the DEF's extraction (the sign-off's) and fall back on the
router's only as a miss.

Sign-off slices of run 63a
--------------------------

No whole sign-off ran on run 63a. Slices (``--only``, each with its own
folder, on the flow of commit 96f1839) gave:

=========== ======== =============================================================
Slice       Verdict  Figures
=========== ======== =============================================================
slack       pass     setup +10.6 ps at SS, hold +8.1 ps; every mode and corner
                     met (the slice failed only on its two listed rows for setup,
                     since removed)
electrical  pass     slew, capacitance, fanout and port buffers met (the slice
                     failed only on its listed slew row, since removed)
lvs         pass     no short, no open, every item (the listed shorts row
                     failed as stale and is removed); the first try was stopped
                     by the kernel for memory beside the other slices
routing     pass     no short, no open, no rule item, nothing outside the die or
                     above M7 (2,922 s at one job; the listed rows failed as
                     stale and are removed); the first try, at two jobs beside
                     the other slices, was stopped by the kernel for memory
drc         FAIL     V0.M1.AUX.3 2 markers inside two cells (listed); M1.W.1,
                     M4.S.2, M5.S.2 and the V4, V5 and V6 spacing rules gone
                     (their rows failed as stale and are removed); 364 of 1,820
                     windows
layout      FAIL     size, structure, grid, placement, crossings, parasitics,
                     macros, corners, power pass; ir 2.61% on VDD (pass) and
                     3.01% on VSS (fail, listed); clocks (24 of
                     24), sdc, constrained, exceptions pass; goals: die area
                     fails (listed), bench figures not measured in a slice
                     without the bench; power 248.4 mW (macro figures are
                     estimates); 10,420 s
=========== ======== =============================================================

The VSS drop's worst node is ``clkbuf_leaf_1_clk`` at (174.6, 77.8 um),
among bank 11's read registers and clock gates at the east edge of the
south channel between banks 10 and 11. The core grid's M5 straps stand
every 10.8 um, and the pair that would fall at x = 178.1 to 178.5 um
reaches into bank 11's halo and is left out, so the rails there are fed
from the strap at x = 167.4 um alone. The RTL slice was not run again: RTL,
bench and synthesized netlist are those of run 61b's RTL slice, where every
check passed. The final netlist was proved equal to the RTL (63 s), and the
project's own checks pass on it (scan flush, reset, BIST and BIST fault
runs, macro pin slack with 0 of 504 entries negative, SLVT 23.49%, views
with 13 of 13 comparisons).

The routing check of run 61b
----------------------------

The sign-off's routing check of run 61b, run alone this time, ended after
6,045 s: 0 opens, no wire outside the die or above M7, and 72 shorts and 30
rule items (``rules/TYPE/LAYER``) at the router's markers. It was run to
name the items that the open-item rows must list; run 63a's routing slice
replaces it.

Not run
-------

No whole sign-off ran on run 63a; the slices above are its sign-off
figures. Runs 62, 62b and 63b had no sign-off slice. The drop of run 62's
grid was started in the sign-off's ir check and stopped before it ended,
when run 63a's slices needed the memory.
