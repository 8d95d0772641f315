Runs 60 and 61: the crossbar's lead for enqueue, and a flow taken back
======================================================================

The last RTL change of the port faults (five-engine ingress at 0.989 beats a
cycle) was traced to enqueue's bank writes, not to the descriptor pick. In
13 windows of the pool case, every lost beat followed two or more refused
writes in a row, because each bank's round-robin arbiter served up to 11
other ports first and enqueue holds only one pending write of each kind.
Enqueue's write now goes ahead of the rotation at each bank unless it had the
bank in the last cycle (commit 0931865). The new ``ingress_sizes`` case
(48, 64 and 300-byte PDUs beside busy engines) failed on the RTL before it at
five engines (64 bytes: 0.966 beats a cycle) and passes after it (1.000);
the pool case reads 1.000 at one and five engines. Every other figure is
kept: retransmission latency 9, ACK to allocation 6, BIST 22,790 cycles.
The sign-off's Verilator bench on that RTL passes 16 of 16 items (ingress
16.0, egress 15.995, assembly 25.441 bytes a cycle, against 25.547 before,
since the engines now wait behind enqueue on a conflict). The crossbar's
unit bench checks the waits the rule allows: one cycle for enqueue, 2(NP - 1)
for every other port.

The new RTL (153,801 synthesized cells) was laid out three times.

Run 60: egress region, repair margin, grid stacks
-------------------------------------------------

Run 60 took three flow changes at once, each from run 59's final layout:

* the 161 egress port registers and the two skid valid flops in a region
  beside the egress pins, because eg_tready missed setup at 37 of them
  (-20.7 ps) and eg_tdata[30] its output budget (-9.2 ps) with the registers
  up to 350 um from the pins;
* a setup margin of 20 ps in the repairs before routing, because every
  failing path of run 59 lost 38 to 74 ps to skew that routing added;
* the grid's M6 to M9 via stacks held to two columns of cuts, for the 194
  M7.W.2 markers of run 59's sign-off (M7 pads 1.31 and 1.39 um wide, 0.37
  and 0.63 um with two columns).

At four threads on run 59's netlist the three placed at -42.5 ps and -0.93 ns.
On the new netlist at eight threads, run 60 placed at -104.9 ps and -41.8 ns,
ended global routing at -134.3 ps with 9 tracks of overflow, and after 35
minutes of detailed routing still had 2,350 violations, 1,032 of them shorts
on M6. Its placement picture shows the engines' logic, kept off the east
edge, spread into the south channels between the banks down to the die edge,
where the shorts were (x 360 to 480 um, y 0 to 80 um). It was stopped.

Runs 61a and 61b: one change at a time
--------------------------------------

Both took the region out and kept the grid stacks, at four threads beside
the sign-off of run 59. Run 61a kept the 20 ps margin and placed at
-116.9 ps and -7.61 ns: the repair after placement spends its steps on the
ends within the margin and judged the rest out of reach. It was stopped at
global routing. Run 61b is run 59's flow with the grid stacks, and is the
new main line.

================================ ============ ============ ============
Figure                           Run 59       Run 60       Run 61b
================================ ============ ============ ============
Synthesized cells                153,707      153,801      153,801
Placement WNS / TNS              -71.2 ps /   -104.9 ps /  -68.0 ps /
                                 -9.58 ns     -41.8 ns     -2.35 ns
Tree latency at the tree stage   342.5 to     341.5 to     331.7 to
(estimates)                      359.3 ps     356.0 ps     344.9 ps
Global routes, after repair      -103.2 ps,   -134.3 ps,   -33.5 ps,
                                 overflow 0   overflow 9   overflow 4
Router markers, first calls      648          stopped      536
Router markers, final            202          stopped      282 (72 shorts)
Setup, routed repair             -33.7 ps     stopped      -4.3 ps
Setup, final extraction          -33.1 ps     stopped      -12.4 ps
Hold, final extraction           +7.8 ps      stopped      +4.9 ps
Insertion ``clk`` at SS / FF     399.1 /      stopped      365.2 /
                                 291.3 ps                  258.9 ps
Skew ``clk`` at SS / FF          50.3 /       stopped      39.8 /
                                 57.4 ps                   43.8 ps
Hold cells                       1,879        stopped      2,528
================================ ============ ============ ============

Run 61b's markers are at the north mouths of the channels of banks 2 and 3
(93) and of banks 4 and 5 (77), and beside the descriptor tables (69):
Lef58EolKeepOut 73, Short 72, Metal Spacing 53, Lef58SpacingEndOfLine 42,
Cut Spacing 31, Corner Spacing 8, NS Metal 2, Min Area 1. The final netlist
is proved equal to the RTL (80 s).

The late clock branch of run 59
-------------------------------

Run 59's 399.1 ps of insertion came from one branch: the 805 sinks that
arrived after 380 ps were all link manager registers in the north-west
corner of the link region, where the branch zigzags (level 4 at 105, 257
um with 194 um of wire, level 5 at 130, 169 um, level 6 back at 162, 238
um) and lost about 40 ps to routing against the tree stage's estimate.
The router's repair of a routed tree (tried twice on run 59's routed
database, judged by slack and by skew with a 30 ps bound) changed no clock
cell, and its repair rounds were undone, so run 59's tree could not be
mended after routing. Run 61b's tree came out 10 ps earlier at the tree stage
and 34 ps earlier on the final layout.

Sign-off slices of run 61b
--------------------------

No whole sign-off ran on run 61b. Slices (``--only``, each with its own
folder) gave:

=========== ======== =============================================================
Slice       Verdict  Figures
=========== ======== =============================================================
slack       OPEN     setup -14.9 ps at SS in func and bist, 12 of 74,769 endpoints,
                     all from ``eg_tready`` to ``u_egress.out_beat``; hold met
electrical  FAIL     slew 15 pins at SS (listed); the slew row at TT was stale
                     (none at TT) and is removed
rtl slice   PASS     lock, design, bench 16 of 16, rtl, equiv, coverage (99.58%,
                     98.33%), mutants (27 of 30, 18 of 20), gatesim 24 of 24
drc         FAIL     M7.W.2, V0.M1.AUX.3, M6.S.2 and V1.S.3 gone; M1.W.1 2 (new),
                     M4.S.2 4, M5.S.2 6, V4, V5, V6 spacing 1, 2, 2, at the
                     router's markers
lvs         OPEN     48 shorts, two of them to VDD and VSS
layout      running  size, structure, grid, placement, crossings, parasitics,
                     macros, corners, power PASS; ir FAIL (3.09% VDD, 3.18% VSS);
                     clocks, sdc, constrained, exceptions and goals not ended
routing     running  a first try beside the other slices was stopped for memory
                     (15 GB), and the second had not ended
=========== ======== =============================================================

The ir check fails on run 61b with a static drop of 3.09% on VDD and 3.18%
on VSS, against 3%, worst at link memories 10 and 11 in the middle of the
die; run 59's grid passed it, and run 49's read 2.42% and 2.62%. The
two-column via stacks from M6 to M9 that cleared M7.W.2 take most of the
cuts out of each crossing of the straps. Both rails are listed; the next
grid has to keep M7 pads within 0.64 um with more cuts per crossing, for
example as several narrow stacks side by side.

Not run
-------

Run 60 was stopped in detailed routing and run 61a at global routing, so
neither has final figures. The egress region and the margin were not tried
apart on the new netlist at the same thread count.
