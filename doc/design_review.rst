Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and a second time later from the same material. Each
finding came with a failing case. The table keeps the case, its severity, the
fix (or why there is none) and the test or run that covers it. A test marked
*pending* is written down in the test plan but has not run on the design yet.
Every bench case named here runs in the testbench's ``review``, ``bist``,
``workload``, ``short40``, ``latency`` and ``feedback_burst`` runs, and all of
them pass in the simulator at seed 1 on the RTL of the run table's run 11.

First review
------------

IDs: O for ordinary operation, L for limits, errors and mode changes, B for
budgets.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - O1
     - A queue's only cell is drained by an engine while enqueue links a new
       cell behind it. Depending on order the new cell is lost, or the old one
       is freed while it still points at the new one.
     - high
     - Queue updates serialized in the descriptor pipeline. Old tail's link
       written before the new tail. Empty claim against the tail the engine
       knows (specification, "Cell ownership", rule 1).
     - Pipeline model; bench ``review`` case O1 (PDU from 8 cycles before to 8
       after a drain, ownership check at the end)
   * - O2
     - Two new grants for one UE in consecutive cycles go to two engines, which
       send the same PDUs and free the same cells twice.
     - high
     - The grant unit holds a grant whose UE is being served until that engine
       is done.
     - Bench ``review`` case O2
   * - O3
     - Ingress fills all cells with no grants; a grant then needs cells, none
       are free and nothing can free any: permanent hang.
     - high
     - Reserve floor for ingress, admission against pool less promised cells,
       oversized grants refused.
     - Message model; bench ``review`` case O3 with an egress watchdog
   * - O4
     - One UE's full queue blocks the single ingress stream for all queues.
     - high
     - A PDU for a full queue is dropped and counted; ``ing_tready`` falls only
       at the reserve floor.
     - Bench ``review`` case O4 (rate and drop counter)
   * - O5
     - Appending to a partly filled tail cell needs a read-modify-write that
       the banks cannot do.
     - medium
     - Every PDU starts in a new cell; the first cell is held until the end and
       written with the length.
     - Bench ``workload`` and ``short40`` rates, reference-model byte check
   * - O6
     - Lost feedback or exhausted retransmissions, then a new grant: the old
       chain leaks.
     - high
     - A new grant for an owned process frees the old chain first.
     - Bench ``review`` case O6
   * - O7
     - A splice in the same cycle as the pop of a list's last cell loses the
       chain.
     - medium
     - Pop and splice decided in one stage; a splice meeting the last pop
       loads the head.
     - Pipeline model; link manager unit test; bench ``review`` case O7
   * - L1
     - One 1RW HARQ table cannot take one ACK a cycle plus entry writes.
     - high
     - Owned bits in flops; ACK queues a free; frees use leftover cycles; free
       queue of 256 from the burst count.
     - Bench ``feedback_burst``
   * - L2
     - An internal divider for ``clk_cfg`` leaves the AXI4-Lite master without
       its phase, with no working reset choice.
     - high
     - ``clk_cfg`` is a port, phase-aligned with ``clk``.
     - Bench clocks; four-state run from power-up; port budgets at sign-off
   * - L3
     - Case analysis on the collar selects counts as an exception over every
       macro pin and leaves the select untimed.
     - high
     - No case analysis on a collar select or macro pin in any mode.
     - Run 19's whole sign-off: exceptions (3 of 3) and macros (19 of 19)
       pass in all three modes. Per-macro slack on run 23's final layout: 0
       of 210 pin groups negative, on placement estimates; extracted figures
       are *pending*.
   * - L4
     - BIST with traffic loses a grant, and after a passing march every link
       word is 0, so the first pop links cell 0 to itself.
     - medium
     - BIST start lowers the readies and waits for idle; BIST end runs the
       initialization.
     - Bench ``bist`` (traffic during start, then traffic checked)
   * - L5
     - The retransmission chain has eight stages, one cycle left, not two.
     - low
     - Text corrected; measured.
     - Bench ``latency`` figure ``retx_latency_cycles``
   * - L6
     - ASAP7 has no scan flop with an asynchronous reset.
     - low
     - Every internal reset synchronous.
     - Scan swap reports every flop replaced; bench ``resets``
   * - B1
     - Two bits a process in flops cost about 32,500 cells and overflow the
       budget.
     - high
     - One owned bit a process; collar folded into the crossbar write mux; cell
       budget by unit.
     - First synthesis count (runs)
   * - B2
     - North-row clock pins at their north ends give about 425 ps of insertion.
     - medium
     - North row mirrored; HARQ pair mirrored; trunk on M6 and M7.
     - Run 13: the north banks' clock pins at 284 to 299 ps at the slow corner
       (placement estimates). Run 23, with the tree of run 20: every ``clk``
       sink at most 334 ps at SS on the final layout (placement estimates),
       under 380 ps. Extracted figures are *pending*.
   * - B3
     - At FF a macro input needs about 20 ps more hold than a flop and a collar
       mux give, on about 6,200 pins.
     - medium
     - Macros clocked 20 to 25 ps early from their own branches.
     - Run 13: macros 9 to 31 ps early; 4,410 hold buffers. Run 19's whole
       sign-off: hold -129 ps at SS into the link memories' capture
       registers, which the tree clocked late (run 20 found the cause). Run
       20: 44 of 50 macro clock pins 17 to 32 ps early; run 23: 1,642 hold
       cells, hold met on placement estimates. Hold on extracted parasitics
       is *pending*.
   * - B4
     - Link memory load counted at 7.5 instead of about 10.5 operations a cycle.
     - medium
     - Recounted; specification derives it.
     - Specification, "Bandwidth"; workload run

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A late ACK, or a new grant freeing the old chain, frees a block that
       egress is still sending as a retransmission. Its cells are reused while
       egress reads them.
     - high
     - A chain free waits while egress holds the process (queued or being
       sent).
     - Bench ``review`` case S1; message model
   * - S2
     - New grants waiting for cells fill the grant port, and the
       retransmission grants behind them, whose ACKs would free cells, never
       get in.
     - high
     - Waiting new grants sit in an eight-entry FIFO; retransmissions pass
       them; the scheduler keeps at most eight new grants outstanding.
     - Bench ``review`` case S2
   * - S3
     - Every drained queue keeps its tail cell, so after 896 queues have each
       been used once the pool sits at the floor with nothing to free.
     - high
     - Empty claim in the descriptor pipeline; the engine frees the tail too;
       an append to an empty queue loads the head.
     - Bench ``review`` case S3 (all 1,024 queues); pipeline model
   * - S4
     - Owned bits and a half-accepted PDU survive BIST and corrupt the rebuilt
       free lists.
     - high
     - After the march all traffic state in flops is cleared and the rest of a
       cut PDU is discarded.
     - Bench ``review`` case S4 and ``bist``
   * - S5
     - The two-cycle fallback for the link loop cannot reach 16 bytes a cycle
       on one queue of 40-byte PDUs.
     - medium
     - The single-cycle loop missed by about 195 ps at placement in run 12,
       so the two-cycle loop is built with two reads of one chain in flight:
       each link entry carries a checked guess at the cell after next
       (microarchitecture, link manager walks). On one queue of 40-byte PDUs
       every guess is right and a walk keeps one cell a cycle. Where PDUs of
       several queues interleave, a queue walk loses about one cycle at each
       PDU join. The free lists stay at eight, because pops already run from
       registers.
     - Unit bench walker rate case; bench ``workload`` and ``short40``
       figures; placed timing in run 13, where the walker's paths still miss
       (*pending*)
