Netlist and layout checks
=========================

fundao_qm carries 25,542 scan flops on 24 chains, 42 SRAM macros and cells of
three threshold voltages. The sign-off times, proves and simulates the design,
but it does not trace or flush the scan chains, run the netlist from an unknown
state, run a whole BIST on the netlist, break slack down by macro pin, or count
cells by Vt. We make those five checks ourselves. Each reads the placed or routed database (or the netlist
written from it), writes its report to ``build/checks/NAME.txt`` and ends that
report with one ``PASS`` or ``FAIL`` line. A check that cannot run, for want of
a file, a tool or a result line, fails.

Running the checks
------------------

``make checks`` runs all of them on ``build/flow/place.odb``. Each can also run
alone (``make scan_flush``, ``make reset_sim``, ``make bist_sim``,
``make bist_fault_sim``, ``make macro_slack``, ``make vt_share``). The database is only read, so no check reruns the flow. For
the routed design the database, chain record and the extracted parasitics of
each corner are named on the command line, for example::

    make checks CHECK_DB=build/flow/final.odb \
        CHECK_SPEF_SLOW=SS.spef CHECK_SPEF_FAST=FF.spef

CI's layout chain and ``make signoff`` pass ``build/flow/final.spef``, the
extraction of the final DEF that the route check writes, for both corners,
because the kit has one set of extraction rules.

.. list-table::
   :header-rows: 1
   :widths: 24 30 46

   * - Variable
     - Default
     - Use
   * - ``CHECK_DB``
     - ``build/flow/place.odb``
     - database under test
   * - ``CHECK_CHAINS``
     - ``build/flow/scan_chains.txt``
     - chain record of the stitch step
   * - ``CHECK_NETLIST``
     - ``build/checks/place.v``
     - netlist, written from ``CHECK_DB`` by the router unless given
   * - ``CHECK_SDC``
     - ``constraints/func.sdc``
     - constraints of the slack table
   * - ``CHECK_SPEF_SLOW``
     - empty
     - parasitics at the slow corner
   * - ``CHECK_SPEF_FAST``
     - empty
     - parasitics at the fast corner (both empty: estimated from placement)
   * - ``CHECK_THREADS``
     - 3
     - threads of the router and the simulator
   * - ``SLVT_LIMIT``
     - 35
     - largest SLVT share in percent
   * - ``BIST_FAULTS``
     - empty
     - stuck bits for ``bist_sim``, as ``PATH:ROW,...``
   * - ``BIST_EXPECT``
     - empty
     - macros that ``bist_sim`` must see failing, as ``MACRO:ROW,...``
   * - ``BIST_TIMEOUT``
     - 900
     - wall-clock limit of one BIST run in seconds
   * - ``CHECKS``
     - ``build/checks``
     - folder of the reports

The netlist is named after the database (``place.v``, ``6_final.v``), so moving
between databases never leaves a stale netlist behind.

Summary
-------

.. list-table::
   :header-rows: 1
   :widths: 12 22 36 30

   * - Check
     - Input
     - Pass rule
     - Seen to fail on
   * - ``scan_flush``
     - netlist, chain record, the kit's cell models, the bench's macro models
     - Every chain traces from ``scan_out`` back to its own ``scan_in`` through
       scan flops, buffers, inverters and lockup latches, with the length and
       order of the chain record, and every flop is on exactly one chain. A
       flush of 3,195 shifts gives on each ``scan_out`` the bit sent
       ``LENGTH`` cycles earlier, inverted where the chain holds an odd number
       of inversions.
     - a copy of the netlist with one scan input of chain 5 moved past a flop
   * - ``reset_sim``
     - netlist, the kit's cell models, the bench's macro models
     - Starting unknown, with both resets low for their minimum length, every
       control output is 0 or 1 in each of the 600 cycles after the release,
       and each data output is known whenever its valid is high.
     - a copy of the netlist whose ``ing_tready`` register holds its own state
       instead of taking its reset
   * - ``bist_sim``
     - netlist, the kit's cell models, the bench's macro models
     - Started over AXI4-Lite after a reset from an unknown state, BIST ends
       with ``done`` and ``pass``, no fail flag, ``BIST_CYCLES`` and the
       interrupt under 40,000 cycles, and the core back in traffic.
     - the four stuck bits of ``bist_fault_sim`` without the expectation, a
       wall-clock limit of 5 s, and a missing netlist
   * - ``bist_fault_sim``
     - the same, with a stuck bit in one macro of each type
     - Exactly the four macros with a stuck bit fail, each at the row of its
       fault, and every other check of ``bist_sim`` holds.
     - (as ``bist_sim``)
   * - ``macro_slack``
     - database, slow and fast Liberty, ``constraints/func.sdc``, parasitics
       of each corner if given
     - All 42 macros are present under their names, every pin group of each
       macro has a timed path at each check, and a given SPEF is read and
       annotates every loaded driver. Negative slack is listed, and fails
       unless ``signoff/pending`` lists it under ``per_macro_pin_slack`` with a
       row that begins with at least as many negative entries.
     - a copy of the database without HARQ table 1, a missing fast-corner
       SPEF, a missing SDC (no report), and bank 3's address pins
       disconnected
   * - ``vt_share``
     - netlist
     - Every standard cell has a readable flavour, and SLVT cells are at most
       35% of the standard cells.
     - a limit of 1%, and a netlist with one cell renamed without its flavour

Scan flush
----------

The flush first traces each chain in the netlist itself. Starting at
``scan_out[i]`` it walks back from each net to its driver: through a buffer
(``BUF``, ``HB``) or an inverter (``INV``, ``CKINV``) to its input, through a
scan flop from ``QN`` to ``SI``, through a lockup latch from ``Q`` to
``D``, and through the AND that gates the chain's end with ``scan_en``. The
AND's other input must come from ``scan_en`` through buffers and an even
number of inverters, because repair may buffer the enable with inverter pairs
(run 19). The trace must arrive at ``scan_in[i]``. Any other driver, an open pin, another
chain's scan input or a plain flop stops the trace with an error. The flops found
are compared with the chain record in number and order, and any flop of the
netlist that no chain reached is listed.

Every SDFH stores the inverse of its selected input, and the repair after
placement has put inverters as well as buffers on some scan paths. The trace
therefore counts every inversion on the way. On the placed netlist chains 0 to
5 come out inverted and chains 6 to 23 true:

======== ========= ================= ============
Chains   Flops     Inversions        ``scan_out``
======== ========= ================= ============
0 to 5   1,065     1,083 to 1,135    inverted
6 to 23  1,064     1,068 to 1,106    true
======== ========= ================= ============

Chain 23 holds the only lockup latch, where its core flops hand over to the
``clk_cfg`` flops. The latch is open while the clock is low and adds no cycle.

The testbench then shifts with ``scan_en`` and ``test_mode`` high and both clock
ports on one 10 ns tester clock. Each chain gets its own PRBS-31 stream, whose
period is far longer than a run, so that no chain can pass by shifting a
pattern that repeats at its own length. ``scan_in`` changes and ``scan_out`` is
read at the falling edge. A bit sent at cycle ``c`` must come out at cycle
``c + LENGTH``, where ``LENGTH`` is the recorded length, so a chain cut short or
lengthened in the netlist fails the flush as well as the trace. The run lasts
three lengths of the longest chain (3,195 shifts), which compares 2,130 or
2,131 bits on each chain after it has filled. A failing chain is reported with
its number and first mismatching cycle.

The simulator runs the netlist in four states with specify blocks off. Its cell
models are a copy of the kit's RVT models, made in ``build/checks/cells`` at run
time and renamed for LVT and SLVT. In that copy every register and latch gets a
10 ps clock-to-output delay. Without it, a flop behind a clock gate or a deeper
clock buffer would see its edge one delta after its scan neighbour had already
changed, and would shift two bits in one cycle. The placed netlist flushed
cleanly with and without the delay, but the routed one will have a clock tree.
The macros use the bench's own models.

Four-state reset
----------------

The testbench starts every flop and every macro output unknown. It checks that
the ten control outputs are indeed unknown before the first clock edge, so that
a run which did not start from X cannot pass. Both clocks run at their
functional periods, ``clk_cfg`` rising on every other rising edge of ``clk``.
``scan_en``, ``test_mode`` and every valid are held low, and every ready and
``eg_tready`` high. ``rst_n`` and ``cfg_rst_n`` are low from power-up for their
minimum lengths from the interface chapter ("Clocks and resets"), 16 ``clk``
cycles and 8 ``clk_cfg`` cycles, and rise together at a falling edge of
``clk``. The outputs are then read a quarter period after each of the next 600
rising edges, which covers the initialization of under 300 cycles with room to
spare.

The ports count as follows. The interface chapter states that all readies and
valids come straight from flops, so they must be known in every cycle. A data
bus means something only while its valid is high, so it is checked in those
cycles only.

================================== ============ ==========================================
Port                               Checked      Reason
================================== ============ ==========================================
``ing_tready``                     every cycle  ready of the ingress stream
``grt_ready``, ``fb_ready``        every cycle  readies of grants and feedback
``eg_tvalid``                      every cycle  valid of the egress stream
``cfg_awready``, ``cfg_wready``,   every cycle  AXI4-Lite readies
``cfg_arready``
``cfg_bvalid``, ``cfg_rvalid``     every cycle  AXI4-Lite valids
``cfg_irq``                        every cycle  level interrupt, read by the SoC at any
                                                time
``eg_tdata``, ``eg_tkeep``,        while        qualified by ``eg_tvalid``
``eg_tlast``, ``eg_tuser``         valid high
``cfg_bresp``                      while        qualified by ``cfg_bvalid``
                                   valid high
``cfg_rdata``, ``cfg_rresp``       while        qualified by ``cfg_rvalid``
                                   valid high
``scan_out``                       never        scan data, read only while ``scan_en``
                                                is high
================================== ============ ==========================================

The interface chapter gives ``scan_out`` as 0 in functional use. The first
stitched netlists did not do that: each ``scan_out`` followed the last flop of
its chain through a buffer, and 14 of the 24 were still unknown after the 600
idle cycles. The stitch now gates each chain's end with ``scan_en``, so
``scan_out`` is 0 outside shift. The check prints the values and does not judge
them.

The report also gives the first cycle in which ``ing_tready``, ``grt_ready``
and ``fb_ready`` are all high. On the placed netlist that is cycle 266.

Full BIST run
-------------

The exit criteria ask for the whole BIST on the routed netlist. The
testbench (``scripts/bist_tb.sv``) starts every flop and macro output unknown,
holds both resets low for their minimum lengths and then programs the block
exactly as the register map's BIST section describes it. It polls ``STATUS``
until ``traffic_en`` is high, sets ``IRQ_MASK.bist_mask``, writes 1 to
``BIST_CTRL`` and polls ``BIST_STATUS`` every 512 ``clk`` cycles until
``done`` is set. It then reads ``BIST_CYCLES``, ``BIST_FAIL_LO``,
``BIST_FAIL_HI`` and the ``BIST_FAIL_ADDR_n`` of every flagged macro, and
finally ``STATUS`` again, which must read ``init_done``, ``traffic_en`` and
``bist_done`` alone. The traffic ports stay idle. Both clocks run at their
functional periods, and the cycle count is checked twice: ``BIST_CYCLES`` as
the register gives it, and the ``clk`` cycles from the write of ``BIST_CTRL``
to the rise of ``cfg_irq`` at the port. Both must stay under the
specification's 40,000.

The run has **zero delay**. The cells are the kit's models with the 10 ps
clock-to-output of the scan flush, specify blocks are off and no SDF is read,
so the run shows the connections, the controllers, the collars and the
register path, and the sign-off's timing in mode bist covers the rest. The
report says so in its second line.

The macros are the bench's models. ``+mem_fault_at=PATH:ROW,...`` sticks bit 0
of row ``ROW`` at 1 in each instance whose name contains ``PATH``, and
``+expect_fail=MACRO:ROW,...`` tells the testbench which macros, in the
register map's numbering, must fail and at which first row. Every flag must
then match exactly, so a fault that lands in the wrong macro, a macro number
that the collars map wrongly or a wrong fail address all fail the run.
``bist_fault_sim`` puts one fault in a macro of each type:

================================= ======== ======= =============================
Instance                          Macro    Row     Why this row
================================= ======== ======= =============================
``u_xbar.g_bank[13]``             13       200     upper address bits of a bank
``u_linkmgr.g_link[6]``           22       77      a link memory in the middle
``u_desc.g_table[5]``             37       100     the two-port register file
``u_harq.g_table[1]``             41       1500    above row 255, bits 8 to 10
================================= ======== ======= =============================

The report ends in ``FAIL`` when the simulator exits with an error, when the
log has no ``bist result: pass`` line, or when the run takes longer than
``BIST_TIMEOUT`` seconds of wall-clock time. The testbench itself gives up
after 60,000 cycles in any wait.

Per-macro slack
---------------

The router loads the database with the slow and fast Liberty of the flow
(``SLOW_LIB_FILES`` and ``FAST_LIB_FILES``, read from the flow's settings) and
times mode func with ``constraints/func.sdc``. Each corner reads its own SPEF
(``read_spef -corner``). When neither file is given, parasitics are estimated
from placement with the platform's layer values and the report says so. A
named file that is missing or unreadable fails the check, as does a file
that leaves a loaded driver without parasitics. Drivers without loads (the
four unused address bits, unused full-adder outputs and idle clock leaves,
422 on run 24) have no wire in the file and are counted apart. The clocks
are ideal while the ``clk`` port still drives the registers directly (more
than 64 loads) and propagated once a tree hangs from it.

For each macro and each of four pin groups the table gives the worst setup
slack at the slow corner (``S``) and the worst hold slack at the slow
(``HS``) and fast (``HF``) corners, in ps:

=========== ===================================== ====================================
Group       ``fakeram7_*``                        ``fakeregfile_128x64``
=========== ===================================== ====================================
addr        ``addr_in``                           ``raddr_in``, ``waddr_in``
wdata       ``wd_in``                             ``wdata_in``, ``wmask_in``
rdata       paths that start at ``rd_out``        paths that start at ``rdata_out``
ctrl        ``ce_in``, ``we_in``                  ``wen_in``, ``ren_in``
=========== ===================================== ====================================

Macros are listed by their number in the register map. Each of the 42 must be
found under its instance name with its master, and the design must hold no
other macro. Every negative entry is listed by name. A group with no timed
path reads ``untimed`` and fails the check, as does a missing pin group. The
script exits 1 for such a failure, 2 when everything is timed but some slack
is negative, and 0 otherwise. On 2 the target fails unless
``signoff/pending`` has a ``per_macro_pin_slack`` row, the same rule as the
route check's, and with that row it passes and prints the count of negative
entries. A row left in place once nothing is negative fails it too.

Vt share
--------

The share is counted over the instances of the netlist. Macros, tap cells,
fill and decap cells are left out, and every other cell must end in
``_ASAP7_75t_L``, ``_ASAP7_75t_R`` or ``_ASAP7_75t_SL``. A cell without one of
these endings fails the check by name. Tie cells are standard cells here, which
is why the count is 564 above the cell count of the flow's stage report.

Workload power
--------------

``make power`` is a report rather than a pass-or-fail check of a target, and
``make checks`` does not run it. It gives the power of a routed database at
the two corners of the specification's targets, SS (0.63 V, 100 C) and FF
(0.77 V, 0 C), from the activity of the bench's ``workload`` run on the
netlist written from that database. The bench runs unchanged, with the
netlist in place of the RTL, inside a wrapper (``scripts/power_dump.sv``) that
dumps the netlist's own nets over the run's rate window. That window is the
6,000 cycles over which the bench measures the ingress and egress rates,
cycles 2,311 to 8,311 of the run (``POWER_FROM`` and ``POWER_TO``). The netlist
is flat, so its top level holds every net, and each net's activity is given
to every pin on it. The target fails when the run does not end with
``BENCH PASS``, when the bench reports another window, when the timer leaves
a pin without activity from the dump, or when a report lacks its totals.

The registers start at random values (``START_STATE=random:1``) instead of
unknown. From an unknown start the bench fails at cycles 5 and 6 with
``eg_tvalid`` unknown: it checks the control outputs from the sixth edge after
``rst_n`` falls, and the interface chapter resets the core logic from the
seventh, so a netlist that starts unknown still holds X there. The activity
in the window does not depend on the start.

Power is computed by the router's timer with the flow's slow and fast
Liberty, the SDC of mode func, propagated clocks and each corner's SPEF (both
empty: estimated from placement). The kit's SRAM views are typical-only
(25 C, 0.7 V), so the macro figure is the same at both corners and is an
estimate. The report also gives the total with the specification's macro
power at full access (6, 4, 2 and 1.5 mW for a data bank, a HARQ table, a
descriptor table and a link memory, 144 mW for the 42 macros) in place of
the Liberty's, which is an estimate as well.

On run 24's final layout, with the sign-off's extracted parasitics, the run
took 294 s at two threads (``make power CHECK_DB=build/flow/final.odb``), the
bench passed with the same rates as on the RTL, and every one of 713,647 pins
took its activity from the dump. Power in mW:

====== ======= ========== ============= ======= ========= ========== ===================
Corner Total   Sequential Combinational Clock   Macros    Standard   Standard cells and
                                                (TT)      cells      144 mW of macros
====== ======= ========== ============= ======= ========= ========== ===================
SS     105.8   33.8       28.5          15.7    27.8      78.0       222.0
FF     148.3   53.7       42.1          24.8    27.8      120.5      264.5
====== ======= ========== ============= ======= ========= ========== ===================

Leakage is 7.6 mW at SS and 5.6 mW at FF, of which 5.4 mW is the macros'.
Both macro columns are estimates.

The target was seen to fail three times on the same database:
``POWER_TIMEOUT=10`` gave ``FAIL power: simulation time-out after 10 s``, a
fast-corner SPEF that does not exist gave ``error: no readable SPEF for the
fast corner`` and ``FAIL power: router exit 1, 1 errors``, and
``POWER_FROM=2000`` gave ``FAIL power: the bench's rate window is not cycles
2000 to 8311``.

Results on the placed design
----------------------------

All four passed on ``build/flow/place.odb`` from ``make place NUM_CORES=3``,
with the macro table's earlier five columns (four setup groups and one hold
column at the fast corner).
The times are wall-clock times of each target alone, with the netlist already
written (writing it takes under a second).

=============== ======= ============================================================
Check           Time    Result
=============== ======= ============================================================
``scan_flush``  8 s     25,542 flops on 24 chains, as recorded, and every chain
                        clean over 3,195 shifts
``reset_sim``   1 s     all 17 port groups known for 600 cycles, readies high from
                        cycle 266
``macro_slack`` 6 s     all 42 macros and 210 entries timed, 61 entries negative
``vt_share``    4 s     LVT 25.43%, RVT 57.55%, SLVT 17.02% of 152,703 cells
=============== ======= ============================================================

The 61 negative entries are the placed design's known misses, around the
single-cycle link loops of the specification ("Bandwidth"). Every link
memory misses at its address pins, by 153 to 215 ps, and at its read data. The
worst hold entry at the fast corner is 3.6 ps at bank 0, before any clock tree.

Results on run 24's final layout
--------------------------------

The BIST runs used the netlist written from run 24's ``final.odb``
(``make bist_sim bist_fault_sim CHECK_DB=build/flow/final.odb``, three
threads). Times are wall-clock times of each run, compile included.

=================== ======= ==========================================================
Check               Time    Result
=================== ======= ==========================================================
``bist_sim``        16 s    all 42 macros pass, ``BIST_CYCLES`` 20,768, ``cfg_irq``
                            20,778 cycles after the write of ``BIST_CTRL``
``bist_fault_sim``  15 s    exactly macros 13, 22, 37 and 41 fail, at rows 200, 77, 100
                            and 1500, ``BIST_CYCLES`` 20,768
=================== ======= ==========================================================

The core was initialized at cycle 291 after the release of the resets, and
``BIST_CYCLES`` is the register map's 20,510 plus 258, as in the bench's
``bist_fault`` run on the RTL. Both runs have zero delay.

``make macro_slack`` on the same database read the parasitics that the
sign-off command extracted from run 24's final DEF (its SS and FF files, which
are identical) and took 16 s. Every loaded driver was annotated, all 42 macros
and 504 entries were timed, and 20 entries are negative, all of them setup at
SS on the data banks:

============================ ================ ======================================
Group                        Negative entries Worst
============================ ================ ======================================
read data, banks 4 to 15     12               -420.5 ps (bank 12)
write data, banks 4 to 7,    8                -118.9 ps (bank 15)
12 to 15
============================ ================ ======================================

Address setup is met on every macro (worst 7.3 ps, link memory 12), and hold
is met at both corners on every pin group (worst 8.7 ps at FF, write data of
link memory 4). The read data of the banks is the crossbar path that the
router detours around the tops of the bank channels (run 24's record). The
SDC of mode bist reads the functional constraints unchanged, and the same run
with ``CHECK_SDC=constraints/bist.sdc`` gave the same 20 entries, so these
paths are timed with the BIST collars' muxes in place in both modes.

How each check was seen to fail
-------------------------------

Each check was run once on a broken input, with the reports in
``build/checks/broken``. ``scripts/rewire.py`` makes the broken netlists.

Scan flush. The scan input of chain 5's flop 500 was moved onto the scan input
net of flop 499, which leaves flop 499 out of the chain::

    python3 scripts/rewire.py build/checks/place.v build/checks/broken/chain5_cut.v \
        --chain-flop build/flow/scan_chains.txt 5 500 --pin SI --net-of-chain-flop 499 SI
    make scan_flush CHECKS=$PWD/build/checks/broken CHECK_NETLIST=$PWD/build/checks/broken/chain5_cut.v

::

    error: chain 5 has 1064 flops in the netlist, 1065 in the chain record
    error: chain 5 leaves the recorded order at position 499
    error: flop u_linkmgr.g_list[6].u_list.head_q[3]$_DFFE_PP_ (SDFHx2_ASAP7_75t_SL) is on no chain
    chain 5: first mismatch at cycle 1068: expected 0 (sent at cycle 3), got 1
    FAIL scan_flush: trace status 1 and flush status 1 with the errors above

The enable's polarity at the chain's end gate was seen failing too, in the
flush's trace and in the floorplan check. On run 19's final netlist the ``B``
input of chain 5's end gate was moved to ``net43271``, which the enable's
repair tree drives through one inverter::

    python3 scripts/rewire.py build/checks/final.v build/checks/broken/chain5_enable_inverted.v \
        --instance scan_out_gate_5 --pin B --net net43271
    python3 scripts/scan_trace.py build/checks/broken/chain5_enable_inverted.v build/flow/scan_chains.txt \
        --header /tmp/chains.svh --report /tmp/trace.txt

::

    error: chain 5: scan_out[5] is driven by scan_out_gate_5 (AND2x2_ASAP7_75t_L.Y)
    trace errors: 22

A copy of run 19's placed database with an ``INVx2`` put between the enable
and the same gate (an odb script: ``dbInst_create``, ``dbNet_create`` and
the gate's ``B`` moved to the inverter's output) made the floorplan check
report ``FAIL scan_chains: 24 chains, 1 broken 5:0`` and exit with status 1.
The unchanged database passed with 24 chains and none broken.

Four-state reset. The register behind ``ing_tready`` had its D input tied to its
own QN, so that it never takes its reset::

    python3 scripts/rewire.py build/checks/place.v build/checks/broken/tready_no_reset.v \
        --flop-behind ing_tready --pin D --net-of . QN
    make reset_sim CHECKS=$PWD/build/checks/broken CHECK_NETLIST=$PWD/build/checks/broken/tready_no_reset.v

::

    ing_tready is unknown at cycle 0
    FAIL reset_sim: 1 ports unknown after reset

Full BIST run. The four stuck bits of ``bist_fault_sim`` were planted without
telling the testbench (``make bist_sim BIST_FAULTS=...`` with the same list)::

    failing: data bank 13 (macro 13) at row 200
    error: data bank 13 (macro 13) fails, but is not expected to
    ...
    error: BIST_STATUS.pass is 0 with 0 macros expected to fail
    FAIL bist_sim: simulator status 1, 5 errors, 4 macros failing, BIST_CYCLES 20768

``make bist_sim BIST_TIMEOUT=5`` gave ``FAIL bist_sim: time-out after 5 s``,
and a netlist that does not exist (``CHECK_NETLIST=build/checks/absent.v``)
stopped make before the run.

Per-macro slack. A copy of run 24's database without HARQ table 1
(``odb::dbInst_destroy`` on it), then a fast-corner SPEF that does not exist,
then an SDC that does not exist, each with the other inputs as above::

    error: macro 41 (u_harq.g_table[1].u_mem.u_ram) is missing
    error: 41 macros in the design, expected 42
    FAIL macro_slack: router exit 1, 2 errors in the report

    error: SPEF build/parasitics/absent.spef of the fast corner is missing
    FAIL macro_slack: router exit 1, 1 errors in the report

    FAIL macro_slack: router exit 1, no errors in the report

The last run ended before its report was written, and the target failed on
the missing verdict. Earlier, on the placed database, a copy had the eight ``addr_in`` pins of bank 3
disconnected by an odb script (``dbITerm disconnect`` on each)::

    u_xbar.g_bank[3].u_mem.u_ram   fakeram7_256x256   untimed   153.8   164.1   57.4   67.4
    error: u_xbar.g_bank[3].u_mem.u_ram address: no timed path
    FAIL macro_slack: router exit 1, 1 errors in the report

On run 24's final database, with the ``per_macro_pin_slack`` row taken out of
a copy of ``signoff/pending``, ``make macro_slack`` gave
``FAIL macro_slack: 8 of 504 entries negative, not listed in signoff/pending``.

Vt share. ``make vt_share SLVT_LIMIT=1`` gave
``FAIL vt_share: SLVT 17.02% (limit 1%), 1 errors``. A netlist in which one
``BUFx2_ASAP7_75t_SL`` was renamed ``BUFx2_ASAP7_75t`` gave::

    error: 1 cells of BUFx2_ASAP7_75t have no readable flavour, first input895
    FAIL vt_share: SLVT 17.02% (limit 35%), 1 errors

Limits
------

The flush, the reset run and the BIST runs have no timing. They show the connections and the
reset logic, and the sign-off's shift-mode timing covers the rest. The macro
table on the placed design rests on estimated parasitics and ideal clocks, and
its figures move once the tree and the extracted parasitics are in. The fast
RVT library describes the A-to-Y arcs of six XOR and XNOR cells differently from
the slow one, and the timer leaves those arcs out at the fast corner, here as in
the flow's own stage reports. The reset
run offers no traffic, so it says nothing about a data output whose valid
never rose.
