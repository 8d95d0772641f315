fundao-qm specification
=======================

fundao-qm holds the downlink data of 256 UEs between the RLC/PDCP engine and
the PHY encoder of a small-cell SoC that serves four 400 MHz millimetre-wave
carriers. PDUs arrive on a 128-bit AXI4-Stream, are packed into 32-byte cells
and linked onto 1,024 queues (four bearers for each UE). When the MAC scheduler
grants a UE, an assembly engine drains that UE's queues into a MAC PDU with its
subheaders and padding, written into newly allocated cells. That chain is the
buffer of the HARQ process until an ACK returns it to the free list. A NACK
keeps it for a retransmission grant, which egress streams to the PHY again.

The block is one flat level (``fundao_qm``) on ASAP7 at 1.2288 GHz, with 42
SRAM macros, memory BIST and full scan. The ports, formats and outcomes seen by
a user are in the interface chapter, the registers in the registers chapter,
and the units and their ports in the microarchitecture chapter. This chapter
explains how the block works and derives its sizes, rates and margins.

A walk through the block
------------------------

Take a UE 7 with a 600-byte PDU on bearer 1. Its 38 beats enter ingress, and
enqueue packs the PDU into 19 cells. The PDU's length goes into the first two
bytes of the first cell, so the PDU needs ``ceil(602 / 32)`` = 19 cells. Every
cell but the first is written to its bank as soon as it is full, its link
entry when the next cell has been allocated. The first cell is kept in flops
until ``ing_tlast``, then written with the length. Only then does enqueue post
the append, and the descriptor unit links the PDU behind the queue's old tail
(``{ue 7, bearer 1}`` is queue 29, table 5, row 3). The PDU is now visible.

The scheduler sends a new grant for UE 7, process 2, of 1,000 bytes. The grant
unit waits until an engine is free and the pool covers 32 new cells, and
dispatches it. The engine opens queue 28 (bearer 0), finds it empty, closes it
and opens queue 29. It walks the chain from the head, reads the first cell
(length 600, subheader of three bytes fits in 1,000), and streams the PDU
through its byte aligner into new cells. The queue's tail was that PDU, so it
closes the queue with an empty claim, which succeeds because no PDU arrived
meanwhile, and frees the 19 source cells in one splice. Bearers 2 and 3 are
empty. The 397 bytes left become padding (``0x3F`` and zeros). The engine posts
the HARQ entry of process ``{7, 2}`` and hands the block to egress, which sends
63 beats, the last one with 8 bytes kept.

The ACK for ``{7, 2}`` clears the process's owned bit and queues a chain free.
The HARQ unit reads head, tail and length from the table and splices the 32
cells onto a free list, all in one link write.

Data structures
---------------

The formats of the cell, the link entry, the queue descriptor and the HARQ entry
are in the microarchitecture chapter. Their sizes follow from the memories:

====================== ====================== ========= ========================================
Memory                 Macro                  Count     Contents
====================== ====================== ========= ========================================
Data bank              ``fakeram7_256x256``   16        one cell a row, 4,096 cells, 128 KB
Link memory            ``fakeram7_256x32``    16        one link entry for each cell of its bank
Queue descriptor table ``fakeregfile_128x64`` 8         128 queues each
HARQ process table     ``fakeram7_2048x39``   2         2,048 processes each
====================== ====================== ========= ========================================

A cell pointer is 12 bits (``{bank, row}``). The link entry needs 20 of its
32 bits. The descriptor stores the tail cell's fill because the link memory has
no write mask: an append rewrites the old tail's entry whole, as
``{next, fill, eop}``. The HARQ entry stores the block length in bytes, which
limits a block to 16,384 bytes.

Every PDU starts in a new cell, because the banks have no write mask and
appending to a partly filled cell would need a read-modify-write. The cost is
the unused tail of each PDU's last cell. At the workload's mix (below) a cell
carries 31.2 block bytes on average.

Cell ownership
--------------

Every cell is in exactly one place: a free list, a queue, an engine in flight,
a HARQ chain, or (while a block is sent) egress. These rules keep it so:

1. Updates of one queue by enqueue and by an engine are serialized in the
   descriptor pipeline of its table. Enqueue rewrites the old tail's link entry
   before the new tail is written. An engine claims the queue empty only with
   the tail it last knew. The pipeline grants the claim only if the tail is
   unchanged, and then the engine frees every cell it consumed, the tail
   included. If the claim fails, an append has linked a new PDU behind that
   tail, and the engine learned of it through the append broadcast. An append
   to an empty queue loads the head, and writes no link.
2. A free list's emptiness is decided in the one stage that sees both its pop
   and its splice, so a splice that meets the pop of the last cell loads the
   head instead of linking behind a cell that has just been handed out.
3. Every waiting new-transmission grant releases its process once, before it
   is started, and frees the old chain if the owned bit is still set (lost
   feedback, or the retransmission limit reached). Releases go out in FIFO
   order as soon as no engine serves the grant's UE and no older waiting grant
   is for the same process. A grant does not wait until it reaches the FIFO
   head, because a head that waits for cells may need the very cells that a
   release further back would free.
4. A HARQ table's free queue runs in order, and an engine's entry write for a
   process waits while a free for that process is queued or on its way to the
   queue, so a chain free is always read from the table before a later entry
   write for the same process. Writes for the table's other processes go
   ahead, so a burst of ACKs into one table does not hold up its new blocks.
5. A chain free waits while egress holds that process (queued or being sent),
   so an ACK or a new grant never frees a block that egress still reads.
6. A BIST start waits until every unit is idle or waits only for cells, which
   no unit can return once the ports are closed. A flush then clears waiting
   grants, enqueue's PDU in progress and the engines before the march. After
   BIST every other piece of traffic state in flops is cleared (owned bits,
   HARQ queues, egress queue) and the free lists and descriptors are rebuilt,
   so nothing from before the test survives into the new free lists.

The Murphi models (models chapter) settled three details that these rules
leave open. The descriptor pipeline's compute stage bypasses the write stage
and the rows written at the last two edges, because a read and a write of one
row at the same edge return the old row. The pop of a list's last cell reads
no link entry, so a splice in the same cycle can load the head without being
overwritten. An engine that opens an empty queue forgets that queue's stale
tail, and an engine that took nothing from a queue sends no close.

Rules 1 and 5 and the second half of rule 6 answer cases found in a second
review of the plan (see the design review chapter): without the empty claim,
each drained queue kept its tail cell for good, and with 1,024 queues the pool
could fall below the reserve floor with nothing left to free.

Reserve and admission
---------------------

Enqueue takes a cell only while the free pool (cells on the lists, in the
prefetch FIFOs and in the allocators' offer and spare registers) is above ``RESERVE_FLOOR``. The
grant unit starts a new grant only when the pool, less the cells promised to
running engines, covers the block. An engine takes exactly
``ceil(size / 32)`` cells and each take lowers the promise by one. Every cell
in the pool can be taken by the allocator that it admits: an idle engine holds
no cell, and once the lists and prefetch FIFOs are empty, enqueue's cells go to
an engine that is still owed cells.

For every slot's grants to be buildable, the floor must cover one largest block
for each engine: ``RESERVE_FLOOR >= NUM_ENGINES x ceil(MAX_BLOCK / 32)``. The
reset values (floor ``NUM_ENGINES x 256`` cells, ``MAX_BLOCK`` 8,192 bytes, 256
cells) meet it. With the floor met, a waiting grant is never starved by
ingress. With four engines, for example, the floor is 1,024 cells, at most
three other engines hold promises of at most 768 cells while the pool is above
the floor, so 256 remain for the waiting grant. Cells come back from engines'
source frees and from ACKs.

A grant that cannot be covered waits and is not lost. Waiting new grants sit
in a FIFO of their own, so retransmission grants, which need no cells and
whose ACKs free cells, always pass them.

Bandwidth
---------

The workload draws PDU sizes from 40, 120, 300, 576, 1,000 and 1,500 bytes
with equal probability. Its cells per PDU are 2, 4, 10, 19, 32 and 47 (mean 19),
its mean length 589 bytes and its mean subheader 2.67 bytes. At 16 bytes per
cycle of ingress the block therefore writes 0.52 cells a cycle. In steady state
egress drains 16 bytes a cycle, so the engines on average also read about 0.52
source cells and write 0.51 block cells a cycle in total.

==================================== ============ ===========================
Accesses per cycle                   Sustained    One engine at full speed
==================================== ============ ===========================
Bank writes (enqueue, engines)       1.03         0.52 + 1.0
Bank reads (egress, engines)         1.03         0.5 + 1.0
Link walk reads                      1.03         0.5 + 1.0
Link pops (allocations)              1.03         0.52 + 1.0
Link writes (one per new cell)       1.03         0.52 + 1.0
Splices (runs, ACKs, drops)          about 0.05   about 0.05
==================================== ============ ===========================

Over 16 banks the sustained load is 2.06 accesses a cycle (13% of each bank),
and over 16 link memories 3.1 operations a cycle (19%). An engine assembling at
full speed reads one cell and writes one cell every cycle, and during a slot's
burst four engines run together: 4.5 writes and 4.5 reads over 16 banks
(56%), and about 13.5 link operations over 16 memories (84%). In that burst the
round-robin arbitration at each memory sets the engines' rates, and the
workload run reports them. Enqueue's writes go ahead of the rotation at each
bank and wait at most one cycle, so ingress keeps one beat a cycle beside
the engines. Reads go where their data is. Writes take cells
from the free lists in rotation, so they spread over the banks.

Link loops. A walk reads a cell's link entry to learn the next cell. The link
macro's 240 ps clock-to-output and about 300 ps of wire across the link cluster
leave no time for the arbitration and the address of the next read in the same
cycle, so a walk uses an entry's next pointer two cycles after reading it. One
chain walked that way gives a reader one cell every second cycle, which at 31.2
bytes a cell is 15.6 bytes a cycle, short of 16, and for 40-byte PDUs 10.5.
Each walker therefore keeps two reads of its chain going on alternate cycles.
The link manager stores in every link entry a guess at the cell after next
(the cell that the writer's allocator handed out next), and the walker checks
the guess against the entry in between before it uses the data. Inside a PDU
or a block the guess is right. Where two PDUs of a queue join that were not
enqueued one after the other, the append also rewrites the guess in the cell
before the old tail, which it finds in a table of recent tails. A queue walk
then loses a cycle only at a join behind a one-cell PDU, at a join whose old
tail the table no longer holds (about 8% of joins with 40-byte PDUs over 32
queues), and at the start of each walk. Pops
need no such pairing: eight lists, each popping every third cycle, give 2.67
cells a cycle, and each list keeps four popped cells in a FIFO.

Egress with 40-byte PDUs. The bench's ``short40`` run reads 11.9 bytes a cycle
at egress (``egress40_bytes_per_cycle``) against the 16 that egress must
sustain. That figure measures the supply of built blocks, not the egress unit.
In the run's 6,000-cycle window, with ``eg_tready`` held high, egress had
nothing to send in 1,541 cycles. Only 29 of them fell inside a block, and in
each of the other 1,512 a new grant had been accepted whose block was not yet
built, so the grant pattern did not starve egress either. Over six blocks of
4,096 bytes, built from 40-byte PDUs while ``eg_tready`` was held low, egress
sends 24,576 bytes in 1,536 cycles, that is 16.0 bytes a cycle
(``egress40_built_bytes_per_cycle``, same run). The one engine
(``NUM_ENGINES`` = 1) therefore builds blocks of 40-byte PDUs more slowly than
egress drains them while ingress writes 16 bytes a cycle of such PDUs. With the
rest of the block quiet it builds them at 22.6 bytes a cycle
(``assembly40_bytes_per_cycle``). We have not split the loss under load
between the link walks, the arbitration at the banks and link memories and
the steps of each grant. With the workload mix egress reads 16.0 bytes a cycle
in the same window (``workload`` run).

Latency
-------

Retransmission grant to first egress beat, without contention, limit 9:

===== ===========================================================
Edge  Step
===== ===========================================================
E0    grant accepted into the grant unit's input register
E1    HARQ table samples the address (the owned check runs beside it)
E2    HARQ output register holds head, tail and length
E3    egress's current-block registers loaded
E4    egress's read of the head cell granted, bank address register loaded
E5    bank macro samples the address
E6    bank's read data register, beside the macro pins
E7    egress's response register, through the crossbar's 16-to-1 mux
E8    egress output register, ``eg_tvalid`` high
E9    first beat accepted
===== ===========================================================

That is 9 cycles, exactly the limit. Egress registers the request (E3) before
it reads, because a read request straight from the HARQ output register ran
through egress into the crossbar's arbitration and on into the engines in one
cycle. The macro's 240 ps clock-to-output (with the typical-view derate), the
wire across the die and a 16-to-1 mux do not fit in one period. Each bank
therefore registers its read data beside the macro pins (E6), and the data
crosses the bank row and the mux to the middle band in the next cycle (E7).

ACK to an allocatable cell, without contention, with the pool at the floor,
limit 6:

===== ===========================================================
Edge  Step
===== ===========================================================
E0    ACK accepted into the feedback input register
E1    HARQ table samples the address, owned bit checked and cleared
E2    HARQ output register holds head, tail and length
E3    splice accepted, list head loaded, spliced cell in enqueue's offer
      register, ``free_count`` raised
E4    enqueue takes the cell
E5    ``ing_tready`` high
E6    next ingress beat accepted
===== ===========================================================

HARQ table load
---------------

Each table does one access a cycle. The worst case is one ACK a cycle for
processes of one table while the engines write entries into it. An engine can
finish a 512-byte block every 16 cycles, so for a short while the table sees
more than one access a cycle. ACKs therefore touch only the owned bits (flops)
and queue their chain free. Frees read the table in cycles that retransmission
reads and entry writes leave over.

Entry writes are paced by egress, which drains 16 bytes a cycle: with 512-byte
blocks one block leaves every 32 cycles, and at most the eight blocks of the
egress queue and one for each engine wait besides. Over a burst of 2,000 ACKs
that is at most 2,000 / 32 + 8 + 4 = 75 entry writes, so the free queue grows
by at most 75 entries. Each table's free queue holds 128 processes. A burst of
retransmission grants during an ACK burst takes table cycles too (at most one
every two cycles for one-cell blocks). Then ``fb_ready`` may fall, and no
feedback is lost.

Clocks
------

``clk`` is the 1.2288 GHz core clock, ten times the 122.88 MHz NR reference.
``clk_cfg`` (614.4 MHz) is divided by two in the SoC's clock controller and
enters as a port, so the AXI4-Lite master and the block see the same phase at
the boundary. Its rising edges coincide with every other ``clk`` edge, so every
path between the two clocks is synchronous and fully timed: from ``clk_cfg`` to
``clk`` a path has one core period, and from ``clk`` to ``clk_cfg`` one core
period too (launched on the odd ``clk`` edge). There are no asynchronous clocks.

================== ============ =========== ============================
Target             ``clk``      ``clk_cfg``  Note
================== ============ =========== ============================
Period             813.8 ps     1,627.6 ps
Insertion delay    380 ps max   450 ps max  at the slow corner
Skew               60 ps max    60 ps max   over registers and macros
Uncertainty        25 ps setup, 8 ps hold
================== ============ =========== ============================

Both clocks enter at the south edge centre. The trunk runs on M6 and M7 under a
non-default rule, because the north row's clock pins stand at the north edge,
up to 505 um of wire from the port (bank 0). The kit's macro views need 50 ps of hold on every input at every corner,
about 20 ps more than a wrapper flop and a collar mux give at FF, so the macros
are clocked 20 to 25 ps early from their own branches. The 60 ps skew cap is
then about 25 ps of offset and 35 ps of tree.

Resets
------

``rst_n`` and ``cfg_rst_n`` are asynchronous active-low inputs. Each reset is
synchronized by two flops in its own domain. The core reset then passes three
more and acts from the seventh ``clk`` edge after ``rst_n`` falls; the
AXI4-Lite reset passes one more and acts from the fourth ``clk_cfg`` edge.
Every internal reset is therefore synchronous (ASAP7 has no scan flop with an
asynchronous reset).

The minimum lengths cover every clock, pipeline and handshake that a reset
clears. The pipeline delays the end of a reset as much as its start, so 16
``clk`` cycles of ``rst_n`` give 16 active edges of ``core_rst``, and one
active edge clears every control flop. The longest handshake in the core
domain is the AXI4-Lite request, which spans two ``clk_cfg`` cycles (four
``clk`` cycles), so 16 edges are four times that. For ``cfg_rst_n`` the front
end's longest state (a write waiting for its data, then its response) is
cleared in one edge of ``cfg_rst``, and 8 ``clk_cfg`` cycles give 8 active
edges.

After ``core_rst`` ends the block rebuilds its free lists (256 cycles, all 16
link memories in parallel) and clears the descriptors (128 cycles, all eight
tables in parallel), then raises its readies. That is under 300 cycles.

BIST
----

March C- (``up(w0); up(r0,w1); up(r1,w0); down(r0,w1); down(r1,w0); up(r0)``,
10 operations a row) runs on all 42 macros at once on the core clock, one
controller for each macro type. The 2,048-row tables set the length at 20,480
operations. The controllers send compact commands (address, read or write,
background bit) to the collars, which expand the background into the data and
compare the read data locally, so no 256-bit BIST bus crosses the die. The
collars sit at the macro pins, and their input muxes are timed at the full
period in every functional mode.

A start lowers the readies and waits until enqueue, the engines, egress and the
grant unit are idle. The march leaves every memory overwritten, so the end of
BIST clears all traffic state and runs the same initialization as a reset
before the readies rise.

Floorplan
---------

The outline is a 1.5:1 rectangle at 56% utilization. With 59,300 um2 of macros
and an estimated 16,000 um2 of standard cells it is about 450 x 300 um. It is
fixed at RTL freeze from the measured area: 80,300 um2 of cells (flops counted
as scan flops) and SRAMs at 56% is 143,100 um2, the locked die area. The
largest 1.5:1 outline of whole rows within it is 461.7 x 307.8 um (1,140 rows
of 0.27 um), which the frozen netlist fills to 56.5% and the netlist with the
bank read registers to 57.5%. No layout at that outline has routed yet (runs
25, 27 and 28: 955 router markers at best, and 462,539 on a netlist one small
RTL fix apart), so the flow draws the 45% outline of run 24, 516.78 x
344.52 um (1,276 rows), which the present netlist fills to 45.9%, and the
die area and the utilization stand as misses.

* Data banks 0 to 7 along the north edge and 8 to 15 along the south edge, in
  pairs whose pin edges face a shared channel. A bank's pins lie on one side
  edge, read data in the 37 um at one end, write data in the middle, and
  address, enables and clock in the last 5 um. Both rows turn the read data
  end towards the middle band (north MY and R0, south R180 and MX), so the
  clock pins are at the die edge. Each bank registers its read data right at
  the macro (``read_data_q``), and the channel holds those flops, the
  wrappers' registers, the write data muxes, collars and clock gates. The
  south row leaves a gap at the centre for the AXI4-Lite, test, clock and
  reset pins, the CSR block and the BIST controllers.
* The 16 link memories form one cluster at the die centre, in facing pairs,
  with the link manager around them, so the link loops stay short.
* The eight descriptor tables sit between ingress and the link cluster, west of
  centre.
* The two HARQ tables stand in the north-east corner as a facing pair, mirrored
  so their clock pins are at the bottom, near the grant and feedback pins and
  egress.
* Logic fills the middle band and follows the data from west to east: ingress
  and enqueue, link manager, engines, egress.

Flat synthesis leaves the link loop's next-pointer and arbitration logic
without a module name, and the placer first pulled it between the south data
banks, so the loop crossed the die twice. The flow therefore finds that logic
by connection (the combinational cones after every link memory output and
before every input) and holds it, with the link manager's registers, in a
region reaching 30 um around the link cluster, but stopping 10.8 um short of
each bank row. The table of recent tails, which works a cycle off the loop,
stays outside the region. The band between the rows is only 22 um taller than the
cluster on each side, and a region reaching into the rows left the traffic
between the west and east halves no room (runs, "Run 25").

The bank wrappers are held the same way. Their registers keep their names,
and the gates between the macro pins and those registers are found by
connection. Each bank's wrapper goes into a region 6.48 um wide along its
pin edge, outside the 2.16 um halo, and before detailed placement every
``read_data_q`` flop is moved level with the pin that drives it. In run 25d
the flops stood a median 4.3 um from their pins, 12.4 um at most. Gates that
feed several banks (the buffers of a row's write data) stay free.

Before the read registers, each bank channel carried the raw read data of
two banks from the die edge end, and the crossbar's row multiplexers
gathered at the channel tops. At 56% global routing overflowed by 381,333
tracks there (runs, "Run 12"), and at 45% the detailed router left markers
there (runs 17 to 24). With the read data registered beside the pins at the
middle band end, the 56% outline routes globally with 24 tracks of overflow
(runs, "Run 25"), but the detailed router left 955 markers there (run 27),
most of them vias dropped onto the descriptor tables' pins beside the
tables' own supply stripes (runs, "Run 29"). At 45% it leaves 549 (run 30).

Ingress pins are on the west edge, egress on the east edge toward the PHY,
grants and feedback on the north edge, and the AXI4-Lite, test, clock and reset
pins on the south edge. Signals route on M1 to M7, and M8 and M9 carry power.

Cell budget
-----------

The plan's first estimates at ``NUM_ENGINES`` = 4 were:

============================================= ========
Part                                          Cells
============================================= ========
Crossbar muxes                                18,000
Bank wrappers and collars                     14,000
Engines, 4 x 5,000                            20,000
HARQ owned bits and request queues            10,000
Link manager                                  6,000
Ingress, enqueue and egress                   5,000
Descriptor interface                          2,000
BIST controllers and other collars            5,000
CSR and resets                                3,000
Total                                         83,000
============================================= ========

Repeaters, the clock tree and hold cells come on top. The first synthesis
came out far above these figures in the fixed part of the design (crossbar,
HARQ owned bits, link manager). After the first area fixes the design is
112,800 cells at one engine and 140,300 at two, so ``NUM_ENGINES`` is 1, the
count nearest 85,000 and the largest that sign-off fits on the build machine
(runs, "First synthesis count").

Registering the bank read data beside the macro pins (microarchitecture,
"Unit: fqm_xbar") took the synthesized design from 131,046 cells (run 19's
netlist) to 136,122 at ``NUM_ENGINES`` = 1 (runs, "First synthesis count").
Of the 5,076 added cells, 3,401 are registers: the 4,096 flops of
``read_data_q`` in place of the 1,024 row register flops, the longer BIST
compare and bank number pipelines, and the write selects kept for each 64-bit
slice. Most of the rest are 16 clock gates and about 1,400 inverters, because
the kit's scan flops have only an inverting output. Cell area grew from
77,408 to 78,528 um2 (macros included), which raises the utilization of the
56% outline (461.7 x 307.8 um) by 0.8 points, from 54.5% to 55.3%.

Power
-----

The grid runs from the M1 rails through M5 and M6 straps to M8 and M9, and the
block's supply pins are its M9 straps. Each macro gets M5 straps across its M4
supply stripes. Static IR drop must stay within 3% per rail at the workload's
power, with macro power at full access taken as 6, 4, 2 and 1.5 mW for a data
bank, a HARQ table, a descriptor table and a link memory. These macro figures
are estimates, as are all figures that rest on the kit's typical-only macro
views.
