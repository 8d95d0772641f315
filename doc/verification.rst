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

The model takes a process as owned from the cycle in which egress presents
the first beat of its new block (``eg_tvalid`` with the block's tag). The
egress monitor marks that beat ahead of the grant and feedback monitors of
the same edge, so feedback or a retransmission grant accepted at the edge
that ends that cycle acts on the new block, and one accepted at an earlier
edge finds the process not owned. The block's bytes are only known at its
last beat, so a retransmission accepted in between is checked against them
once the block has left.

A retransmission whose process gets an ACK before egress presents the
retransmission's first beat may be sent or refused (interface chapter,
"Feedback"). The scoreboard then allows one more ``RETX_UNOWNED`` and
settles the case when the block appears, or when egress has been quiet for
100 cycles without it. A block that appears must equal the stored block and
leaves the count where it was, and one that never appears must raise the
count by exactly one.

The ingress driver normally drops its PDU when ``rst_n`` falls, and a test
can have it keep the beat valid through the reset and send the rest
afterwards instead. The ingress monitor keeps the port's PDU state through
``rst_n`` alone, so when that reset cuts a PDU the model discards the
following beats up to ``ing_tlast``, as after a BIST start. Both resets
together start the port between PDUs.

Each block leaving egress is checked against its grant by tag. A new block
must hold the PDUs that the fit rule allows from the UE's queues in bearer
order, with the right subheaders and padding. A retransmission must equal
the stored block byte for byte. Every run ends by granting every UE until
its queues are empty and checking ``FREE_COUNT``, the error counters and
``ERR_STATUS`` against the model. Assertions check the AXI4-Stream and
AXI4-Lite handshakes, unknown control outputs after reset, the readies
during a core reset and ``scan_out`` in functional use.

Each test runs in a process of its own, and one process makes every
AXI4-Lite write and another every read, while the tests only hand them the
address and data. Verilator copies a task's body into each caller, so the
bench with every test and transfer in one process gave a single C++
function of 550,000 lines, which took about three hours to compile. Split
this way, the bench compiles in 3 minutes at four jobs and every run prints
the same lines as before. A write asked for while another write is open
fails the run, and so does a read during a read. The check was seen to fail
on the BIST test's concurrent read and write before the two channels got
their own processes.

Runs
----

A run finishes with ``BENCH PASS`` or ``BENCH FAIL`` and prints its figures
as ``FIGURE`` lines. A watchdog stops a run after 400,000 cycles.

================== ==============================================================
Run                What it covers
================== ==============================================================
``workload``       the workload mix on six UEs with a scheduler of grants, ACKs,
                   NACKs and retransmissions; ingress, egress, feedback and
                   assembly rates, and egress over blocks already built
``short40``        the same with 40-byte PDUs
``latency``        retransmission latency and ACK to allocation, against their
                   limits of 9 and 6 cycles, ingress at a reserve floor of 0,
                   which must stop with ``FREE_COUNT`` at 0, and egress over
                   eight new blocks held ready, of each size from 16 to 1,000
                   bytes
``bist``           BIST started under traffic, the register windows during the
                   march, the state after it, a second BIST with row 0 of
                   every memory in use and frees queued before it, then
                   ``bist_wait``: BIST while an engine, a new grant and
                   ingress wait for cells (ingress stopped after one-beat
                   PDUs), and BIST with ingress stopped inside a PDU
``bist_fault``     a stuck bit at row 5 of every macro, the failing macros and
                   rows, ``BIST_CYCLES`` from an idle start, and accesses
                   outside the BIST window
``resets``         ``rst_n`` and ``cfg_rst_n`` alone and together in
                   mid-traffic, in every cycle of an AXI4-Lite transfer, and
                   both in test mode, then ``reset_cut``: ``rst_n`` alone
                   after 2 to 63 beats of a PDU whose upstream keeps sending,
                   with the port between PDUs, and twice within one PDU
``registers``      reset values, read-write and read-only registers, the
                   interrupt and the queue status read, then every error kind,
                   the queue limit, the reserve floor, parity injection,
                   unmapped addresses, byte strobes, and each counter cleared
                   by its own write alone
``review``         the cases of the design review (see the design review
                   chapter)
``harq``           entry writes held behind queued frees at every free-queue
                   position, a full free queue, ACK races, retransmissions
                   just after a new grant of their process, a full egress
                   request queue, then egress over sixteen retransmissions
                   granted back to back, then ``ownership``: feedback and
                   retransmissions around a new block's first beat, and
                   retransmission bursts, then ``hidden``: retransmissions of
                   processes filed as hidden in every one of the sixteen
                   hidden slots, and of a process whose number differs from
                   a hidden one in bit 2, then ``retx_wait``:
                   retransmissions and NACKs for a process that wait in the
                   grant skid or the feedback skid as its new block's first
                   beat is presented
``corners``        a PDU appended while an engine claims its queue empty, a
                   queue filled to the byte at its limit, BIST cut by
                   ``rst_n`` at the end of a march element, and ``rst_n`` in
                   the middle of a block, then ``short_stream``: new grants of
                   2,000 bytes and padding blocks of 32 and 100 bytes while
                   ingress sends one-cell PDUs back to back into a full queue
                   or over 64 queues, each against the same grant with
                   ingress quiet, and a queue status read during the stream,
                   then ``pool``: a 256-cell grant for every engine with
                   ingress stopped at the reset floor, grants of 10, 9 and 8
                   cells with ``FREE_COUNT`` at 10, and ingress of 40-byte
                   PDUs and of the workload mix while every engine builds
                   blocks of up to 4,096 bytes
``feedback_skid``  an ACK or NACK held in either entry of the feedback skid
                   while a new grant or a retransmission of its process
                   arrives, also a new grant that waits behind another in
                   each entry of the grant unit's array, and an ACK that may
                   overtake a retransmission waiting for egress, then
                   ``feedback_burst``: one ACK a cycle into one HARQ table
                   while blocks are built into it
``bearers``        40-byte PDUs spread over the bearers of their UEs: assembly
                   of one 8,192-byte block (also with 120-byte PDUs), a slot's
                   four such grants against egress, and egress under full
                   ingress over eight UEs with grants of 4,096 bytes, then
                   ``lookahead``: blocks that bearer 0 fills to within two
                   bytes while bearer 1 is already walked, each followed by a
                   grant that takes bearer 1, and blocks with one PDU on
                   every bearer, then ``ingress_sizes``: the pool case's
                   ingress rate with PDUs of 48, 64 and 300 bytes
================== ==============================================================

The sign-off command runs at most twelve runs, so some tests share a run: the
register checks and the error cases share ``registers``, ``bist_wait`` and
``reset_cut`` run after ``bist`` and ``resets``, ``short_stream`` and ``pool``
after ``corners``, ``feedback_burst`` after ``feedback_skid``, ``lookahead``
and ``ingress_sizes`` after ``bearers``, the egress rate cases ``egress_new``
and ``egress_retx`` after ``latency`` and ``harq``, and ``ownership``,
``hidden`` and ``retx_wait`` after ``harq`` (``+test=NAME`` still runs each
part alone).

The pool cases expect what the interface chapter states at the ports. Every
block of a grant that the pool covers leaves egress, and ``FREE_COUNT`` reads
the floor less the granted cells once the blocks are built (0 at the reset
floor). With the reserve floor lowered to 64, ingress takes at least 0.99
beats a cycle while every engine assembles, over a window of 1,024 cycles.
``ingress_sizes`` repeats that window with PDUs of 48 bytes (two cells in
three beats), 64 bytes (three cells in four beats) and 300 bytes, because
each size lines enqueue's bank writes up against the engines' reads and
writes in its own pattern.

The egress rate cases allow no idle cycle at all, since the interface chapter
asks for one beat a cycle with blocks ready. Each block carries one PDU of
random bytes, so a cell read out of order fails the data check. New blocks
are built while ``eg_tready`` is low, and then every beat from the first to
the last must be taken in consecutive cycles.
The retransmissions are granted in consecutive cycles with ``eg_tready``
high. The first one finds egress idle and leaves at the retransmission
latency while its chain is still walked, so a block of three or more cells
shows a gap of three cycles after its head cell (8 beats in 11 cycles at 128
bytes). The rate is therefore checked from that block's last beat on.

Both workload runs measure egress twice. The rate window (6,000 cycles
under the scheduler) gives egress as the scheduler and the engines feed it,
and the run notes how many of the window's cycles found egress with nothing
to send, inside a block or between blocks while a new grant waited for its
block. Afterwards six blocks of 4,096 bytes are built while ``eg_tready`` is
held low, and egress is then timed from their first beat to their last, which
isolates egress from the supply of blocks. With 40-byte PDUs the window reads
11.9 bytes a cycle but the built blocks 16.0 (specification, "Bandwidth").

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
the ACK of the same process (the same cycle is left out), and a new grant
from 1 to 6 cycles after it. A retransmission that comes after the ACK must
be refused with ``RETX_UNOWNED``, and a new grant must not free the old block
a second time. A retransmission 1 to 3 cycles before the ACK may be sent or
refused, because the ACK comes before egress presents its first beat, and
the run prints which outcome it saw.

The release races send a retransmission 1 to 6 cycles after a new grant for
the same owned process, on each table, with nothing else on the grant path.
The interface chapter puts the release at the fourth edge after the edge that
accepts the new grant, so the retransmissions at 1 to 3 cycles must send the
old block and those at 4 to 6 must be refused. The one at 4 cycles reaches the
HARQ unit in the cycle after the release, so the owned lookup must take the
release that landed at the edge before (the release bypass). The model keeps
the release edge of each process for this, and fails the run if a
retransmission comes while that edge is not known.

The ``feedback_skid`` run holds feedback in the feedback skid on purpose.
Egress holds a retransmission of process A of table 0 (``eg_tready`` low),
and the ACKs of A and of 127 other owned processes of table 0 fill that
table's free queue, so the HARQ unit takes no more feedback. The next two
feedbacks wait in the two skid entries, and the run checks that ``fb_ready``
is then low. One or both of them are for an owned process B of table 0, and
a grant for B follows 20 cycles later. Egress is then let go, and the run
checks the grant's outcome, ``FREE_COUNT`` and every error counter. The
feedback was accepted before the grant, so the interface chapter ("Grants"
and "Feedback") fixes each outcome. C below is one more owned process of
table 0.

===================== ================ ===============================================
Held (first, second)  Then             Expected
===================== ================ ===============================================
ACK of B, ACK of C    new grant for B  old block freed once, new block built, no error
ACK of C, ACK of B    new grant for B  the same
ACK of B, ACK of C    retransmission   refused with ``RETX_UNOWNED``, no block sent
ACK of C, ACK of B    retransmission   the same
NACK of B, ACK of C   retransmission   stored block sent, no error
ACK of C, NACK of B   retransmission   the same
ACK of B, NACK of B   retransmission   refused, and the NACK counts ``FB_UNOWNED``
NACK of B, ACK of B   retransmission   refused, no other error
ACK of B, ACK of C    new grant for C, both old blocks freed once, both new blocks built,
                      then for B       no error
ACK of C, ACK of B    new grant for C, the same
                      then for B
===================== ================ ===============================================

The last two rows put B's grant in the grant unit's array of waiting new
grants rather than in its head register. C's grant comes first and takes the
head, where its release waits for C's held ACK, so B's grant waits in the
array behind it, and its release must wait for B's held feedback on its own.
Each array entry has its own copy of that check, and which entry B's grant
takes is not seen at the ports. So each of the two rows is repeated eight
times, each time after a core reset, which puts the array's write position
at entry 0. In repetition s (0 to 7), s + 1 new grants for processes of
table 1 are accepted back to back once the processes are set up, before
egress is stopped. The first of them takes the head and each later one an
array entry, so the write position moves by s and B's grant lands in a
different entry each time. This was checked on eight copies of the grant
unit, each with the check of the second skid entry broken in one array entry
only: each copy first fails in one repetition of the second row, a different
one for each copy (entry k at s = (k - 5) mod 8, see "Survivors on commit
973d8ae").

The run ends with the order that the interface leaves free. With
``eg_tready`` low, 0, 16, 17 or 18 retransmissions of 32-byte blocks are
granted, then a retransmission for B, and an ACK for B follows 60 cycles
after B's grant was accepted. Egress and the HARQ unit's retransmission path
take 17 such retransmissions, so behind 17 or 18 the one for B waits in the
grant unit and the ACK can reach the HARQ unit first. The scoreboard accepts
both outcomes and checks each as described under "The testbench".

The ``corners`` run times its stimulus to the cycle, so each case is worth
a few words.

* **Empty claim that fails.** An engine that takes the last PDU of a queue
  claims the queue empty with the tail it knows. If a PDU is appended in
  the few cycles between that take and the claim, the claim must fail and
  the engine closes the queue on the new PDU's head. The case puts a
  12-byte PDU behind a short one and grants 64 bytes, with the new PDU
  started 0 to 55 cycles after the grant, on a queue of each of the eight
  descriptor tables (each table has its own broadcast). About nine gaps in
  each sweep make the claim fail. Every new PDU is then drained by later
  grants, whose blocks the model checks byte for byte. The O1 sweep of the ``review`` run
  covers the same drain, but none of its claims fails.
* **Queue room.** With ``QUEUE_LIMIT`` at 1,000 bytes, PDUs of 1,001 and
  then 1,000 bytes go to an empty queue (the first is dropped, the second
  fills the queue to the limit), and a 1-byte PDU behind them is dropped.
  PDUs of 1,500 and 2,000 bytes on an empty queue are dropped too, and the
  same boundaries are repeated with PDUs back to back, so that the
  descriptor is taken from the pipeline instead of the table.
* **BIST cut in mid-march.** The march starts 17 cycles after the readies
  fall (the fixed part of ``BIST_CYCLES`` in the register map), so the run
  can place the seventh edge after the fall of ``rst_n``, where the core
  reset acts, on the last row of an element of the 256-row march. Three cuts
  land on elements 1, 2 and 3, one cycle later in the element each time.
  After each, a whole BIST from an idle datapath must pass, with
  ``BIST_CYCLES`` of 20,510 plus 257 to 264.
* **Reset in the middle of a block.** The core logic is reset from the
  seventh edge after ``rst_n`` falls (interface chapter, "Clocks and
  resets"). With ``eg_tready`` held high, egress must therefore go on
  sending the block, with the right bytes, at each of edges 1 to 7, and
  ``eg_tvalid`` must be low after the seventh.

Mutants and coverage
--------------------

The mutant check draws 30 mutants over all modules and 20 in control logic,
and the runs must catch 26 and 14 of them. The coverage check asks for 90%
of the RTL's lines and of its branches over all runs together. No coverage
exclusion is needed.

================================ =========== ============ ================ ================
Check                            Bar         Eleven runs  ``corners``,     ``corners``,
                                                          commit 1047841   commit 0542dec
================================ =========== ============ ================ ================
Mutants, all modules             26 of 30    23 of 30     25 of 30         26 of 30
Mutants, control logic           14 of 20    17 of 20     18 of 20         18 of 20
================================ =========== ============ ================ ================

Every column is the draw on the frozen RTL (commit 7367d76). The ``corners``
run of commit 1047841 caught the BIST last-row reset, the ``test_mode``
select of the reset trees and the queue room's sign bit. Its claim race
swept queues of descriptor tables 0 and 4 only, and the close-head mutant
sits on the broadcast of another table, so it survived. The sweep of commit
0542dec covers a queue of every table and catches it too, so the mutant
check passes (``make mutants`` at six threads, 2,507 s).

Coverage over the twelve runs of commit 0542dec is 99.5% of lines and
98.0% of branches (bar 90%). The bench of that commit passes all twelve
runs in Verilator, in 22.8 seconds together.

``feedback_skid`` entered the bench at commit 28525cf with its first case
alone (an ACK held in the first skid entry, then a new grant). It failed on
the frozen RTL, because the new grant's release cleared B before the held
ACK reached the HARQ unit, and the ACK then counted ``FB_UNOWNED``::

    [6175] feedback skid: FREE_COUNT 4094
    [6255] BENCH FAIL feedback skid: ERR_COUNT FB_UNOWNED is 1, expected 0 to 0
    [6255] BENCH FAIL feedback skid: ERR_STATUS.FB_UNOWNED set with no event
    BENCH FAIL: 2 failures

Two RTL changes fixed the held feedback. Commit 625ad78 holds a new grant's
release while either skid entry holds feedback for its process, and commit
ab48065 refuses a retransmission while an ACK of its process is in the skid.
Before ab48065 the RTL sent B's stored block again for a retransmission
behind a held ACK and read ``ERR_COUNT.RETX_UNOWNED`` 0 where 1 is due. That
was seen in runs of an uncommitted copy of the testbench with the same
stimulus, and the committed retransmission cases have not been run on that
RTL. One bench check on the merged RTL, with the first case alone, passed
16 of 16 items.

The release bypass below now has a test in the ``harq`` run. It was checked
against a copy of the HARQ unit with the bypass term removed, built locally
in Verilator: the run fails with two 64-byte blocks that no accepted grant
carries (the retransmissions at 4 cycles on each table) and
``RETX_UNOWNED`` at 10 instead of 12. The mutant check has not yet drawn it
on this bench.

The survivors of the draw on commit 0542dec are listed below. Apart from
the first, they cannot be caught from the ports by a run that keeps to the
interface chapter:

* **HARQ release bypass.** The lookup of a retransmission must see a
  release of the same process that landed at the edge before. That needs a
  retransmission of process P handed to the HARQ unit in the cycle after a
  new grant's release of P, that is, a retransmission accepted 4 cycles
  after a new grant for its own process. The interface chapter now settles
  the outcome (the release at the fourth edge), and the release races of the
  ``harq`` run test it.
* **Enqueue's wait for the last link write.** Dropping it lets the append go
  out before the last cell's link write is accepted. That only matters if
  the link write port stays blocked for several cycles while the descriptor
  pipeline and an engine reach the cell. The link manager's ready for that
  port falls only while its skid entry waits, and no run ever sees it low.
* **Arbiter reset mask.** After every core reset the link memories are
  initialized and list k starts with its head in link memory 2k. The first
  list read at link memory 10 is therefore list 5's alone, and it rewrites
  the mask before another list can reach that memory, so the reset value of
  the mask's bit 1 never decides a grant.
* **Feedback head reset.** The feedback skid keeps its head entry through a
  core reset. The HARQ unit takes that entry in the second cycle of the
  reset, when its free queues are empty, and drops it. A core reset of a
  single edge would show it, but ``rst_n`` must be low for at least 16
  cycles.
* **Link write hints (control).** Inverting the condition that records
  enqueue's last ``next`` only spoils the hints that an append stores, so a
  walk loses a cycle at some PDU joins. The specification gives no cycle
  count for a walk, and the rates keep their margins.
* **Entry write hold against the second feedback stage (control).** The
  registered compare covers an ACK whose free moves from the second
  feedback stage into the free queue array while an engine's entry write
  for the same process is about to go. Feedback must come before the new
  grant of its process, so such an ACK has left that stage long before the
  block is built. An ACK that waited in the feedback skid holds the new
  grant's release (commit 625ad78), and the release comes at least three
  edges after the ACK left the skid, with the dispatch and the whole build
  still to come. So we do not expect the cases of ``feedback_skid`` to
  reach it. The mutant check has not been run on this bench.

Mutants on commit c94cd6a
-------------------------

On the RTL and bench of commit c94cd6a, which hold both RTL fixes but not
yet the held-feedback cases against retransmissions, the mutant check
passes with 26 of 30 over all modules and 18 of 20 in control logic, and
coverage is 99.5% of lines and 98.0% of branches. The draw left these
survivors, read from the mutant check's notes:

* ``fqm_grant.sv``, the compare of the second feedback skid entry against a
  grant's process inverted (``fifo_fb_held``). The bench of that commit held
  B's ACK in the first entry only. Holding it in the second entry, as the
  bench of commit 973d8ae does, did not reach it either (see below).
* ``fqm_enqueue.sv``, bit 3 of the kept mask stuck at 0 (``mask_kept``).
* ``fqm_rr_arb.sv``, bit 1 of the arbiter's reset mask inverted at link
  memory 10 (the arbiter reset mask above).
* ``fqm_feedback.sv``, the skid head's reset removed (the feedback head reset
  above).
* ``fqm_linkmgr.sv``, the condition that records enqueue's last ``next``
  inverted (the link write hints above).
* ``fqm_harq.sv``, the entry write hold against the second feedback stage
  stuck at 0 (above).

Survivors on commit 973d8ae
---------------------------

CI's mutant check on commit 973d8ae (the bench with the held-feedback cases
against retransmissions) passes with 26 of 30 over all modules and 18 of 20
in control logic, and left the same six survivors. Each one was then made by
hand in a scratch copy of the RTL outside the repository and run in the simulator
(seed 1, one thread) on the bench of this change. CI's coverage check on
commit 973d8ae gave 99.5% of lines and 98.1% of branches. The sign-off
command's mutant and coverage checks have not been rerun on the bench of
this change.

* **Held-feedback compare of the array entries** (``fqm_grant.sv:368``,
  ``fifo_fb_held``), now caught by ``feedback_skid``. The cases of commit
  973d8ae never reached it: a new grant that finds the grant unit idle goes
  straight into the head register, whose check (``head_fb_held``) has its
  own copy of the compare, so holding B's ACK in the second skid entry
  tested the head's copy alone. The new rows of ``feedback_skid`` ("new grant
  for C, then for B") put B's grant in the array. With the compare inverted
  in every array entry, the run fails at the first repetition of the second
  row::

      [27503] BENCH FAIL ACK in the second skid entry, new grant behind another, shift 0: ERR_COUNT FB_UNOWNED is 1, expected 0 to 0
      [27503] BENCH FAIL ACK in the second skid entry, new grant behind another, shift 0: ERR_STATUS.FB_UNOWNED set with no event

  With it inverted in one entry alone, the run fails at the repetition that
  puts B's grant in that entry, for each of the eight entries (entry 5 at
  shift 0, cycle 26,243, to entry 4 at shift 7, cycle 124,913), with the
  same ``FB_UNOWNED`` line. The ``feedback_skid`` run of commit 973d8ae
  passes on the copy with every entry inverted, as the mutant check found,
  and the new run passes on the real RTL. With the first entry's compare
  inverted instead (no survivor, a check of the mirrored row), the first row
  fails in the same way.
* **Enqueue's wait for the last link write** (``fqm_enqueue.sv:424``,
  ``mask_kept`` bit 3 stuck at 0), not reachable. Besides a low ``lw_ready``,
  the end link write also waits a cycle when a chain write is presented with
  it, because the chain write has the port first. But the append also waits
  for the PDU's bank writes and its first cell, and those have always taken
  longer: a probe in a scratch simulation of all twelve runs found 243 cycles
  in which the oldest append still waited for its end link write, none in
  which that was all it waited for, and no cycle with enqueue's link write
  presented and ``lw_ready`` low. An append sent a cycle early would still
  only matter if an engine read that cell's link before the write landed.
  All twelve runs pass on the mutated copy.
* **Arbiter reset mask** (``fqm_rr_arb.sv:44`` at link memory 10), not
  reachable. The same probe showed the first request at that arbiter after
  each of the 20 core resets of the ``resets``, ``bist``, ``harq`` and
  ``corners`` runs, power-up included: it was list 5's alone every time. All
  twelve runs pass on the mutated copy.
* **Feedback head reset** (``fqm_feedback.sv:57``), not reachable, for the
  reason above. The simulator's four-state runs do fail on the mutated copy (11 of
  12, "unknown control output" or "traffic stuck"), but only because the
  head's valid flop starts unknown and the skid's ``if`` keeps it unknown.
  From either value a real flop gives the same state from the reset's second
  cycle on, and the copy passes ``resets`` and ``workload`` from three random
  two-state starts (seeds 1 to 3). Verilator, which the
  mutant check uses, starts every flop at a value, so the four-state failure
  is no test.
* **Link write hints** (``fqm_linkmgr.sv:1010``), not reachable as a
  failure. All twelve runs pass on the mutated copy, and its assembly
  figures stay within the spread of the samples: 22.97 bytes a cycle in
  ``workload`` (22.10 on the real RTL in the same simulator) and 22.67 in
  ``short40`` (22.67), against the 16 of the interface chapter.
* **Entry write hold against the second feedback stage**
  (``fqm_harq.sv:760``, ``hw_g2_hit_q`` stuck at 0), not reachable, for the
  reason above. An ACK that finds the process owned comes before the new
  grant's release, which clears it, and only this entry write makes it owned
  again. The probe found no cycle, in all twelve runs, with an entry write
  presented while the registered compare was set. All twelve runs pass on
  the mutated copy.

What was run for this section: the twelve runs in the simulator on the real RTL
(all pass) and on each mutated copy (results above); ``feedback_skid`` on the
eight single-entry copies of the first survivor; and the sign-off command's
bench check (``--only lock,design,bench``, Verilator, two threads) on the
RTL of commit 973d8ae with the bench of commit 9fa53ca, which passed 16 of 16
items with the same figures as before. The check took 8,232 seconds on the
loaded build machine, nearly all of it the Verilator build; the twelve runs
take 30.9 seconds together (``feedback_skid`` 5.2 of them, 134 us of
simulated time), within the sign-off command's 40. Not run: the sign-off command's mutant and
coverage checks, and the mutated copies in Verilator.

Mutants and coverage on commit 9df7fa0
--------------------------------------

The whole sign-off of run 49's layout ran the mutant and coverage checks on
the RTL and bench of commit 9df7fa0, which hold every case above. The
mutant check passes with 27 of 30 over all modules and 18 of 20 in control
logic, and coverage is 99.53% of lines and 98.06% of branches. The draw
left five survivors, the five that the section above argues to be
unreachable from the ports: the kept mask's bit 3 in ``fqm_enqueue.sv``
(424), the reset mask's bit 1 of the arbiter at link memory 10
(``fqm_rr_arb.sv``, 44), the feedback head's reset (``fqm_feedback.sv``,
57), the condition that records enqueue's last ``next``
(``fqm_linkmgr.sv``, 1010) and the entry write hold against the second
feedback stage (``fqm_harq.sv``, 760). The held-feedback compare of the
grant unit's array entries (``fqm_grant.sv``, 368) was drawn again and is
now caught by ``feedback_skid``.

Survivors on commit ba82eaa
---------------------------

The mutant check on the RTL of commit ba82eaa passes with 26 of 30 over all
modules and 18 of 20 in control logic, and leaves six survivors. In the
whole sign-off of run 59, on the bench of commit aa727c9 with ``hidden``, the
same draw catches 27 of 30 and 18 of 20, and the five survivors left are the
ones argued below. The RTL slice of run 61b's sign-off (commit 8ed1c0f, with
the crossbar's lead and ``ingress_sizes``) catches the same 27 of 30 and 18
of 20 and leaves the same five, the arbiter's now at ``fqm_rr_arb.sv:53``
(coverage 99.58% of lines and 98.33% of branches). Three of
them are the ones argued above (``fqm_enqueue.sv:424``, ``fqm_rr_arb.sv:44``
and ``fqm_feedback.sv:57``). The first two were made again in scratch copies,
the arbiter's in the instance at link memory 10 alone, and all twelve runs of
this bench pass on each at one engine. Their probes and the feedback head
copy were not redone on this RTL. The other three are new or have moved:

* **Hidden compare of a retransmission** (``fqm_harq.sv:192``, bit 2 of the
  process stuck at 1 in one slot's compare for ``h_hidden``), now caught by
  ``hidden``. Every process that the ownership cases filed as hidden had bit
  2 set, and only the lowest slot of table 0 and the highest of table 1 were
  ever used. ``hidden`` stops egress behind a 3,000-byte block and grants
  fourteen unowned processes of one table with bit 2 clear. The entry writes
  that get past egress's full request queue fill slots 0 to 7 (table 0) or
  8 to 15 (table 1) at one engine, and 0 to 8 or 7 to 15 at five, and a
  retransmission of each one must be refused. A second case retransmits a
  process P while the new block of P + 4 waits, which must send P's block.
  With the compare mutated in one slot, for each of the sixteen slots, the
  run fails at one and at five engines, for example in slot 0::

      [1905] BENCH FAIL egress block of 150 bytes with tag 16 that no accepted grant carries
      [2251] BENCH FAIL retransmissions before new blocks, table 0: ERR_COUNT RETX_UNOWNED is 13, expected 14 to 14
      [10029] BENCH FAIL retransmission of process 3440 beside process 3444: retransmission of process 3440 not sent

* **Entry write hold against the second feedback stage**
  (``fqm_harq.sv:815``, ``hw_g2_hit_q`` stuck at 0), not reachable, as
  argued above. A probe in a scratch copy of the HARQ unit over all twelve
  runs at one and at five engines found no cycle with the registered
  compare set while an engine presented an entry write. An entry write was
  first presented at least 23 cycles after the release of its process and at
  least 30 cycles after the last ACK of that process left the second stage,
  where the registered compare covers one cycle. All twelve runs pass on the
  mutated copy at one engine.
* **Write enable of the table of cells before a tail**
  (``fqm_linkmgr.sv:1268``, bit 4 of the tag in set 47, way 0, never
  written), not reachable as a failure. The way then stores the tail of cell
  T as the tail of T with bit 6 of the cell set to the stuck value. When the
  bit differs, the join of T misses and its rewrite is dropped, which only
  spoils a hint, as for the link write hints above. A wrong hit needs a join
  of the other cell (T with bit 6 flipped) while the way still holds T. But
  every tail is filed by its own last write, whose way choice matches the
  stored tag first, so that cell takes over the way before it can be joined.
  A probe in a scratch copy found every join in set 47 preceded by the fill
  of its own tail, at least 11 cycles earlier (``workload``, ``corners`` and
  ``bearers``). All twelve runs pass on the mutated copy at one engine, with
  assembly at 25.28 bytes a cycle in ``workload`` (25.55 on the real RTL),
  and 25.92 in ``short40`` and 17.14 in ``bearers`` as on the real RTL.

The whole sign-offs of runs 67 and 68 ran the mutant and coverage checks
on the RTL and bench of commit a77876a, which hold ``retx_wait``. The mutant check
passes with 27 of 30 over all modules and 18 of 20 in control logic and
leaves, in both, the five survivors argued above, at ``fqm_enqueue.sv:424``,
``fqm_rr_arb.sv:53``, ``fqm_feedback.sv:57``, ``fqm_linkmgr.sv:1268`` and
``fqm_harq.sv:816`` (the entry write hold, one line lower than before). Coverage
is 99.70% of lines and 98.47% of branches.

Ownership at a new block's first beat
-------------------------------------

A process is owned from the cycle in which egress presents the first beat
of its new block, and from the release of the process until that cycle it
is not owned. The ownership cases of the ``harq`` run check that edge from
the ports.

* **Feedback and retransmissions around the first beat.** Process p is not
  owned and gets a new grant of 128 bytes. Once the grant has been
  dispatched, NACKs for p follow one a cycle (200 of them), or
  retransmission grants for p one every third cycle (70, in each of the
  three phases). Each one accepted before the first beat counts
  ``FB_UNOWNED`` or ``RETX_UNOWNED``, and each later one acts on the new
  block, so the error counts place the edge to the cycle. Each stream runs
  once with egress idle and once behind a queued free: egress first holds a
  retransmission of another process h of the same table for 30 cycles, and
  the ACKs of h and p queue their frees before p's grant, so p's entry write
  waits for them. Retransmissions come no more than every third cycle,
  because a retransmission of p in the table or the command stage holds p's
  free and entry write.
* **Retransmission while the new block waits.** A 3,000-byte block leaves
  with ``eg_tready`` high in a random quarter of the cycles, a new grant of
  150 bytes for p follows, and a retransmission grant for p comes 100 to 379
  cycles later, before p's block is presented. It must be refused with
  ``RETX_UNOWNED`` and send nothing, with p owned before the new grant or
  not.
* **After the last beat, with frees queued.** Processes h, x and p of table
  0 own blocks. With ``eg_tready`` high in a random third of the cycles,
  egress sends a retransmission of h (4,096 bytes), whose ACK then queues a
  free behind it. The ACK of x and a new grant of 8,192 bytes for x follow,
  then the ACK of p and a new grant of 32 bytes for p. An ACK for p 3 or 31
  cycles after p's last beat must free the block with no error, and a
  retransmission for p 5 or 1,002 cycles after it must send the block
  again.
* **Retransmission bursts.** With egress idle, six retransmission grants
  presented back to back must be taken in six consecutive cycles. With
  ``eg_tready`` low, ten retransmissions and a new grant presented back to
  back must be taken in eleven consecutive cycles.
* **Retransmissions waiting in the grant skid** (``retx_wait``). Processes
  R0 to R27 own 32-byte blocks and p (UE 245, process 0) owns nothing. With
  ``eg_tready`` low, egress presents a retransmission of R0 and a new
  32-byte block of p waits behind it. 200 cycles later retransmission grants
  for R1 to Rn and then one or two for p are presented back to back, and
  ``eg_tready`` rises 150 cycles after the first is taken. Every
  retransmission for p is accepted more than 130 cycles before p's first
  beat, so each must count ``RETX_UNOWNED`` once and send nothing. With n of
  4 to 15 the ones for p reach the HARQ unit before the first beat. With 17
  and one for p, or 16 and two for p, egress and the HARQ unit's
  retransmission path are full and the ones for p still wait in the grant
  skid (in entry 1, or in both entries) as the beat is presented.
* **Feedback waiting in the feedback skid** (``retx_wait``). With
  ``eg_tready`` low, egress holds a retransmission of h, p's new 32-byte block
  and a retransmission of h2's 2,048-byte block. The ACKs of h2 and of 127
  other processes of table 1 fill that table's free queue, which stays full
  until egress has read h2's block, and NACKs for p are accepted next. They
  wait in the feedback skid as p's first beat is presented: one in the first
  entry, one in the second behind an ACK, or one in each. Each must count
  ``FB_UNOWNED``, and a retransmission for p afterwards must send p's new
  block.

Ingress beside five engines
---------------------------

Enqueue's bank write goes ahead of each bank's rotation unless it had that
bank in the last cycle (microarchitecture, fqm_xbar). The pool cases and
``ingress_sizes`` check the result at the ports: ingress takes at least 0.99
beats a cycle beside five busy engines over windows of 1,024 cycles, with
PDUs of 40, 48, 64 and 300 bytes and the workload mix. The waits that the
lead rule allows are checked in the crossbar's unit bench, which the
sign-off does not run: enqueue's write waits at most one cycle for a bank,
and every other port at most 2(NP - 1) cycles. That bench passes at one
and at five engines, and fails when the lead's mask bit is held at one
(ports waited 1,500 cycles).

Two smaller losses were seen in scratch simulations over longer windows and
are not mended. Over 4,096 cycles at five engines, enqueue's cell offer ran
empty at ``FREE_COUNT`` between 100 and 1,050, because the free lists are
popped more slowly than enqueue and five engines take cells together: 64-byte
PDUs then read 0.995 beats a cycle and 48-byte PDUs 0.998. A few beats in
1,024 cycles are also lost where the link manager refuses enqueue's link
write (41-byte PDUs: 0.998). Both stay above the bench's 0.99, but the
interface chapter asks for one beat a cycle.
