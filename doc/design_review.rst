Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and a second time later from the same material. Each
finding came with a failing case. The table keeps the case, its severity, the
fix (or why there is none) and the test or run that covers it. A test marked
*pending* is written down in the test plan but has not run on the design yet.
Every bench case named here runs in the testbench's ``review``, ``bist``,
``workload``, ``short40``, ``latency`` and ``feedback_burst`` tests, and all of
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

Review of the bank read data register
-------------------------------------

This review covers the change that registers each data bank's read data at the
macro pins (``read_data_q``, with its own clock gate), removes the crossbar's
row registers, feeds the BIST compare from ``read_data_q`` through one more
stage and keeps the write data selects once per 64-bit slice. It was worked
from the requirements, the specification, the microarchitecture chapter
("Memory wrappers and BIST collars", "Unit: fqm_xbar") and the RTL and
document differences of the change, with its synthesis count (runs, "First
synthesis count"), and the engines' and egress's use of ``rd_resp_data``. Most
cases were worked through on paper. Three things were run on the changed RTL
and nothing was committed from them: a directed simulation of the crossbar
with two readers and two writers (read return, back-to-back reads, read after
write, a BIST failure on row 5 and a run restarted one cycle later), the
project's synthesis at ``NUM_ENGINES`` = 1 with a count of the gates in the
cone of every ``rd_resp_data`` bit, and the testbench, which passed (16 of 16
items, retransmission latency 9 cycles, ACK to allocatable cell 6, full BIST
run 21,915 cycles).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Synthesis does not keep the two row terms of the read mux, so they
       cannot be gathered at the rows' inner edges. In the netlist of the
       change (136,122 cells), the last gate of ``rd_resp_data`` bit 0 of
       reader 0 is a five-input AND of terms over banks 1 to 6, bank 0, banks
       7 to 9, banks 10 to 12 and banks 13 to 15, so bank 7's
       ``read_data_q[0]`` meets banks 8 and 9 in one gate. In 464 of the 512
       response bits three north and four south nets reach the gates that
       join the rows, and no bit has one net for each row. Each row then
       sends three to four wires for every response bit to the middle band
       instead of one, about 1,500 to 2,000 a row instead of 512, next to the
       bank channels where global routing already overflowed at the target
       outline.
     - medium
     - Put each row's eight-to-one into a module of its own that synthesis
       keeps as a boundary, so the last gate of every response bit has one
       north and one south input, and count this on every new netlist.
     - Cone count on the next netlist (*pending*)
   * - R2
     - The read port text says that ``rd_resp_data`` without
       ``rd_resp_valid`` holds the last read data of the bank the reader last
       asked for. The select follows ``rd_req_ptr`` in every cycle, valid or
       not. A reader reads bank 5 and then drives a pointer into bank 9 with
       ``rd_req_valid`` low. From the edge after its response,
       ``rd_resp_data`` shows bank 9's ``read_data_q``, which is unknown until
       bank 9 is first read and then holds whatever any reader or BIST read
       there last.
     - low
     - State that ``rd_resp_data`` is undefined without ``rd_resp_valid``
       (microarchitecture, read port). The engines and egress take it only
       with the valid, so the RTL stays.
     - Directed simulation above (bank 9's unknown data, then its cell, on
       the idle reader)
   * - R3
     - The reason given for keeping the write data registers away from the
       pins is wrong in its first branch. If only writes took one more edge,
       a write granted at edge t would reach the macro at t+2, together with
       a read of any row of that bank granted at t+1. The two accesses collide
       on one edge of a single-port macro, and no read returns old data.
     - low
     - Reworded in the microarchitecture chapter: the arbiter would have to
       keep the bank free in the cycle after every write grant, which costs
       bank cycles in a slot's burst. The decision to keep the row copies
       stands.
     - Text only
   * - R4
     - The specification's cell budget says the 1,120 um2 of added cell area
       raises the utilization of the fixed outline by about 0.6 points. On
       the fixed outline (461.7 x 307.8 um, 142,110 um2) it goes from 54.5%
       to 55.3%, which is 0.8 points. The 0.6 points belong to the 45% layout
       outline (513.5 x 342.4 um).
     - low
     - Corrected in the specification (0.8 points, 54.5% to 55.3%).
     - Text only

The new second cycle of the read return was recomputed at SS from the kit's
SS views and the platform's wire resistance and capacitance, with the wire
repeated every 90 to 100 um. The farthest ``rd_out`` pins are at the outer
edge of an end bank, so the route from such a bank to a response register
at the die centre is about 350 um, and about 550 um to a register at the
east end of the middle band, where egress sits.

================================================ ============ ============
Step (ps)                                        Centre       East end
================================================ ============ ============
``read_data_q`` clock-to-output and wire         298          425
16-to-1 AND-OR (three gate levels)               156          156
Setup                                            20           20
5% OCV on the data path                          24           30
Uncertainty                                      25           25
OCV on the clock paths, skew allowance           90           90
Slack against 813.8                              +201         +68
================================================ ============ ============

On the 45% layout outline the two slacks are +172 and +21 ps. The path
therefore closes where every reader's response register and select copies sit
in the middle band near the die centre, each row's eight-to-one sits at the
middle of the row's inner edge (which needs R1 fixed) and the
``read_data_q`` nets are repeated. Egress's response register must not sit
at the east end with egress. Its next cycle, about 260 um from the centre to
egress's output register, then has more than 300 ps to spare. The write data
path, with each row's copy at the middle of the row's inner edge, keeps about
280 ps of slack at the macro's 50 ps setup and 25 ps early clock.

Cases worked without a fault: the three-edge read return for both readers,
for back-to-back reads of one bank by two readers and for a read one cycle
after a write of the same row (all three also simulated), the read data
register's clock gate in consecutive reads, after BIST and in scan shift and
capture, with no unknown or stale data reaching a response with its valid or
the BIST compare, the BIST fail flag and address five edges after the
controller's command for the first and last read of a run, the clear when a
run starts one cycle after another (simulated), the banks' march length
against the 40,000-cycle limit (the whole run measured 21,915 cycles), the added flops (3,400 counted, 3,401
synthesized, every ``rd_out`` pin with one load) and the wrapper's address
and write select registers, and the read, write and address paths against the
full-period BIST requirement with no timing exception in the change.
