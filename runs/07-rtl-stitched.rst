Run 07: the RTL of the evening, with every flow fix in
======================================================

Run 07 took the RTL as it stood after the units were trimmed, with the final
scripts: the via pitches of run 01, the pins of run 02, the macro settings of
run 03, no link-manager region (run 06), scan chains stitched after global
placement and the thread count among the stage inputs. Synthesis gave 114,854
cells and 21,097 registers, so the outline came out at 452.0 x 301.3 um, close
to the plan's 450 x 300.

============================== ============ ============
Figure                         05c          07
============================== ============ ============
Synthesized cells              200,362      114,854
Registers                      36,508       21,097
Cells after placement          262,412      146,874
Cell area (um2)                34,236       19,436
Die (um)                       488 x 325    452 x 301
Outline utilization            56.34%       56.15%
Placed utilization             59.30%       58.10%
SLVT share of cells            12.9%        13.9%
Clock gates                    46           43
Setup WNS (ps)                 -907         -601
Setup TNS (ns)                 -5,930       -1,299
Hold WNS (ps, ideal clocks)    -1.9         -2.3
Global placement overflow      0.099        0.099
Scan chains                    24           24, 879 or 880 flops each
============================== ============ ============

By stage
--------

The floorplan figures are taken after the scan swap, with no wire load yet,
so their slack only shows what the netlist does on its own.

============================== ============ ============
Figure                         Floorplan    Placement
============================== ============ ============
Cells                          114,886      146,874
Scan flops                     21,097       21,097
Clock gates                    43           43
Cell area (um2)                17,174       19,436
Utilization                    56.44%       58.10%
SLVT share of cells            3.0%         13.9%
Setup WNS (ps)                 -13.5        -601
Setup TNS (ns)                 -0.1         -1,299
Hold WNS (ps, ideal clocks)    -11.3        -2.3
Slew limits broken             not read     4 pins
============================== ============ ============

The floorplan also shows ``scan_en`` on 21,000 pins with no buffer yet, over
the fanout and slew limits; repair in placement builds its tree.

Scan chains and floorplan
-------------------------

The 101 flops on ``clk_cfg`` close the last chain behind one lockup latch.
``make check_floorplan`` passed every item, the chains among them::

    PASS utilization: 56.15% of the core for the synthesized cells and macros, target 56.0%
    PASS aspect_ratio: width over height 1.5000, target 1.5
    PASS keep_outs: 0 cells within 2.16 um of a macro
    PASS scan_chains: 24 chains, 0 broken
    PASS scan_balance: lengths 879 to 880
    PASS scan_cover: 21097 of 21097 scan flops on a chain
    check_floorplan: 0 failed

Worst paths
-----------

The worst path now runs from ``u_linkmgr.free_count_q[1]`` to
``g_engine[0].u_asm.state_q[1]``, the free-pool count read by an engine's state
machine in the same cycle: 23 gates and about 450 ps of repeaters across the
die, -601 ps. The link loops improved with the new RTL: the worst address pin
of a link memory (``g_link[7]``) reads -268 ps, and the worst data bank address
(``g_bank[15]``) -260 ps.

The ``test_mode`` bypass of ``u_clkrst`` now feeds the reset register instead
of the reset tree, so only 20 endpoints lie under the two reset bounds (28,600
in 05c), and the ``rst_n`` bound passes with 575 ps to spare.

Early sign-off
--------------

``make early`` passed sdc (30 items), constrained (26), exceptions (3) and the
tap rule on all 147,429 cells, timing 144,300 endpoints in three modes. With a
scratch configuration the lock check failed as before. We then ran the whole
sequence again from the project root with the project's own configuration
(``make place``, ``make check_floorplan``, ``make early``). The placed DEF came
out byte for byte the same as before (sha256 ``343e5e20b5b7...``), and the
early run ended in SIGNOFF PARTIAL with lock passing as well. A further
``make place`` redid nothing.


Not checked
-----------

Placement only: no clock tree, routing, extraction or IR drop.
