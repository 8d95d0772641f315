Verification
============

``fundao_qm`` is verified from its ports by one self-checking testbench
(``fundao_qm_tb``), which runs once for each entry of the bench in
``design.json``. Every run drives the AXI4-Stream, grant, feedback and
AXI4-Lite ports, and a reference model predicts what must come out. The
sign-off command runs the bench in Verilator, and its mutant and coverage
checks repeat the same runs on changed RTL and with coverage counters. The
unit benches under ``tb/unit`` test single units and are not part of
sign-off.

The testbench
-------------

Drivers keep the three input streams busy from queues that the tests fill,
with optional gaps, and ``eg_tready`` follows a percentage that a test sets.
Monitors on every port pass what was accepted to the reference model
(``fqm_model``), which keeps each queue's PDUs, the owned processes with
their stored blocks, and the error counts. Counts whose order the
specification leaves free (a PDU that meets the queue limit while an engine
drains that queue, for example) are kept as a range.

Each block leaving egress is checked against its grant by tag. A new block
must hold the PDUs that the fit rule allows from the UE's queues in bearer
order, with the right subheaders and padding. A retransmission must equal
the stored block byte for byte. Every run ends by granting every UE until
its queues are empty and checking ``FREE_COUNT``, the error counters and
``ERR_STATUS`` against the model. Assertions check the AXI4-Stream and
AXI4-Lite handshakes, unknown control outputs after reset, the readies
during a core reset and ``scan_out`` in functional use.

Runs
----

A run finishes with ``BENCH PASS`` or ``BENCH FAIL`` and prints its figures
as ``FIGURE`` lines. A watchdog stops a run after 400,000 cycles.

================== ==============================================================
Run                What it covers
================== ==============================================================
``workload``       the workload mix on six UEs with a scheduler of grants, ACKs,
                   NACKs and retransmissions; ingress, egress, feedback and
                   assembly rates
``short40``        the same with 40-byte PDUs
``latency``        retransmission latency and ACK to allocation, against their
                   limits of 9 and 6 cycles, and ingress at a reserve floor of 0
``bist``           BIST started under traffic, the register windows during the
                   march, the state after it, and a second BIST with row 0 of
                   every memory in use and frees queued before it
``bist_fault``     a stuck bit at row 5 of every macro, the failing macros and
                   rows, ``BIST_CYCLES`` from an idle start, and accesses
                   outside the BIST window
``resets``         ``rst_n`` and ``cfg_rst_n`` alone and together in
                   mid-traffic, in every cycle of an AXI4-Lite transfer, and
                   both in test mode
``errors``         every error kind, the queue limit, the reserve floor, parity
                   injection, unmapped addresses, byte strobes, and each
                   counter cleared by its own write alone
``review``         the cases of the design review (see the design review
                   chapter)
``feedback_burst`` one ACK a cycle into one HARQ table while blocks are built
                   into it
``csr``            reset values, read-write and read-only registers, the
                   interrupt and the queue status read
``harq``           entry writes held behind queued frees at every free-queue
                   position, a full free queue, ACK races and a full egress
                   request queue
================== ==============================================================

The ``harq`` run needs a word of explanation. An engine's entry write for a
process must wait while a free for that process is queued (rule 4 of "Cell
ownership" in the specification). We make the free wait by letting egress
hold the queue head: ``eg_tready`` is held low during a retransmission of
process A, and the ACK of A and then the ACK of B are accepted, so B's free
sits in the queue array behind A's. A new grant for B then builds a block
whose entry write must not overtake that free. If it did, the free would read
the new entry and release the new block, and ``FREE_COUNT`` would be off by
the difference of the two blocks, which therefore have 1 and 10 cells. Each
such step moves the queue's write position by one, so 256 steps on each table
visit every position twice, the second time with every row bit of the
process inverted, so that a compare bit stuck at either value is seen. The
same steps run before and after a core reset, and in the ``bist`` run before
and after the second BIST, because both must clear the queue positions.

The ACK races send a retransmission from 3 cycles before to 6 cycles after
the ACK of the same process (the same cycle is left out, because the order
is then free), and a new grant from 1 to 6 cycles after it. A retransmission
that comes after the ACK must be refused with ``RETX_UNOWNED``, and a new
grant must not free the old block a second time.

Mutants and coverage
--------------------

The mutant check draws 30 mutants over all modules and 20 in control logic,
and the runs must catch 26 and 14 of them. The coverage check asks for 90%
of the RTL's lines and of its branches over all runs together. No coverage
exclusion is needed.

================================ =========== ======================
Check                            Bar         Result
================================ =========== ======================
Mutants, all modules             26 of 30    27 of 30
Mutants, control logic           14 of 20    20 of 20
Line coverage                    90%         98.6% (2,570 of 2,606)
Branch coverage                  90%         96.6% (1,051 of 1,088)
================================ =========== ======================

The mutant figures are from the draw on the RTL of run 11, with the eleven
runs. The coverage figures are from the ten runs before the ``harq`` run and
the new cases were added, so they are a lower bound for the present bench.
Among the lines that those runs did not reach were the HARQ unit's entry
write hold against the free-queue array, its retransmission overflow
entries and the feedback skid, all of which the ``harq`` run now
exercises.

The three survivors cannot be caught from the ports by a run that keeps to
the interface chapter:

* The pop arbiter of a link memory losing one mask bit only changes which
  free list pops first when two lists have their heads in the same link
  memory. The cells handed out differ, but every block and every count is
  still right.
* Enqueue dropping its wait for the last cell's link write lets the append
  go out before that write is accepted. That only matters if the link write
  port stays blocked for several cycles while the descriptor pipeline and an
  engine reach the cell. The link manager's ready for that port falls only
  while its skid entry waits, and no run ever sees it low.
* The feedback skid keeping its head entry through a core reset. The HARQ
  unit takes that entry in the second cycle of the reset, when its free
  queues are empty, and drops it. A core reset of a single edge would show
  it, but ``rst_n`` must be low for at least 16 cycles.
