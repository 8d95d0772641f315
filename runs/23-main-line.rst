Run 23: the main line after runs 20 to 22
=========================================

Run 23 is the flow of the main line on the frozen RTL (commit 7367d76),
from synthesis to GDS at 8 threads with seed 1. It brings together run 20's
clock trees, run 21's macro grid, test-enable buffer trees and global-route
reserves, run 22's second router call, and two changes to the scan stitch
that run 19's whole sign-off called for (no synchronizer first stage ahead
of the lockup latch, and a buffer of its own for every ``scan_out``). The
placement settings are run 21's, since run 22's channel-top keep-outs cost
40 ps of placed setup. Run 24 followed it with the outline fixed and one
more stitch fix, and replaced it as the main line's layout.

Results
-------

=================================== ============ ============ ============
Figure                              Run 19       Run 23       Source
=================================== ============ ============ ============
Setup WNS at placement, SS (ps)     -30.7        -30.7        place report
Setup TNS at placement (ps)         -1,120       -387         place report
Hold WNS at placement (ps)          +8.2         +6.6         place report
Setup WNS after the tree (ps)       -168         +1.9         tree report
Hold cells                          9,962        1,642        tree report
``clk`` arrivals at SS, tree (ps)   523 to 729   256 to 330   tree report
``clk_cfg`` mean at SS, tree (ps)   182          289          tree report
Worst clock pin slew, tree (ps)     346.5        45.0         tree report
Setup WNS at global route (ps)      -1,126       -573         tree report
Router markers                      2,980        344          route check
Extractor                           1,138 faults refused      route check
``clk`` skew, final, SS / FF (ps)   257.9/155.1  89.4 / 73.7  clock report
``clk`` insertion, final, SS (ps)   745.9        333.6        clock report
Macro pin groups with negative      41 of 210    0 of 210     macro slack
slack (estimates)
SLVT share                          13.9%        25.1%        Vt share
=================================== ============ ============ ============

The clock figures of the final layout are placement estimates, because the
extractor still refuses the layout for the router's shorts. Skew there
counts the macros, which are clocked 20 to 30 ps early by design, so it
reads above the tree stage's register spread. The SLVT share rose with
run 20's SLVT tree buffers.

The router's 344 markers (120 end-of-line keep-out, 97 shorts, 68 cut
spacing, 37 end-of-line spacing, 13 metal spacing, 6 corner spacing, 3 cut
shorts) sit along the banks' pin edges and at the channel tops, as the
layout picture in the README shows. The second call took them from 346 to
344 only.

Checks on the final layout
--------------------------

CI's layout chain (``make layout_ci``) passes on run 23: floorplan check
(utilization listed), the early sign-off (sdc, constrained, exceptions and
taps), the route check with its listed misses (344 markers, extraction
refused, slack not measured), the clock report with its listed misses (skew
at both corners, no extraction), the equivalence proof of the final netlist
against the RTL, the scan flush through all 24 chains, the four-state reset
run, the macro slack table and the Vt share.

Not done
--------

Setup after global routing (-573 ps) still comes from the crossbar's read
data around the channel tops, and the flow repairs nothing after global
routing. The router's markers keep extraction from the flow, so the flow has
no routed slack of its own. No whole sign-off has run on this layout. The
sign-off's crossings check, started on it alone, failed as on run 19
(``u_core_sync.meta`` still ahead of the lockup latch, because the stitch's
test stepped over the inverter but not the port's input buffer before it);
that run was stopped once run 24 was ready.

Outline fixed
-------------

From the RTL freeze on, ``flow/floorplan.tcl`` holds the outline at
516.78 x 344.52 um, the one that the frozen netlist draws at 45%. The
floorplan still derives the outline from the netlist and stops if the two
differ. With ``FLOORPLAN_UTILIZATION=44`` on the command line the floorplan
stage stopped with::

    the netlist gives an outline of 523.260 x 348.840 um, not the fixed 516.780 x 344.520 um

Repair after global routing
---------------------------

One trial turned the repair after global routing on again
(``SKIP_INCREMENTAL_REPAIR = 0``) on run 23's tree. Setup on global routes
went from -573 to -486 ps and TNS from -91.7 to -67.0 ns, with 3,401 hold
cells instead of 1,642, but the incremental routes ended with an overflow of
985 tracks, which would come back as router markers. It was not kept.
