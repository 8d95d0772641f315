Run 05: first placements of the RTL
===================================

Once every unit of ``rtl/fundao_qm.sv`` existed, the flow ran on the RTL at
``NUM_ENGINES`` = 4. The units were still changing, so the content stamps made
synthesis and the floorplan run again twice in the afternoon. The table gives
the three placements. Setup slack is the worst over both corners, which is the
slow one here, with scan flops, clock gates, the 5% and 10% derates and the
uncertainty in. Hold is read with ideal clocks and means little before the
tree.

================================ ============ ============ ============
Figure                           05a          05b          05c
================================ ============ ============ ============
Synthesized cells                220,446      199,271      200,362
Registers                        40,956       36,488       36,508
Cells after placement            285,163      259,571      262,412
Cell area (um2)                  37,739       34,018       34,236
Die (um)                         497 x 332    488 x 325    488 x 325
Outline utilization              56.07%       56.23%       56.34%
Placed utilization               59.14%       59.17%       59.30%
SLVT share of cells              14.0%        13.1%        12.9%
Setup WNS (ps)                   -1,139       -1,377       -907
Setup TNS (ns)                   -5,553       -7,450       -5,930
Hold WNS (ps, ideal clocks)      -3.3         +5.9         -1.9
Global placement overflow        0.099        0.100        0.099
Scan chains                      not stitched 24          24
================================ ============ ============ ============

The floorplan check passed on 05c with no failed item.

Worst paths
-----------

The worst path of 05c is the single-cycle link loop of the plan, from
``u_linkmgr.g_link[0].u_mem.u_ram/rd_out[10]`` back to the same memory's
``addr_in[6]``. It holds 20 gates of next-pointer selection, and four repeater
pairs that the placer added for the wire out to the link manager's logic and
back::

    u_linkmgr.g_link[0].u_mem.u_ram/rd_out[10]   239.80   239.80
    load_slew79282/Y (BUFx3_ASAP7_75t_R)          85.30   355.74
    load_slew79283/Y (BUFx3_ASAP7_75t_R)          98.22   453.96
    ...
    load_slew83893/Y (BUFx3_ASAP7_75t_R)         103.26  1473.55
    u_linkmgr.g_link[0].u_mem.u_ram/addr_in[6]    96.49  1645.30
    data required time                                    738.80
    slack (VIOLATED)                                     -906.50

The memory's clock-to-output (240 ps with the 10% derate) and the setup at its
address pin leave about 500 ps for logic and wire, and this path spends
about 900 ps on each. Placement alone will not recover that. The plan names the
fallback (two-cycle loops with twice the free lists), which is an RTL decision.

The next group runs inside the engines, for example
``g_engine[1].u_asm.parse_bytes_m1_q[3]`` at -874 ps, and in 05b from an
engine's ``ef_valid_q`` through 45 gates to a link memory's address. Both are
RTL paths well over the 20 gate levels that the plan allows.

The ``rst_n`` bound also fails. The test bypass in ``u_clkrst`` is merged by
synthesis into the reset logic, so the timer sees ``rst_n`` reaching about
52,000 flops through the reset tree, and 05b read -621 ps against the 813.8 ps
bound. The path cannot be cut by name, because the merged gate has none.
Either the reset tree must meet the bound, or the RTL keeps the bypass mux as
its own cell so that the constraint can name it.

Cell count
----------

Synthesis gives about 200,000 cells, against the plan's 85,000 and the 110,000
that sign-off fits on this machine in one level. Placement adds repair buffers
on top. The flow itself ran in about 6 minutes from synthesis to placement on
8 threads.

Not checked
-----------

No clock tree, routing or extraction has run, so overflow here is the global
placer's density overflow.

Early sign-off
--------------

The early run on the DEF of 05c, with a scratch configuration that includes
the locked limits, passed sdc (30 items), constrained (26) and exceptions (3)
in all three modes, and found no cell beyond 30 um of a tap among 260,120. It
timed 236,680 endpoints, of which 28,600 lie under the two reset bounds. The
lock check failed only because the project has no sign-off configuration of
its own yet.
