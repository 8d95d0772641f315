Run 20: clock trees
===================

Run 20 rebuilds the clock trees on run 19's placement (same netlist, same
``place.odb``). Five runs went to global route and the last of them to GDS.
The RTL and the placement
settings are unchanged, so every figure below comes from the tree and the
repair after it. Clock figures are late arrivals at the register and macro
clock pins, on placement estimates at the tree stage and on global-route
estimates after global route, as ``make tree_report`` reads them
(``TREE_STAGE=cts`` or ``grt``). Run 19's figures were read by the same
script from its saved databases. Setup is the worst over the slow and fast
corners, hold the worst at the fast one.

Causes
------

Tracing the latest and earliest sinks of run 19's tree through their buffers
and gates gave three causes.

The link logic region (``link_logic``, 15,362 cells around the link cluster)
stayed in the database after placement. The legalizer keeps every cell that
belongs to no group out of a region, and tree buffers belong to none, so the
builder's buffers for the link manager's registers and for the link memories'
clock gates piled up on the region's east and west edges (x = 354 um and
x = 160 um) and drove their sinks from up to 120 um away. These branches
carried the clock pin slews of 250 to 345 ps and the latest arrivals: the
link memories' read data registers at 700 to 729 ps, behind their gates,
against a register mean of 577 ps. Those registers capture the link memories'
read data, hence the hold miss there at FF.

The builder chose RVT buffers (BUFx10 family) and a binary trunk 10 to 13
levels deep. On the same placement, with the region taken off, the tree
reaches 499 ps at SS with RVT cells, 368 ps with LVT and 296 ps with SLVT.

``clk_cfg`` has 107 registers and a short tree of its own. In run 19 it
arrived at 181 to 183 ps at SS against a register mean of 577 ps for ``clk``,
and every path between the two clocks carried that difference as skew.

The macro hook then moved each macro pin or gate up the tree onto trunk nets.
With a balanced tree that loaded the trunk nets and spread the registers from
259 to 308 ps (run 20a below), so the macros now get branches of their own.

Fixes
-----

``flow/cts_pre.tcl`` takes the placement regions off before the tree, builds
it of SLVT buffers (``set_cts_config -buf_list``, BUFx4 to BUFx24) and gives
every trunk level the non-default rule (``-apply_ndr full``), so all 276
trunk nets are routed at double width and spacing, their guides mostly on M6
and M7.

``flow/macro_clocks.tcl`` leaves each macro's gate and the buffer below it as
built and puts a tap buffer in front of the gate. The tap walks up the tree,
standing beside the pin of each net that lies nearest the gate, while the
macro is later than 22 ps before the register mean. At the two best nets it
is sized (BUFx2, BUFx4, BUFx12f or BUFx24), and an early macro may take a
BUFx2 beside its gate. A tap does not move up to a net that comes no nearer
than 80 um to the gate, because longer tap wires came out up to 33 ps earlier
on global routes than on the estimates (bank 5, 143 um).

``flow/clock_balance.tcl`` then puts BUFx2 SLVT buffers between the
``clk_cfg`` port and its tree, one at a time, until its register mean is
within half a buffer of that of ``clk`` (13 buffers, 14.5 ps each at SS).
The SDC is read again after that, so the port budgets count from the final
means.

Runs
----

Each run restarts at the tree, run 20a with ``make cts`` and the others with
``make cts grt``. Run 20a was read from its hook reports and repair log only.

===== ============================================ ========= ======== ========= ========= =========
Run   Change                                       Hold      Skew SS  Setup     Skew SS   Setup
                                                   buffers   tree ps  tree ps   grt ps    grt ps
===== ============================================ ========= ======== ========= ========= =========
19    (as built)                                   9,962     205.5    -168.2    305.1     -1,126
20a   region off, SLVT tree, ``clk_cfg`` delay,    1,727
      the old macro hook
20b   tap branches, ``clk_cfg`` after the macros   1,143     55.7     -9.3      77.0      -1,060
20c   rule on every trunk level                    1,143     55.7     -9.3      71.9      -1,256
20d   four tap sizes, delay beside the gate        1,351     52.6     +3.8      84.2      -956
20e   tap wires of 80 um at most                   1,208     52.3     +9.1      75.1      -758
===== ============================================ ========= ======== ========= ========= =========

In run 20a the register arrivals spread from 259 to 308 ps (mean 273) after
the old hook, against 257 to 276 ps before it. Run 20e is the branch's state.

============================================= ================ ================
Figure (run 19, run 20e)                      Tree stage       Global route
============================================= ================ ================
``clk`` insertion, SS (ps)                    728.8, 304.2     794.5, 319.7
``clk`` earliest sink, SS (ps)                523.3, 251.9     489.4, 244.6
``clk`` skew, SS (ps)                         205.5, 52.3      305.1, 75.1
``clk`` insertion, FF (ps)                    434.5, 205.0     468.8, 212.6
``clk`` skew, FF (ps)                         140.9, 42.9      169.4, 57.9
``clk`` register mean, SS (ps)                577.1, 286.4     597.8, 292.7
``clk_cfg`` arrivals, SS (ps)                 181 to 183,      184 to 188,
                                              291 to 296       295 to 303
``clk_cfg`` arrivals, FF (ps)                 101 to 105,      102 to 108,
                                              176 to 183       180 to 188
Worst clock pin slew, SS (ps)                 346.5, 37.6      305.4, 52.2
Tree cells                                    1,485, 1,052     same
Hold buffers                                  9,962, 1,208     same
Setup WNS (ps)                                -168.2, +9.1     -1,126, -758
Setup TNS (ns)                                -17.6, 0         -577, -371
Hold WNS at FF (ps)                           +5.1, +5.0       -52.1, -6.1
Hold WNS at SS (ps)                           +12.7, +20.2     -70.0, +9.5
Gcell edges over capacity                                      14, 20
============================================= ================ ================

The builder's own summary for run 20e's ``clk`` tree reads::

  Path depth 7 - 9
  Latency 263.2 - 282.6 ps, skew 19.4 ps, largest slew at a register 38.0 ps, wire 47163 um

and ``build/flow/4_clock_offsets.txt`` after repair::

  clk registers 27371 mean 266.6 min 257.2 max 283.5
  clk_cfg registers 107 mean 272.8 min 272.2 max 276.9

(those are midway between early and late arrival, as the SDC's port budgets
count them). Of the 50 macro clock pins, 44 are 17 to 32 ps before the
register mean at SS, ``u_harq.g_table[1]`` and bank 1 are 9 ps before it,
banks 5 and 9 are 1 to 2 ps before it, and banks 0 and 8, in the west
corners, are 4 and 7 ps after it.

What is open
------------

At the tree stage every clock target is met on estimates: insertion 304 ps
(380 allowed), skew 52 ps (60 allowed), clock pin slew 38 ps, and
``clk_cfg`` within 6 ps of ``clk``'s mean at SS. At global route the skew
reads 75 ps at SS, 15 ps over. The east half of the trunk comes out 10 to
15 ps later on global routes than on the estimates, from its first split
(``clknet_leaf_0_clk`` at the cluster centre to ``clkbuf_1_1_0_clk``, 40 ps
estimated, 52 ps routed), so the registers spread from about 270 to 320 ps
there. The estimates at the tree stage did not follow the routed layers,
neither with ``set_wire_rc -clock`` on M6 nor with the route-stage layer
settings, and the router's own tree repair changed nothing on the kept tree.

The ``clk_cfg`` delay chain is matched at SS. At FF the chain and the tree
scale differently, and ``clk_cfg`` comes 12 ps (tree stage) to 15 ps (global
route) before ``clk``'s mean there.

Banks 0, 5, 8 and 9 are not 20 to 25 ps early. Banks 0 and 8 sit at the far
west corners, where no net up the tree came earlier within the tap reach.
Hold into them is left to repair, which met it on estimates.

Setup at global route (-758 ps) is set by the crossbar's data routes in the
bank channels (``u_xbar.north_data_q``, ``u_xbar.g_bank[12].u_mem.word_fail_q``),
which the flow does not repair after global route. Run 19 read -1,126 ps
there, so this is no change of the tree's.

Run 20e was then routed and taken to GDS with the flow of commit 25648d4
(``make clock_report``). The detailed router stopped after 7 rounds with 2,942
markers (run 19: 2,980), and the extractor again refuses the layout
(1,114 faults), so the clock report reads placement estimates::

  clock    corner   sinks    min_ps    max_ps   skew_ps untimed
  clk      slow     27463     238.6     303.3      64.7       0
  clk      fast     27463     155.1     205.0      50.0       0
  clk_cfg  slow       107     293.2     296.9       3.8       0
  clk_cfg  fast       107     177.4     183.8       6.4       0
  hold cells 1218

Insertion now passes there, so its row in ``signoff/pending`` is gone, and
the skew row gives these figures. No extracted slack, no sign-off clocks check
(port register skew, clock slew at the typical corner) and no equivalence
proof of the final netlist were run on this layout.

Runs 20b to 20e took about 6 minutes at the tree stage (4 of them in the
macro hook) and 2 minutes at global route, at 8 threads.
