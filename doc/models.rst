Cell ownership models
=====================

Every cell of ``fundao_qm`` is in exactly one place: a free list (with its
prefetch FIFO and the offer registers), a queue, an engine's run or block in
flight, or a HARQ chain. Several units move cells between these places at the
same time, and the rules that keep them apart are in the specification under
"Cell ownership". We check those rules with two Murphi models before relying on
the RTL. The pipeline model (``model/murphi/pipeline.m``) follows the
descriptor pipeline and one free list cycle by cycle. The message model
(``model/murphi/messages.m``) follows grants, feedback, engines, the HARQ unit
and egress one message at a time.

Both are checked with Rumur, from the Debian package ``rumur``. ``make model``
checks both models as they stand and writes to ``build/model/``. ``make
model-variants`` sets each design choice back to the way the specification
first had it and expects a counterexample for every one. Each check must end
within five minutes (``MODEL_LIMIT``, 300 s).

======================== ============== ============ =========
Model                    States         Rules fired  Time
======================== ============== ============ =========
``pipeline.m``           3,826,726      180,260,700  90 s
``messages.m``           129,159,720    627,332,364  150-200 s
======================== ============== ============ =========

Times were taken with 15 threads, and the message model's time depends on the
load of the machine. Idle fields (stages without an operation, an idle engine,
empty FIFO slots, the head of an empty queue) are undefined in both models, so
states that differ only in stale values are merged.

Pipeline model
--------------

One descriptor table row (one queue), one enqueue, one engine, one free list
and four cells. Each rule firing is one clock cycle. The rule's parameters are
what the rest of the block decides in that cycle: whether a PDU of one or two
cells starts (and whether it is to be dropped), whether the engine moves,
waits or stops taking PDUs, whether the link write port takes the old tail
rewrite, and which splice source the splice port takes, if any.

What it contains:

* The four stages read, data, compute and write. The register file samples a
  read at the edge after the read stage, and a write of the same row at that
  edge is not seen (as in the kit's model). Compute takes the descriptor from
  the write stage or from the results written at the last two edges, youngest
  first, or else from the output register.
* An append that must rewrite the old tail or splice a dropped PDU stalls in
  compute until the link write port or the splice port takes it. The stages
  behind it hold, and the write stage drains.
* Broadcasts in the cycle the append is in the write stage, and open and close
  responses in the cycle the operation passes compute. The engine applies a
  broadcast before a response of the same cycle.
* The engine's walk (one PDU per cycle from the link memory), its known tail,
  the empty claim, the second close after a failed claim, and the splice of
  its run after the close response.
* The free list with head, tail, count, a two-entry prefetch FIFO, one pop in
  flight (the new head is loaded two edges after the pop), and a splice
  decided in the same stage as the pop.

What it checks:

==================================== ==========================================
Check                                Meaning
==================================== ==========================================
Descriptor against the queue         In compute, ``nonempty``, head and tail
                                     equal an abstract queue of the PDUs
                                     appended and not yet closed.
Order                                Each PDU the engine takes is the next one
                                     of the abstract queue.
Ownership                            Each cell has one owner. Allocation takes
                                     only free cells, and a splice walks exactly
                                     ``count`` cells from head to tail, all
                                     owned by the splicer (nothing freed twice).
Free list                            From the head (or the entry being read)
                                     ``count`` free cells lead to the tail,
                                     none of them in the prefetch FIFO.
Queue links                          Each queued PDU's tail links to the next
                                     PDU's head with ``eop`` set.
Deadlock                             From every state a forced drain (no new
                                     PDUs, every port ready, the engine moving)
                                     ends with every cell free.
==================================== ==========================================

Link entries that nobody may read (the ``next`` of a tail cell or of a cell
just allocated) are undefined in the model, so a read of one is an error.

Message model
-------------

One UE with one queue, one engine, two HARQ processes of one table, eight
cells, PDUs of one or two cells, blocks of one or two cells and one egress.
``RESERVE_FLOOR`` is two cells (one largest block for one engine), the new
grant FIFO and the egress queue hold two entries, and the queue limit is four
cells. Cells are counted by place, so a cell lost or freed twice breaks the
total.

What it contains: PDU arrival and cell allocation at the floor, appends (or
drops at the queue limit) with their broadcasts, new and retransmission
grants, the new grant FIFO, releases of owned processes, dispatch against the
pool less promised cells, the engine's open, walk, close and splice, its
entry write and hand-off to egress, ACK and NACK, the HARQ free queue waiting
on egress holds, egress sends, and BIST with its flush and initialization.
The descriptor unit sends broadcasts and responses to the engine over one
ordered channel, because that is what the pipeline gives.

The scheduler is modelled as follows: feedback refers to the latest
transmission of its process, a process has at most one new grant in the unit,
a retransmission grant comes only after a NACK, and the scheduler may give up
on a process's feedback at any time (even while its block still waits in
egress), after which it may send a new grant for it.

What it checks: the total of cells over all places is eight, an engine never
allocates beyond its promise, the pool always covers the promise, an owned
process holds a chain, an entry is never written over an owned process or a
chain not yet freed, no chain is freed twice, egress never reads a chain that
has been freed, the engine never gets a response or a failed claim that its
state does not expect, and no state is stuck.

Choices the specification left open
-----------------------------------

Each of these was needed to write the models, and the RTL makes the same
choice unless a note says otherwise.

* The compute stage must bypass three results (the write stage and the rows
  written at the last two edges), because a read and a write of one row at the
  same edge return the old row (counterexample P1).
* An operation stalled in compute keeps the descriptor it resolved. The RTL
  stalls in the write stage with the table closed, which gives the same order
  with one queue.
* The pop of a list's last cell reads no link entry, and a splice that loads
  the head wins over a pop read returning in the same cycle (P2).
* After an open that finds the queue empty, the engine's known tail is all
  ones, the same value as ``bc_old_tail`` of an append to an empty queue (P4).
  The engine may then pick up a PDU from that broadcast.
* An engine that took nothing from a queue sends no close. A close with a new
  head from an empty open would overwrite the head an append has just loaded,
  and an empty claim could succeed against a tail that was reused.
* Enqueue writes the last cell's ``next`` as zero, and the model treats it as
  undefined so that any use of it is caught.
* The release of a new grant's process waits until no engine serves the UE
  (M1), and every waiting new grant sends its release, not only the FIFO head
  (M2). The RTL does the same.
* A PDU cut off by a BIST start leaves enqueue waiting for beats, and that
  counts as idle for the BIST start. Otherwise BIST would wait for beats that
  ingress no longer accepts.

What the models leave out
-------------------------

* Several queues and tables (so the bypass row compare and the S3 leak over
  many queues are not covered), the bytes and drop counters, and parity.
* The offer registers and the splice straight into an empty offer when the
  pool is empty, and link memory arbitration other than the old tail rewrite
  and the splice port (walk reads and pops are never refused).
* Bank reads, so "splice after every cell of the run has been read" is not
  checked.
* Two engines (one UE gives one busy engine at a time), the fit rule, and
  several HARQ tables. Cells of the message model have no identity, so order
  is checked only in the pipeline model.
* A drain that cycles forever without progress would not be reported. A drain
  that stops is.

Counterexamples
---------------

Each counterexample below except M1 is found again by ``make
model-variants``, and each one should also become a bench case.

**P1: two bypass results are not enough** (``BYPASS_RESULTS`` 2). An append
of a one-cell PDU to an empty queue is in the write stage in the cycle in which
the engine's open of that queue is accepted. The register file samples the
open's read at the edge that writes the append, and returns the old row. When
the open reaches compute, the write stage and the result written one edge
earlier are bubbles. The open sees an empty queue although the PDU is queued.

::

  cycle  read    data    compute  write   register file
  t      -       -       append   -       empty
  t+1    open    -       -        append  empty (write at end of t+1)
  t+2    -       open    -        -       nonempty, open sampled empty
  t+3    -       -       open     -       open uses its stale row

The specification must say that compute bypasses the write stage and the
results written at the last two edges.

**P2: the last pop must not read** (``LAST_POP_READS`` true). The list holds
cell 3 alone. The pop of cell 3 is in the same cycle as the splice of a
dropped PDU (cells 0 and 1). The joint decision loads head 0, tail 1, count 2.
At the next edge the pop's read of cell 3's link returns and overwrites the
head with cell 3's stale ``next``, and the list has lost its cells. The
specification must say that the pop of a list's last cell reads no link
entry.

**P3: pop and splice decided apart** (``JOINT_POP_SPLICE`` false). The first
review's O7 case. A pop takes the list's last cell while a splice links its
chain behind that cell. The popped cell is handed out with the chain hanging
off it. The model finds it in 7 cycles, which shows that it sees the hazard
that the rule fixes.

**P4: stale tail after an empty open** (``EMPTY_OPEN_STALE`` true). The engine
opens an empty queue whose descriptor still holds tail 0, a cell since freed.
Enqueue reuses cell 0 for a PDU of this queue (the broadcast has old tail all
ones, which the engine ignores), then appends a second PDU. Its broadcast has
``bc_old_tail`` 0, which matches the stale tail, so the engine believes that
queue starts at the second PDU and takes it before the first. The
specification must give the known tail of an empty open as all ones.

**M1: release while the engine still builds the process's block**
(``RELEASE_WAITS_UE`` false). Two new grants for process 0 are queued. The
first is dispatched, and the engine writes the HARQ entry. Before the engine
hands the block to egress, the second grant reaches the FIFO head and releases
process 0. Egress does not hold it yet, so the chain free splices the new
block, and egress then reads freed cells. The specification must say that the
release waits until no engine serves the grant's UE. This case was found with
a scheduler that may queue two new grants for one process. The final scheduler
rules allow one, so ``make model-variants`` does not include this variant.

**M2: release only at the FIFO head** (``RELEASE_AT_HEAD`` true). Process 0's
feedback is lost and its two-cell chain stays owned. A new grant for process 1
at the FIFO head waits for two cells, with one free, four in the queue and one
in enqueue's unfinished PDU. The scheduler's new grant for process 0, which
would free the chain, sits behind it and never sends its release. No rule can
fire. The specification must say that a new grant releases its process when
it enters the FIFO (once no engine serves its UE), not at the head.

**M3: retransmission behind new grants** (``RETX_PASSES_NEW`` false). The
second review's S2 case. Process 0 is NACKed. Its retransmission grant queues
behind process 1's new grant, which waits for two cells with one free. Only
process 0's ACK could free cells, and it needs the retransmission first.

**M4: free while egress holds the process** (``FREE_WAITS_HOLD`` false). The
second review's S1 case. Process 0's block waits in egress when the scheduler
gives up on its feedback and sends a new grant for it. The release frees the
chain at once, and egress then reads freed cells.

**M5: no release before a new grant** (``RELEASE_FIRST`` false). The first
review's O6 case. The feedback of process 0 is lost and a new grant for it is
built. The engine writes the new entry over the owned process, and the old
chain is lost.

**M6: no flush after BIST** (``FLUSH_AFTER_BIST`` false). The second review's
S4 case. Enqueue has taken one cell of a PDU when BIST starts, and the rest of
the PDU is cut off. Initialization puts every cell on the free lists while
enqueue keeps its cell, so that cell is counted twice. An owned bit that
survives BIST does the same with its chain, and its later ACK frees the chain
a second time.

A related hazard came up while the scheduler was first modelled with looser
rules. If an ACK for an older transmission of a process arrives after a new
grant for it, between the engine's entry write and its hand-off to egress, the
HARQ unit frees the new block before egress holds it. The interface chapter
should state that feedback always refers to the latest transmission of its
process.
