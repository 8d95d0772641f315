Integration notes
=================

``fundao_qm`` is one flat hardened block of 516.78 x 344.52 um on ASAP7. Its
ports sit on all four edges, ingress on the west, egress on the east, grants
and feedback on the north, and the AXI4-Lite, clock, reset and test pins on
the south. Its supply comes in on the M9 straps. The chip takes it as the
views that ``make views`` writes to ``build/views`` from the final layout. The
figures below name the run that made them. The block is not yet signed off.
Run 68's layout meets the clock insertion limit (371.0 ps at SS), setup
(+2.0 ps) and hold (+9.7 ps) on the flow's extraction, and misses the die
area goal. The whole sign-off's verdict on it is in
the README. Its views therefore show what the hand-over will hold, but they
are not for hand-over.

Views
-----

``make views`` reads ``build/flow/final.odb`` and the DEF, netlist, GDS and
chain record that the flow leaves beside it. It never reruns a layout stage,
so ``make final`` comes first. Each timing view is written in a
session with one corner loaded, because with several corners the fast view
would get the slow clock-to-output.

=================================== ===================================================
File                                Contents
=================================== ===================================================
``fundao_qm.gds``                   layout, merged with the kit's standard cells
``fundao_qm.lef``                   abstract: outline, pins on their layers,
                                    obstructions
``fundao_qm_pins.csv``              pin order: every signal port with its edge, index
                                    along the edge, layer and rectangle (um)
``fundao_qm.v``                     final netlist
``fundao_qm_scan_chains.txt``       chain record: each chain's length and flops in
                                    shift order
``fundao_qm_ss.spef``,              parasitics from the flow's extraction rules
``fundao_qm_ff.spef``
``fundao_qm_MODE_CORNER.sdc``       standalone constraints of ``func``, ``shift`` and
                                    ``bist`` at ``ss`` and ``ff``
``fundao_qm_MODE_CORNER.lib``       boundary timing model of ``func`` and ``shift`` at
                                    ``ss`` and ``ff``
``fundao_qm_bist_registers.json``   BIST registers with their fields, and the macro
                                    numbering
``match.txt``                       the matching script's report
=================================== ===================================================

Note the following about individual views:

* The kit has no layout of its SRAMs, so the four SRAM cells
  (``fakeram7_256x256``, ``fakeram7_256x32``, ``fakeregfile_128x64``,
  ``fakeram7_2048x39``) are empty in the GDS, as the flow's merge allows. The
  chip must merge the memory layouts by these cell names.
* The BIST mode has the functional budgets (its constraints read the
  functional ones unchanged), so the ``func`` model serves it too.
* The timing models are written from the standalone constraints without
  ``set_driving_cell``, because the model would otherwise count the clock
  port's driving buffer into every arc. Their ``area`` is the cells' area,
  and the outline comes from the LEF.
* The kit has one set of extraction rules, so the two SPEF files differ only in
  their corner name.
* The register map is generated from the register map chapter by
  ``scripts/register_map.py``, which stops where the map and the BIST section
  disagree.

The views are written from extracted parasitics. By default
(``VIEW_PARASITICS=openroad``) they take the flow's own extraction of the
final DEF (``build/flow/final.spef``, which ``make route_check`` writes), the
one that the route check and the clock report read and the same as the
sign-off's. Run 68's views were made so.
``VIEW_PARASITICS=extracted`` has the router extract each corner instead, and
fails at the SPEF with the extractor's message on a layout that it refuses
(one with shorts); on run 62, which it took, it read about half the clock
insertion that the DEF's extraction reads.
``VIEW_PARASITICS=placement`` builds the rest from placement estimates,
without SPEF, and every SDC and model says so in its header; that is how run
24's views were made.

Clocks
------

``clk`` (813.8 ps) is the core clock. ``clk_cfg`` (1,627.6 ps) is its
divide-by-two from the SoC's clock controller, and the block's constraints
define both at phase 0 on their pins. The SoC must therefore deliver the two
in phase at the boundary, with every other ``clk`` rising edge on a
``clk_cfg`` rising edge. All paths between the two clocks are synchronous and
timed, with one core period in each direction, and the block has no
asynchronous clock. Both pins are on M5 at the centre of the south edge, at
x = 257.436 um (``clk``) and 259.356 um (``clk_cfg``) in runs 49, 56, 59,
61b, 63a, 67 and 68.

In scan shift the tester drives one 100 MHz clock on both pins.

Resets
------

``rst_n`` and ``cfg_rst_n`` are asynchronous and active low. Each reset is
synchronized by two flops in its own clock domain. The core reset then passes
three more and acts from the seventh ``clk`` edge after ``rst_n`` falls; the
AXI4-Lite reset passes one more and acts from the fourth ``clk_cfg`` edge.
Every reset inside the block is therefore synchronous. Both clocks must run
while a reset is applied and released.

============== ======================= ================================================
Reset          Minimum low time        Clears
============== ======================= ================================================
``rst_n``      16 ``clk`` cycles       the core: queues, free lists, processes,
                                       configuration registers, counters
``cfg_rst_n``  8 ``clk_cfg`` cycles    the AXI4-Lite front end alone
============== ======================= ================================================

After ``rst_n`` rises the block initializes and raises ``ing_tready``,
``grt_ready`` and ``fb_ready`` within 300 cycles. A block that egress is
sending when the core reset acts ends without ``eg_tlast``, and ``eg_tvalid``
falls even while ``eg_tready`` is low, so the PHY encoder must drop a block
that a core reset cuts (for example by taking ``rst_n`` as the reset of its
input). The interface chapter
("Clocks and resets") gives the cycle-by-cycle behaviour of each reset alone.
The wire from each reset pin to its first synchronizer stage is bounded to one
period of its clock, and hold is not checked, so the SoC can drive either
reset from any clock.

Port budgets
------------

The budgets count from the mean clock arrival at the block's registers. An
input budget of 330 ps, for example, lets the SoC's path to the pin take
330 ps from the edge at which the block's registers see the clock on average.
An output budget is the time that the SoC's path from the pin to its capture
register may take. Every minimum is 0.

=============================== ====== =========== ========== ===========
Ports                           Edge   Clock       Input (ps) Output (ps)
=============================== ====== =========== ========== ===========
``ing_*``                       west   ``clk``     330        330
``grt_*``, ``fb_*``             north  ``clk``     370        370
``eg_*``                        east   ``clk``     410        410
``cfg_*``                       south  ``clk_cfg`` 730        730
``scan_en``, ``test_mode``,     south  ``clk``     370
``scan_in``
``scan_out``                    south  ``clk``                410
=============================== ====== =========== ========== ===========

These hold in modes ``func`` and ``bist``. In ``shift`` every port has 3,000 ps
in and out on the 10 ns clock. The block assumes a ``BUFx2_ASAP7_75t_L``
driving each input, a ``BUFx8_ASAP7_75t_L`` driving each clock pin and 10 fF
on each output.

The standalone SDC files carry the budgets as delays from the ideal clock
edge. Each delay adds the clock arrival at the register nearest the mean,
which is the reference that the mode's own constraints name. The timer takes
that register's late arrival for an input's maximum and an output's minimum,
and its early arrival otherwise, so the files do the same. Run 68's views
(the flow's extraction, see "Views") give:

=========== ====== =========== ============ ===========
Clock       Corner Mean (ps)   Early (ps)   Late (ps)
=========== ====== =========== ============ ===========
``clk``     SS     321.1       298.6        343.6
``clk``     FF     219.2       204.1        234.3
``clk_cfg`` SS     313.3       292.1        334.6
``clk_cfg`` FF     195.1       182.8        207.4
=========== ====== =========== ============ ===========

In run 68's standalone ``func`` constraints at SS, for example, the ingress
inputs read ``set_input_delay -clock clk -max 673.6``, which is the 330 ps
budget plus the 343.6 ps late arrival. A few ports of run 24 were timed at SS
with the mode's own constraints and with the standalone file. Inputs read
the same slack within 0.1 ps. Outputs read less with the standalone file
(12.6 ps at ``ing_tready``, 34.2 ps at ``cfg_rdata[3]``), because the timer
credits the clock path that the reference register shares with the launching
register, and a plain number cannot.

Insertion delay
---------------

The MAC scheduler and the PHY encoder run on ``clk`` next to this block, and
the SoC balances its tree to them against the block's insertion delay. The
specification limits it at SS to 380 ps on ``clk`` and 450 ps on ``clk_cfg``,
with a skew of at most 60 ps. Run 68's clock report, on the flow's
extraction of the final DEF, reads 371.0 ps of insertion on ``clk`` at SS,
with register and macro clock pins between 325.2 and 371.0 ps. At FF the
insertion is 263.5 ps. The skew is 45.8 ps at SS and 48.8 ps at FF. The
``clk_cfg`` pins see 334.0 to 335.1 ps at SS and 206.5 to 208.3 ps at FF. The timing models carry the tree in every arc, so a top
timed with them needs no latency of its own for the block. A top that
balances by latency should use the mean arrivals in the table above.

Supply
------

The supply pins are the M9 straps, 1.6 um wide and running the whole height
from the south edge to the north edge. In run 68 there are 48 of each net,
every 10.8 um, with ``VSS`` at x = 1.2 um and ``VDD`` at x = 4.4 um plus
multiples of 10.8 um (runs 49 to 61b had 24 of each, every 21.6 um). Below
them the grid has M8 straps every 21.6 um, M6 straps every 10.8 um, M5
straps every 5.4 um (10.8 um up to run 63a) and the M1 and M2 rails, and
each SRAM has its own M5 straps. The via
stacks from M6 up to M9 have two columns of cuts, one stack at each crossing
of an M6 and an M9 strap of the same net.
Where the rails and straps meet the outline, the LEF lists their ends as
small ``VDD`` and ``VSS`` shapes on M1, M2, M5, M6 and M8. The chip connects
on M9.

The block's sign-off limits static IR drop to 3% per rail, measured with every
M9 strap held at the supply along its whole length. This block takes the whole
of the specification's 3% for itself, and the drop in the SoC's grid up to the
straps adds to it. No share is yet set aside for the level above, and any
share it takes lowers the block's own limit. Run 19's sign-off measured 4.0%
on ``VDD`` and 4.2% on ``VSS``; with the denser grid over the middle macros
the sign-off's ir check measured 2.44% and 2.51% on run 30's layout, and
2.42% and 2.62% on run 49's in its whole sign-off. Run 61b's two-column
stacks from M6 to M9 took it to 3.09% and 3.18%. Run 63a's M9 straps at
twice the density give 2.61% on ``VDD`` and 3.01% on ``VSS``, 0.01 points
over the limit, at bank 11's read clock gate in the south channel between
banks 10 and 11, where the core grid's M5 strap pair beside bank 11's halo
is left out and the rows ran 10.6 um of rail from the last strap. Runs 67
and 68 have M5 straps every 5.4 um, and their whole sign-offs measured
1.84% on ``VDD`` and 1.63% on ``VSS``.

Pin order
---------

The pin order is the view ``fundao_qm_pins.csv``. Each row gives a port, its
direction, its edge, its index along the edge (west and east from south to
north, north and south from west to east), its layer and its rectangle in um.
Pins are 0.024 um wide and 0.084 um deep, at a pitch of 0.048 um. Each bus
runs from bit 0 in the order below. In run 68:

====== ======= ===== ====================== ===========================================
Edge   Pins    Layer Stretch (um)           Order
====== ======= ===== ====================== ===========================================
west   157     M4    y = 222.144 to 229.656 ``ing_tdata``, ``ing_tkeep``, ``ing_tuser``,
                                            ``ing_tlast``, ``ing_tvalid``,
                                            ``ing_tready``
north  100     M5    x = 429.504 to 434.280 ``grt_data``, ``grt_valid``, ``grt_ready``,
                                            ``fb_data``, ``fb_valid``, ``fb_ready``
east   163     M4    y = 167.952 to 175.752 ``eg_tdata``, ``eg_tkeep``, ``eg_tuser``,
                                            ``eg_tlast``, ``eg_tvalid``, ``eg_tready``
south  115     M5    x = 215.856 to 221.352 the AXI4-Lite channels, ``cfg_awaddr`` first,
                                            ending with ``cfg_irq``
south  2       M5    x = 257.424 to 259.368 ``clk``, ``clk_cfg``
south  52      M5    x = 277.200 to 279.672 ``rst_n``, ``cfg_rst_n``, ``scan_en``,
                                            ``test_mode``, ``scan_in``, ``scan_out``
====== ======= ===== ====================== ===========================================

The north pins stand between the north bank row and the HARQ tables, and the
east pins below the HARQ tables.

BIST
----

Memory BIST runs March C- on all 42 macros at once on ``clk``. It is started
and read over AXI4-Lite, and it takes the memories away from the traffic, so
every queue and HARQ buffer is lost. A run goes as follows:

1. Read ``STATUS`` (0x0004) until ``traffic_en`` (bit 1) is set. A start is
   taken only then.
2. To be told of the end by ``cfg_irq``, set ``IRQ_MASK.bist_mask`` (bit 16 of
   0x0024).
3. Write 1 to ``BIST_CTRL`` (0x0100). The block lowers its readies at once
   and lets the transfers inside it finish before the march. Grants, blocks
   and PDUs that still wait for cells are dropped without an error.
4. Poll ``BIST_STATUS`` (0x0104) until ``done`` (bit 1) is set, or wait for
   ``cfg_irq``. Meanwhile only ``ID``, ``STATUS`` and offsets 0x0100 to
   0x03FF accept an access, and other accesses wait.
5. Read the result in ``BIST_STATUS.pass`` (bit 2), and for a fail the flags
   and addresses below.

==================== ============== =================================================
Register             Offset         Result
==================== ============== =================================================
``BIST_STATUS``      0x0104         ``busy`` (bit 0), ``done`` (bit 1), ``pass``
                                    (bit 2)
``BIST_CYCLES``      0x0108         ``clk`` cycles from the start to ``done``
``BIST_FAIL_LO``     0x010C         fail flags of macros 0 to 31
``BIST_FAIL_HI``     0x0110         fail flags of macros 32 to 41 (bits 9:0)
``BIST_FAIL_ADDR_n`` 0x0200 + 4n    first failing row of macro n (bits 10:0)
==================== ============== =================================================

Macros 0 to 15 are the data banks, 16 to 31 the link memories, 32 to 39 the
descriptor tables and 40 and 41 the HARQ tables. For example, bit 3 of
``BIST_FAIL_LO`` set means that data bank 3 failed, and ``BIST_FAIL_ADDR_3``
(0x020C) holds its first failing row. A run from an idle datapath takes
20,510 cycles plus about 260 for the initialization. The simulation of run
68's final netlist took 20,768 cycles, and all 42 macros passed. After the
run the block initializes as after a reset and raises its readies again.

Scan
----

The block has full scan in 24 chains, from ``scan_in[i]`` to ``scan_out[i]``.
In functional use the SoC ties ``scan_en`` and ``test_mode`` low, and
``scan_out`` is then 0. To shift, the tester holds ``scan_en`` and
``test_mode`` high and drives one 100 MHz clock on ``clk`` and ``clk_cfg``.
The flush testbench changes ``scan_in`` and reads ``scan_out`` at the falling
edge, and a tester can do the same. With
``test_mode`` high the core reset comes straight from its synchronizer. Only
shift is a signed-off mode, so the views do not time a capture at speed.

The ASAP7 scan flop has only an inverted output, and repair puts inverters as
well as buffers on scan paths, so whether a chain inverts changes from layout
to layout. The test program must take lengths, order and inversion from the
final netlist and ``fundao_qm_scan_chains.txt``. In run 68's final netlist
(traced by the scan flush):

========== ======= ============= ===================================================
Chains     Flops   ``scan_out``  Note
========== ======= ============= ===================================================
0 to 4     1,440   true
5 to 22    1,439   inverted
23         1,439   inverted      one lockup latch, where the ``clk`` flops hand over
                                 to the ``clk_cfg`` flops
========== ======= ============= ===================================================

The chains hold 34,541 flops in all, and the flush of run 68's final
netlist passes. Each ``scan_in`` and ``scan_out`` has a buffer of its own
beside its pin.

Keep-out and straps from the level above
----------------------------------------

The LEF obstructs every layer from M1 to M9 over the whole outline (its
obstructions reach 0.023 um past the south and north edges), so the chip
routes nothing across the block. The signal pins reach 0.084 um into the
outline, and the chip's wires reach them from outside. The block's rows and
rails run to the outline, because its core has no margin, so the chip keeps
its own cells and rails off the block by a halo of its choosing.

The M9 straps end at the south and north edges. The chip either continues
them across those edges on the same x positions or lands bumps on them. The
block's drop figures assume each strap held at the supply along its whole
length, which bumps over the block come closest to.

Checking the views
------------------

``scripts/match_views.py`` closes ``make views`` and fails it on any
mismatch. It compares:

* the GDS with the DEF: top cell ``fundao_qm``, a cell for every master that
  the DEF places, and shapes in each cell but those that the flow allows empty;
* the LEF with the DEF: the size against the die area, and every pin's
  direction, use and shapes (layer and rectangle);
* each timing model with the netlist: one cell ``fundao_qm``, and every pin's
  name and direction against the ports;
* each SDC with the netlist: read by the router on the final netlist with no
  warning or error, and no ``source``, absolute path or clock-arrival helper
  left in the file;
* the pin order with the LEF: every signal pin on its edge, with the same
  layer and rectangle, and the index in order along each edge.

The timing values of the models and the SPEF's contents are not compared with
anything.

On run 68's final layout, ``make views`` built every view on 2 threads with
the flow's extraction as the SPEF, and all 13 comparisons passed, in 3 min
12 s beside the whole sign-off. The four SRAM cells were reported empty in the GDS, as the flow allows.

On run 24, ``make views`` failed at the SS parasitics after 28 s, because the
extractor refused the layout for its shorts (101 faults). With
``VIEW_PARASITICS=placement`` it built the other views from an empty
``build/views`` in 151 s on 2 threads, and all 13 comparisons passed. The four
SRAM cells were reported empty in the GDS.

The script was seen to fail on four bad inputs, each a copy of one of run
24's views or of the register map chapter in a scratch folder:

=============================================== =====================================
Bad input                                       Result
=============================================== =====================================
the LEF with ``clk`` moved 0.096 um east        ``lef`` and ``pins`` fail, naming
                                                ``clk`` with both rectangles
the ``func`` model at SS with ``rst_n`` given   ``liberty`` fails on ``rst_n``
as an output
the ``func`` SDC at SS with ``eg_tready``       ``sdc`` fails with the router's two
written ``eg_tready_n``                         warnings that the port is not found
the register map chapter with ``BIST_CYCLES``   the register map stops, naming
at 0x010C in its section                        ``BIST_CYCLES``
=============================================== =====================================
