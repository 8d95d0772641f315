Run 16: timing round outside the link manager (branch)
======================================================

Like runs 14 and 15, this round was made on a branch of its own (``h/units``,
last commit 76fe3a4) on run 11's flow at the 56% outline, and its RTL is kept
in main's history without being in the tree. It registers the decisions that
run 11 showed crossing units: egress's read request and walk controls come
from flops, reset and flush reach each unit from a copy of their own
(``core_rst_tree``, ``flush_tree``), the crossbar keeps one bank-select copy
per 64-bit slice, HARQ compares the free-queue part of the entry-write hold an
edge earlier, the CSR front end passes an early copy of the address, and grant
and BIST take ``idle`` from flops.

=============================================== ========== ==========
Figure (placement at 56%, slow corner)          11         16
=============================================== ========== ==========
Setup WNS (ps)                                  -215       -181
Failing endpoints                               1,932      1,924
Outside the link manager and scan ports         460        418
Their worst slack (ps)                          -198       -156
Their TNS (ns)                                  -36.0      -15.3
Egress ``cur_valid`` loop (ps)                  -198       -85
HARQ ``hw_clear`` (ps)                          -196       met
CSR ``fail_q`` (ps)                             -190       -85
=============================================== ========== ==========

Eight placements of closely related versions gave between 1,397 and 2,391
failing endpoints, and the link manager's own count moved by up to 500
between them, so each figure above rests on one placement. The paths that
stay are the crossbar granting enqueue in the request's cycle (-181 ps into
the link manager), the same-cycle owned-bit row lookups of grant and feedback
(-156 and -60 ps, which cannot take a cycle inside the 9-cycle retransmission
limit), and the HARQ splice into the link manager (-116 to -134 ps).

On the branch, all ten bench runs pass in the simulator and the sign-off
bench passes in Verilator (14 of 14), with the retransmission latency at 9
cycles and ACK to allocation at 6. Egress's walk stop comes a cycle later and
its cell buffer is five cells. An entry write needs ``hw_pid`` steady for two
edges, which the engines already hold from dispatch. The mutant check was not
run on this RTL.
