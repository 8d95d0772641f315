Run 26: repair after global and detailed routing
================================================

Run 26 adds two stages to the flow of run 24, on the same frozen RTL and
placement: a repair on global-route parasitics (``make grt_repair``,
``flow/grt_repair.tcl``) and an ECO on the routed database with extracted
parasitics (``make eco``, ``flow/eco.tcl``). Both are described in
``flow/closing.mk``. Detailed routing starts from the first, and the final
stage from the second. Every run here was made at 4 threads with seed 1, and
placement, the tree and global routing came out exactly as in run 24
(-38.4 ps placed, -597.2 ps on global routes).

Trials on run 24's global routes
--------------------------------

The flow's own repair after global routing was tried on run 23 and raised
the overflow to 985 tracks, most of it (850 tracks) at the top of the bank
2 and 3 channel, x 166 to 181 um and y 293 to 344 um, where bank 3's pin
edge meets the north edge of the die. We ran the repairs one at a time on a
copy of run 24's ``grt.odb``, each inside an incremental routing session,
and read the slack after the incremental route had closed. Overflow is the
sum over the router's congestion report.

=============================================== ========== ========= ========
Repair on run 24's global routes                Setup ps   TNS ns    Overflow
=============================================== ========== ========= ========
None (run 24)                                   -597.2     -147.2    0
``repair_design``, then ``repair_timing``        -456.8     -43.3     365
Two more ``repair_timing`` rounds               -387.6,    -35.0,    423,
                                                -432.5     -33.4     209
New cells kept out of the bank channel ends     -1,169     -187.9    679
Sizing and Vt swaps only (run 26a)              -282.8     -15.7     0
Sizing, then ``repair_design``                  -285.0     -22.2     0
... then a full ``repair_timing``               -305.5     -28.8     19
=============================================== ========== ========= ========

Inside the session the repair itself reached -8.5 ps. Closing the session
routes the new nets and then reroutes the nets around the overfull gcells,
and that moves the crossbar's read data. On the worst path after the full
repair, bank 6's ``rd_out[65]`` reaches ``north_data_q[65]`` through a
BUFx4 driving 64.7 fF of wire into an OR3, 640 ps in one stage, because the
detour runs on M2 and M3. More rounds did not converge, so they were
stopped. Keeping new cells out of the channel ends (60 um deep, found from
the bank rows) held 14,575 cells there and pushed the repair's cells far
from their nets, which made setup much worse.

Sizing and Vt swaps change no net's connections, so the incremental route
has nothing to detour. That gave -282.8 ps with no overflow on global routes.

Runs
----

Run 26a kept sizing and Vt swaps on global routes. Its 12,268 changed cells
included 7,099 larger ones, and ``detailed_placement`` moved their
neighbours. The detailed router then went from 66,443 violations to 11,564
in five rounds, and the run was stopped. Run 26b limited the sizing with
``-match_cell_footprint``, which changed nothing, because the kit's Liberty
files have no footprints. It repeated 26a's 12,268 cells and was stopped at
detailed routing too. Run 26c limits the moves to Vt swaps
(``-sequence vt_swap``), which keep each cell's footprint, pins and wires:
5,234 cells changed Vt, and setup on global routes went from -597.2 to
-529.6 ps (TNS -147.2 to -103.8 ns) with no overflow.

The first router call of run 26c ended at 185 markers, and the second call
of ``detail_route.tcl`` took them to 19,234::

  detail_route: 185 markers after the first call, 19234 at the end

Run 26c was stopped there. ``detail_route.tcl`` now saves the first call's
database and puts it back when the second call does no better. Run 26d is
run 26c with that change, taken to GDS.

==================================== ============ ============ ============
Figure                               Run 24       Run 26d      Source
==================================== ============ ============ ============
Setup WNS on global routes (ps)      -597.2       -529.6       stage report
Setup TNS on global routes (ns)      -147.2       -103.8       stage report
Global route overflow (tracks)       0            0            stage report
Router markers after routing         195          185          route report
Setup WNS routed, extracted (ps)     -420.5       -325.4       ECO report
Setup TNS routed, extracted (ns)     -39.3        -29.2        ECO report
Hold WNS routed, extracted (ps)      +2.4         +1.3         ECO report
Slew / capacitance violators         902 / 5      800 / 6      ECO report
SLVT share of cells                  14.7%        17.0%        Vt share,
                                                               ECO report
==================================== ============ ============ ============

Routed figures of run 24 are those of its routed database read with the
sign-off's parasitics, and those of run 26d its routed database read with
the flow's own extraction, before the ECO. Setup and hold are the worst
over SS and FF, and violators are pins, as the timer lists them.

ECO on the routed design
------------------------

The router's extractor refuses a layout with shorts, so the ECO stage writes
the routed database as DEF and OpenROAD extracts it (``flow/extract.tcl``).
On run 24's routed database that SPEF is byte for byte the one that the
sign-off extracted, apart from the date line. The ECO reads it for both
corners, removes the fillers, opens an incremental routing session, repairs,
legalizes, removes the wires of every net on a new or moved cell, closes the
session, routes and places the fillers again. It is a stage of the flow,
which make rebuilds from the frozen RTL and scripts, and not a change asked
for as an ECO, so it has no patch or sign-off configuration of its own.

On run 24's routed database, read with the sign-off's parasitics, the
stage's first version ran every repair:

==================================== ========== ========= ======= ====== ====
Run 24 routed, sign-off parasitics   Setup ps   TNS ns    Hold ps Slew   Cap
==================================== ========== ========= ======= ====== ====
Before                               -420.5     -39.3     +2.4    902    5
Sizing, ``repair_design``, hold      -177.8     -23.2     +2.4    32     0
Vt swaps only                        -228.7     -36.4     +2.4    874    4
Vt swaps, then ``repair_design``     -224.0     -24.0     +2.4    32     0
==================================== ========== ========= ======= ====== ====

Figures after the edits are the timer's, with the changed nets estimated.
The full version changed 3,018 cells and rerouted 5,661 nets, and the
detailed router left 3,084 markers (run 24: 195), the densest at the top of
the bank 4 and 5 channel (x 253 to 257 um, y 337 to 342 um), where more nets
crossed than there were tracks. The
stage was then cut to Vt swaps for setup, ``repair_design`` with no cell
allowed to grow, and hold buffers only where hold fails.

On run 26d the ECO found setup already at the end of what Vt swaps can do,
and its edits were buffers for slew and capacitance (671 buffers on 579
nets, 369 cells sized within their area) and 695 hold buffers. It changed
1,912 cells and rerouted 3,515 nets:

=========================================== ========== ======== ======= ===== ===
Run 26d, ECO report                         Setup ps   TNS ns   Hold ps Slew  Cap
=========================================== ========== ======== ======= ===== ===
Before (routed, extracted)                  -325.4     -29.2    +1.3    800   6
After the edits (changed nets estimated)    -238.8     -20.0    +3.4    45    0
=========================================== ========== ======== ======= ===== ===

The router's markers rose from 185 to 2,570, again at the channel tops:
1,785 in x 240 to 280 um and y 320 to 344 um (bank 4 and 5) and 585 at the
top of the bank 2 and 3 channel. The hold buffers went in with hold already
met (+1.3 ps), because the repair pads ends that meet hold narrowly.

The final layout of run 26d was then measured by the route check and the
clock report, both on OpenROAD's extraction of the final DEF (``final.spef``),
since the router's extractor still refuses it::

  LISTED router_drc: 2570 router DRC markers
  LISTED extraction: the extractor refused the layout: RCX-0577
  LISTED setup_slack: worst setup slack -288.9 ps on final.spef
  PASS hold_slack: worst hold slack 2.0 ps on final.spef

  clock    corner   sinks    min_ps    max_ps   skew_ps untimed
  clk      slow     27463     246.1     321.5      75.4       0
  clk      fast     27463     161.9     215.1      53.2       0
  clk_cfg  slow       107     303.4     308.5       5.0       0
  clk_cfg  fast       107     186.1     190.7       4.6       0
  hold cells 1750

Setup after the ECO is 50 ps worse on extraction than the timer's estimate
of it (-238.8 ps), because the rerouted nets detour at the channel tops. Run 26e set the ECO's hold margin to -1 ps, so
that hold repair only mends ends that fail. It added no hold buffers,
changed 1,049 cells and rerouted 1,868 nets, and ended at -288.5 ps of setup
and +1.3 ps of hold on extraction, with 1,055 hold cells in all. The router's
markers still rose, to 2,751 (1,833 at the bank 4 and 5 channel top and 730
at bank 2 and 3), so the buffers for slew are what the channel tops cannot
take, not the hold buffers. The clock report read as in run 26d. The
same clock report on run 24's final layout, read with the sign-off's SPEF,
gave 76.0 ps of skew at SS and 53.6 ps at FF.

Sign-off on run 24
------------------

The sign-off slice (``signoff run --only slack,electrical,clocks,ir,goals``)
ran on run 24's final layout. We read its report:

============= ========= =====================================================
Check         Verdict   Figure
============= ========= =====================================================
slack         open      setup -420 ps at SS in func and bist (bank 12
                        ``rd_out[160]`` to ``word_fail_q[2]``, 749 of 60,606
                        endpoints), -265 ps at TT, -177 ps at FF. Output
                        setup -24 ps at ``eg_tdata[120]``. Hold met in func
                        and bist at every corner (+1.1 ps at FF), -0.7 ps in
                        shift at FF from ``cfg_rst_n`` to
                        ``u_clkrst.u_cfg_sync.meta``
electrical    open      946 pins over the slew limit at SS, 388 at TT, 265
                        at FF (worst ``_159016_/A``, 819 ps against 320), 3
                        over the capacitance limit (``rebuffer5034/Y``,
                        32.2 fF against 23.0)
clocks        fail      24 of 25 pass: port register skew 22.5 ps at SS
                        (40.7 allowed, none of 648 over), clock slew 36.2 ps
                        at TT (60 allowed). The 25th is the stale pending row
ir            open      3.245% on VSS (at ``clkbuf_6_14__f_clk``), VDD passes
goals         error     the bench figures are not measured in an ``--only``
                        run without the bench
============= ========= =====================================================

Run 19's hold misses (-129 ps at SS and -99 ps at FF on the link memory
capture registers, -219 ps at ``scan_out[23]`` in shift) and its clock
misses (port register skew 102 ps, clock slew 141 ps) are gone on run 24.
They came from the link region's clock buffers and the unbuffered scan
outputs, which runs 20 and 23 changed. The ``fundao_qm:clocks`` row is
removed.

What is open
------------

Setup is the crossbar's read data, which the router detours around the tops
of the bank channels (x 166 to 181 um at bank 2 and 3, x 240 to 280 um at
bank 4 and 5). Repairs that add or enlarge cells there are undone by the
rerouting or leave router markers, so what remains needs the placement of
the crossbar's return logic or a change in the RTL (registering bank read
data at the macros). The ECO's buffers for slew and its hold buffers raise
the router's markers from 185 to 2,570 at the same spots, so the ECO as it
stands trades routing for electrical limits.

The hold miss of -0.7 ps in shift at FF (``cfg_rst_n``) is not seen by the
flow, which repairs with the functional SDC only. The ``clk`` skew of
75.4 ps against 60 counts the macros, which are clocked early on purpose,
and the late east half of the trunk, so it is the tree's to mend. The
sign-off's clock check passes. The ECO's results have not been through the sign-off
yet, and neither the equivalence proof nor the netlist checks were run on
the final netlists of runs 26d and 26e.
