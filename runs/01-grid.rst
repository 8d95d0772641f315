Run 01: power grid on the placeholder netlist
============================================

The first floorplan ran on a placeholder netlist with the real ports, the 42
SRAMs at their final instance names and about 24,000 flops. It stopped in the
power grid step. The grid joined the M6 straps to M8, but both layers run
horizontally in ASAP7, so no via could join them. The grid builder then found
the whole core cut off from the M9 pins and gave up repairing it (router
excerpt in ``tools/logs/stub-bringup.txt``).

Fix
---

M6 now reaches M9 through via stacks at every crossing, and the M8 straps join
M9 alone. M7 keeps no strap, so it stays free for signals. The via stacks
above M6 get wider cut pitches than the default, to respect the cut spacing of
the deck. A single pitch of 0.114 um was too small across the V6 arrays and
{0.34 0.08} too small on V8, as the router warned, so the stacks now use
{0.34 0.114} and the M8 to M9 vias 0.114 um.

============================ ===================== =====================
Figure                       Before                After
============================ ===================== =====================
Grid step                    failed                passed
Parts of VDD cut off         1 (all cells, macros) 0
Straps on M7                 none                  none
============================ ===================== =====================

Not checked
-----------

The via arrays above M6 have not been through the DRC deck yet, and static IR
drop is not measured before routing.
