Runs 64 to 67: the M5 strap pitch, shared macro clock taps, hold on the final extraction
========================================================================================

Run 63a, the main line at the start, missed two targets of requirement 5
that earlier layouts had met: static IR drop 3.01% on VSS against 3% per
rail, and clock insertion 381.4 ps at SS against 380 ps. The RTL then took
the grant skid's stale marks (commit a77876a), 154,030 synthesized cells
instead of 153,801. Runs 64 to 67 were laid out at four threads, with up to
three side by side.

Causes found
------------

* Drop. Only eight cells of run 63a read over 2.7% on VSS, all at one spot:
  bank 11's read clock gate, a leaf buffer and the macro clock buffer at
  (174.6, 77.8 um), where the rows end at bank 11's halo. The core grid's M5
  straps stood every 10.8 um, and the pair that would fall at 178.1 um
  reached into the halo and was left out, so those rows ran 10.6 um of rail
  from the last strap. With straps every 5.4 um, the router's own drop
  analysis of run 63a's final layout (grid rebuilt, default activity) reads
  8.6 mV at that clock gate instead of 28.6 mV on VSS, 8.5 instead of 22.6 mV
  on VDD, and a mean drop of 7.1 mV instead of 11.9 mV. Those are not the
  sign-off's figures, only a comparison of grids on one layout.
* Insertion. Run 63a's tree stage already left the link manager's leaves at
  387.7 ps (late arrival at SS, placement estimates) against a register mean
  of 357 ps, and the final layout read them at 381.4 ps: the estimates were
  not the cause (mean difference 0.0 ps over the 1,275 leaves, 5.2 ps
  spread). The macro clock step was. Each macro's tap buffer walks up the
  tree to the net that brings the macro 22 ps ahead of the registers, and in
  run 63a twelve taps chose ``clknet_5_2__f_clk``. Their inputs loaded that
  net to 53 fF, its far end saw a 128 ps slew, and every register branch
  below it came late: the register maximum went from 345.2 to 369.4 ps at
  that step. Run 65 on the mended RTL had 13 taps on one net and 9 on
  another, and the same step went from 334.0 to 359.0 ps.
* Hold at the ingress ports. The routed repair judges hold on the router's
  extraction and aims 10 ps over. On run 64 it read +10.1 ps there and
  OpenROAD's extraction of the final DEF, which the sign-off reads, -0.8 ps
  at ``ing_tdata[59]`` into ``u_ingress.entry_q[1][75]``.

Changes
-------

* Core M5 straps every 5.4 um instead of 10.8 um (``flow/pdn.tcl``).
* Macro clock taps: each choice costs its miss of the target plus the most
  that the taps on its net have delayed the net's other loads since before
  the first tap, and a macro may take an earlier macro's tap on one of its
  two nearest nets (``flow/macro_clocks.tcl``). On run 63a's placement
  (tree stage alone, placement estimates) the step then adds 1.2 ps to the
  register maximum instead of 9.6 ps, and no net's loads lose more than
  5.6 ps.
* A hold stage after the routed repair reads OpenROAD's extraction of the
  repaired DEF, pads every end under 3 ps there and routes the touched nets
  again (``flow/hold_eco.tcl``, ``make hold``).
* The branch search ran up to three passes in runs 64 to 66 and one again in
  run 67 (below).

Runs
----

* Run 64: run 63a's netlist (RTL of 8ed1c0f), M5 every 5.4 um, three
  branch passes. Its hold stage was added afterwards on its routed database
  (the routed repair ran again from the same global routes).
* Run 65: the mended RTL (commit a77876a), the flow of run 64 without the
  hold stage.
* Run 66: run 65's placement, shared and charged macro taps, three branch
  passes, the hold stage. The passes put four and seven tap buffers of
  their own on two tree nets, which made those nets' drivers late in turn
  (the register maximum rose from 334.0 to 338.9 ps at the branch step).
  Global routes read -178.7 ps, and the detailed route had not converged
  after 50 minutes (19 to 3,169 markers from one restart to the next); it
  was stopped.
* Run 67: run 66 with one branch pass, from run 65's placement.

================================ ============ ============ ============ ============
Figure                           Run 64       Run 65       Run 66       Run 67
================================ ============ ============ ============ ============
Netlist                          8ed1c0f      a77876a      a77876a      a77876a
Placement WNS / TNS              -38.1 ps /   -130.9 ps /  (65's)       (65's)
                                 -0.39 ns     -27.2 ns
Register max after the macro     344.1 ps     359.0 ps     334.0 ps     334.0 ps
step (mid arrival, estimates)
Register max after the branch    344.6 ps     359.8 ps     338.9 ps     336.7 ps
step
Global routes, after repair      -53.3 ps,    -108.6 ps,   -178.7 ps,   -132.0 ps,
                                 overflow 0   overflow 10  overflow 9   overflow 7
Routed repair, router's          +11.2 ps     -20.7 ps     (stopped)    -7.2 ps
extraction
Setup, final extraction          +16.9 ps     -17.7 ps                  -3.6 ps
Hold, final extraction           +1.9 ps      +2.0 ps                   +9.7 ps
Insertion ``clk`` at SS          377.5 ps     387.9 ps                  371.4 ps
Skew ``clk`` at SS / FF          55.5 /       61.1 /                    46.2 /
                                 45.1 ps      60.0 ps                   49.2 ps
Router markers                   6            6                         6
Hold cells                       3,677        2,136                     3,203
================================ ============ ============ ============ ============

Figures on the final layout are read on OpenROAD's extraction of the final
DEF (the sign-off's), at SS for setup and insertion and at FF for hold, by
the route check and the clock report. Run 64's column is after its hold
stage (before it: hold -0.8 ps, 2,361 hold cells).

Run 67 is the new main line. Its clock insertion is 371.4 ps at SS, within
380 ps, with 46.2 ps of skew at SS and 49.2 ps at FF. Setup misses by
3.6 ps on the final extraction at two endpoints of the link manager's write
staging (``u_linkmgr.write_ptr_q[8]`` to ``stage_flip_q[12]`` and
``stage_flip_q[11]``): the routed repair ended at -7.2 ps on its own
extraction after 14 rounds, and OpenROAD's extraction of its DEF read
-3.6 ps. The mended netlist placed far worse than the one before it
(-130.9 ps and -27.2 ns against -38.1 ps and -0.39 ns), with the worst
paths in the same staging, and runs 65 to 67 share that placement. The miss
is listed (``route:setup_slack``).

The hold stage found run 67's hold met on the DEF's extraction (+6.0 ps)
and padded the fast-corner ends under its margin: 1,454 cells new or moved
and 2,682 nets routed again, with the same 6 markers after it. Run 65's
path from ``write_ptr_q[32]`` to ``stage_flip_q[11]`` (-17.7 ps) shows how
much the staging depends on the tree there: 65 ps of skew between a late
launch leaf (366.0 ps) and an early capture leaf.

Whole sign-off of run 67
------------------------

``signoff run signoff/fundao_qm.toml --record -j 6`` ran on run 67 from
00:05 UTC, beside the project's own checks and views for its first
25 minutes. Its summary lines, as printed (seconds from the start):

.. code-block:: text

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  size         2 of 2 items passed, 63 s
    N/A   antenna      the kit has no antenna rules
    PASS  structure    7 of 7 items passed, 167 s
    PASS  design       14 of 14 items passed, 168 s
    PASS  placement    4 of 4 items passed, 336 s
    PASS  grid         7 of 7 items passed, 773 s
    PASS  lvs          7 of 7 items passed, 1119 s
    PASS  equiv        6 of 6 items passed, 1199 s
    PASS  crossings    5 of 5 items passed, 1861 s
    PASS  rtl          7 of 7 items passed, 2413 s
    PASS  coverage     3 of 3 items passed, 3046 s
    PASS  bench        16 of 16 items passed, 3146 s
    PASS  gatesim      24 of 24 items passed, 4632 s
    FAIL  electrical   16 of 19 items passed, 6158 s
    PASS  parasitics   3 of 3 items passed, 6163 s
    OPEN  slack        52 of 54 items passed, 6178 s
    PASS  corners      14 of 14 items passed, 6185 s
    PASS  power        4 of 4 items passed, 6732 s
    PASS  mutants      2 of 2 items passed, 7549 s
    OPEN  drc          3 of 4 items passed, 7822 s
    PASS  macros       19 of 19 items passed, 8687 s
    PASS  ir           2 of 2 items passed, 9768 s
    PASS  exceptions   3 of 3 items passed, 10652 s
    PASS  constrained  26 of 26 items passed, 10654 s
    PASS  clocks       24 of 24 items passed, 10655 s
    PASS  sdc          30 of 30 items passed, 10656 s
    PASS  routing      6 of 6 items passed, 12255 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    OPEN  goals        7 of 8 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       36 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL fundao_qm (not signed off): 24 passed; failed: electrical; open: drc, slack, goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

The static drop is 1.84% on ``VDD`` and 1.63% on ``VSS`` (run 63a: 2.61%
and 3.01%), with 249.3 mW of workload power. Setup misses by 3.27 ps at SS in
``func`` and ``bist`` (2 of 74,745 endpoints, both listed). Electrical fails
on one pin at SS in each mode, ``load_slew69392/A`` at 325.2 ps against
320 ps: a BUFx3 that the repair put at the end of a 153.7 um crossbar
quarter net (``u_xbar.quarter_data[1420]``), driven by an OR2x2 at (271.0,
255.2 um). The routed repair ended with that pin 10% over on its own
extraction and did not mend it. The drc check finds one V0.M1.AUX.3 marker,
at (265.65, 172.12 um), in its 364 windows.
Routing passes every item (no short, no open, no rule broken), and the
coverage is 99.70% of lines and 98.47% of branches. The run's 36 figures
are in ``runs/signoff.csv``. The slew pin was not listed when the run
started, so electrical fails; its rows are listed now.
