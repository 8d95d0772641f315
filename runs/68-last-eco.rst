Run 68: slew and near misses of setup in the last ECO
=====================================================

Run 67's whole sign-off failed on one slew pin and was open on a setup miss
of 3.27 ps at SS, both in layout that the routed repair had left. Run 68
reruns only the last stage of run 67 (the ECO on OpenROAD's extraction of
the repaired DEF, ``flow/hold_eco.tcl``), from the same routed and repaired
database, at four threads.

Causes found
------------

* Slew. ``load_slew69392/A`` read 324.8 ps against the 320 ps limit at SS
  on the extraction of the repaired DEF: a BUFx3 at the end of the 153.7 um
  crossbar quarter net ``u_xbar.quarter_data[1420]``, driven by an OR2x2.
  The routed repair judged slew on the router's extraction and ended with
  that pin over; the hold stage did not look at slew.
* Setup. The two endpoints that missed, ``u_linkmgr.stage_flip_q[12]`` and
  ``stage_flip_q[11]``, are launched from ``write_ptr_q[8]`` at 361.6 ps of
  clock arrival (SS, extraction of the repaired DEF) and captured at
  340.9 ps and 346.1 ps: 20.7 ps and 15.6 ps of skew against them. The
  paths that these registers start have 258.9 ps and 229.7 ps of setup
  slack, and their inputs 28.4 ps and 34.2 ps of hold at FF. On the same
  database the router's setup repair, with sizing and Vt swaps alone or
  with all its moves and cell moves barred, changed no cell: it found no
  change whose gain it would pay for (the data path is SLVT already, and
  scan flops are barred from repairs). A Vt swap of both capture flops to
  SLVT, tried in a scratch session on that database, gained 1.3 ps.

Change
------

The last ECO (``flow/hold_eco.tcl``) now runs, on the extraction of the
repaired DEF and before the hold cells:

* ``repair_design`` with 3% of each slew and capacitance limit in hand;
* a clock buffer (BUFx2, SLVT) before the clock pin of each register that
  ends a path under 5 ps of setup, where the paths that it starts keep at
  least 50 ps of setup and its inputs at least 10 ps of hold.

Its report (``build/flow/hold.txt``) of run 68:

.. code-block:: text

    before, on the DEF's extraction: setup -3.6 ps, hold 6.0 ps, slew 1, capacitance 0
    after slew and capacitance repair: setup -3.6 ps, hold 6.0 ps, slew 0, capacitance 0
    u_linkmgr.stage_flip_q[12]$_DFFE_PP_ ends -3.6 ps, starts 258.9 ps, hold 28.4 ps: clocked through BUFx2_ASAP7_75t_SL
    u_linkmgr.stage_flip_q[11]$_DFFE_PP_ ends -2.2 ps, starts 229.7 ps, hold 34.2 ps: clocked through BUFx2_ASAP7_75t_SL
    u_linkmgr.stage_flip_q[13]$_DFFE_PP_ ends 3.3 ps, starts 236.5 ps, hold 22.3 ps: clocked through BUFx2_ASAP7_75t_SL
    after 3 clock buffers, new nets estimated: setup 1.7 ps, hold 6.0 ps, slew 0, capacitance 0
    after hold repair, new nets estimated: setup 1.7 ps, hold 9.7 ps, slew 0, capacitance 0
    cells new or moved 1462, nets routed again 2697

The slew repair swapped the OR2x2's threshold and added one buffer. The
worst setup end after the clock buffers is a data bank's write data pin
(``u_xbar.g_bank[15].u_mem.u_ram/wd_in[240]``, +1.7 ps), which no clock
buffer can move; run 67's whole sign-off read it at +2.2 ps.

Figures
-------

================================ ============ ============
Figure                           Run 67       Run 68
================================ ============ ============
Setup, final extraction          -3.6 ps      +2.0 ps
Hold, final extraction           +9.7 ps      +9.7 ps
Slew pins over at SS, sign-off  1            0
Insertion ``clk`` at SS / FF     371.4 /      371.0 /
                                 264.0 ps     263.5 ps
Skew ``clk`` at SS / FF          46.2 /       45.8 /
                                 49.2 ps      48.8 ps
Router markers                   6            6
Hold cells                       3,203        3,204
================================ ============ ============

Figures on the final layout are read on OpenROAD's extraction of the final
DEF by the route check and the clock report. The 6 router markers are the
same M4 spacing markers between back-to-back link memories' obstructions.

The wiring within 0.4 um of run 67's one V0.M1.AUX.3 marker (inside the
AO21x1 ``_215022_`` at 265.41, 171.99 um) is the same in run 68's final
database as in the routed repair's, which both runs start from; the marker
was not traced further.

Run 68 is the new main line: the flow of commit a7bd562 on the RTL of
commit a77876a.

Whole sign-off of run 68
------------------------

``signoff run signoff/fundao_qm.toml --record -j 6`` ran on run 68 from
05:10 UTC, with the pending list of commit 8724b31 (the setup and slew rows
of run 67 removed), beside the project's own checks and views for its first
20 minutes. Its summary lines, as printed (seconds from the start):

.. code-block:: text

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  size         2 of 2 items passed, 59 s
    N/A   antenna      the kit has no antenna rules
    PASS  structure    7 of 7 items passed, 152 s
    PASS  design       14 of 14 items passed, 168 s
    PASS  crossings    5 of 5 items passed, 1230 s
    PASS  equiv        6 of 6 items passed, 1368 s
    PASS  bench        16 of 16 items passed, 2298 s
    PASS  coverage     3 of 3 items passed, 2511 s
    PASS  rtl          7 of 7 items passed, 2627 s
    PASS  lvs          7 of 7 items passed, 3311 s
    PASS  gatesim      24 of 24 items passed, 3880 s
    PASS  power        4 of 4 items passed, 4075 s
    PASS  grid         7 of 7 items passed, 4570 s
    PASS  placement    4 of 4 items passed, 4691 s
    PASS  mutants      2 of 2 items passed, 6862 s
    PASS  parasitics   3 of 3 items passed, 6908 s
    PASS  electrical   19 of 19 items passed, 6908 s
    PASS  macros       19 of 19 items passed, 6920 s
    PASS  slack        54 of 54 items passed, 6923 s
    PASS  corners      14 of 14 items passed, 6928 s
    OPEN  drc          3 of 4 items passed, 7298 s
    PASS  ir           2 of 2 items passed, 9614 s
    PASS  exceptions   3 of 3 items passed, 12306 s
    PASS  constrained  26 of 26 items passed, 12311 s
    PASS  clocks       24 of 24 items passed, 12311 s
    PASS  sdc          30 of 30 items passed, 12312 s
    PASS  routing      6 of 6 items passed, 14139 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    OPEN  goals        7 of 8 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       36 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN fundao_qm (not signed off): 26 passed; open: drc, goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup is met at every mode and corner: the worst end is +2.2 ps at SS in
``func`` and ``bist``, at ``u_xbar.g_bank[15].u_mem.u_ram/wd_in[240]`` (run
67: -3.27 ps at ``stage_flip_q[12]``); hold is +9.7 ps at FF. No slew,
capacitance or fanout limit is broken (worst slew 292.1 ps at SS). The
static drop is 1.84% on ``VDD`` and 1.63% on ``VSS``, with 249.3 mW of
workload power, as in run 67. The drc check finds run 67's one V0.M1.AUX.3
marker at (265.65, 172.12 um), which is listed, and goals the listed die
area. Routing passes every item. Coverage is 99.70% of lines and 98.47% of
branches, and the mutant check catches 27 of 30 and 18 of 20 with the same
five survivors. The run's 36 figures are in ``runs/signoff.csv``.
