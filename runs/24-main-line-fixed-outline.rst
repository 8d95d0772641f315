Run 24: the main line with the fixed outline
============================================

Run 24 is the main line of commit 4517fff on the frozen RTL, from the
floorplan to GDS at 8 threads with seed 1. Against run 23 it holds the
outline fixed (516.78 x 344.52 um) and its scan stitch finds the core reset
synchronizer's first stage behind the port's input buffer, so that stage no
longer sits ahead of chain 23's lockup latch. The outline is the same as run
23's, and the new chain order moves the placement a little. Run 24's
database is the one that CI's layout chain reads and the README's picture
shows.

Results
-------

=================================== ============ ============ ============
Figure                              Run 23       Run 24       Source
=================================== ============ ============ ============
Setup WNS at placement, SS (ps)     -30.7        -38.4        place report
Setup TNS at placement (ps)         -387         -970         place report
Hold WNS at placement (ps)          +6.6         +6.2         place report
Setup WNS after the tree (ps)       +1.9         -34.7        tree report
Hold cells                          1,642        1,033        tree report
``clk`` arrivals at SS, tree (ps)   256 to 330   266 to 327   tree report
Setup WNS at global route (ps)      -573         -597         tree report
Router markers                      344          195          route check
``clk`` skew, final, SS / FF (ps)   89.4 / 73.7  70.4 / 49.5  clock report
``clk`` insertion, final, SS (ps)   333.6        325.3        clock report
Macro pin groups with negative      0 of 210     8 of 210     macro slack
slack (estimates)
SLVT share                          25.1%        14.7%        Vt share
Crossings (sign-off)                4 of 5       5 of 5       sign-off
=================================== ============ ============ ============

Placed setup stays inside the 5% bound (-41 ps), with 3 ps to spare. The
router's 195 markers are 72 end-of-line keep-out, 54 shorts, 31 end-of-line
spacing, 21 cut spacing, 9 metal spacing and 8 corner spacing, and the
extractor still refuses the layout, so clock and macro figures are
placement estimates.

The sign-off's crossings check failed on run 23 as on run 19: the stitch's
test for a synchronizer's first stage stepped over one buffer or inverter
only, and run 23's input buffer on ``rst_n`` came before the inverter. On
run 24 it passes 5 of 5 (``signoff run --only crossings,...``, in the run of
the checks below).

CI's layout chain passes on run 24 with the listed misses: floorplan check
(utilization), early sign-off, route check (195 markers, extraction refused,
slack not measured), clock report (skew at SS), equivalence proof of the
final netlist, scan flush, four-state reset, macro slack and Vt share.
