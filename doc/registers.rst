Register map
============

The registers of ``fundao_qm`` sit behind the AXI4-Lite port on ``clk_cfg``.
They live in the core clock domain and are reset by the core reset, so a
reset of the AXI4-Lite domain alone leaves the configuration as it was. Every
register is 32 bits wide at a word-aligned offset. Address bits 1:0 are
ignored, and bits that a table does not list read as 0 and are ignored on
write.

Accesses
--------

The port takes one access at a time. A write is accepted once both its
address and its data are present, and ``wstrb`` is applied per byte. A write
with no strobe bit set changes nothing. Reads and writes that wait together
take turns. An access to an offset that is not in the map ends with SLVERR,
and every other access with OKAY. A write to a read-only register is
accepted with OKAY and ignored.

Whether an access is accepted depends on the state of the core:

======================================== ===================================
Core state                               Registers that accept an access
======================================== ===================================
in reset, or initializing after reset    none
running (``traffic_en`` high)            all
BIST, from the start to ``bist_done``    ID, STATUS and 0x0100 to 0x03FF
======================================== ===================================

While a register is closed, ``awready`` and ``arready`` stay low for it and
the access waits. Note that the readies follow the core state about two
``clk_cfg`` cycles late. An access that is accepted while a core reset
begins ends with SLVERR, and its write may be lost. A reset of the AXI4-Lite
domain ends an open access without a response. The core may have performed
that access already.

As an example, software that starts BIST by writing 1 to BIST_CTRL can poll
BIST_STATUS during the run. A write to MAX_BLOCK issued meanwhile waits until
``bist_done`` rises and is then performed.

Map
---

====== ================== ====== ============
Offset Name               Access Reset
====== ================== ====== ============
0x0000 ID                 RO     0x46514D31
0x0004 STATUS             RO     0
0x0008 CONFIG             RO     NUM_ENGINES
0x0010 RESERVE_FLOOR      RW     NUM_ENGINES x 256
0x0014 MAX_BLOCK          RW     8192
0x0018 QUEUE_LIMIT        RW     16384
0x001C FREE_COUNT         RO     4096 after initialization
0x0020 ERR_STATUS         W1C    0
0x0024 IRQ_MASK           RW     0
0x0028 ERR_INJECT         WO     0
0x0040 ERR_COUNT_0 to _10 RC     0
0x0080 QSTAT_SEL          RW     0
0x0084 QSTAT_VALID        RO     0
0x0088 QSTAT_HEAD_TAIL    RO     0
0x008C QSTAT_BYTES        RO     0
0x0090 QSTAT_DROPS        RO     0
0x0100 BIST_CTRL          WO     0
0x0104 BIST_STATUS        RO     0
0x0108 BIST_CYCLES        RO     0
0x010C BIST_FAIL_LO       RO     0
0x0110 BIST_FAIL_HI       RO     0
0x0200 BIST_FAIL_ADDR_0   RO     0
       to _41
====== ================== ====== ============

RO registers ignore writes. W1C bits are cleared by writing 1. WO registers
read as 0. RC counters are cleared by any write with at least one strobe bit
set.

Identification and status
-------------------------

**ID** (0x0000, RO)

===== ======= ================================
Bits  Field   Description
===== ======= ================================
31:0  id      Constant 0x46514D31 ("FQM1")
===== ======= ================================

**STATUS** (0x0004, RO)

===== ========== ====================================================
Bits  Field      Description
===== ========== ====================================================
0     init_done  The initialization after the last core reset has ended
1     traffic_en The ports take traffic
2     bist_busy  BIST owns the memories (from the select to the end)
3     bist_done  The last BIST run has ended, until the next start
===== ========== ====================================================

**CONFIG** (0x0008, RO)

===== =========== ==========================================
Bits  Field       Description
===== =========== ==========================================
2:0   engines     ``NUM_ENGINES``, the number of assembly engines
31:3  reserved    0
===== =========== ==========================================

``init_done`` stays high through BIST. ``traffic_en`` is low from a BIST
start until ``bist_done`` rises.

Configuration
-------------

The configuration registers drive the core directly, and a new value takes
effect in the cycle after the write. ``QUEUE_LIMIT`` is compared when a PDU is
appended, after its last beat, and ``MAX_BLOCK`` when a new grant enters the
waiting grants. A PDU or grant in flight during a write may meet either value.

**RESERVE_FLOOR** (0x0010, RW, reset NUM_ENGINES x 256, which is 256 with
one engine)

===== ============= ==============================================
Bits  Field         Description
===== ============= ==============================================
12:0  reserve_floor Cells that enqueue leaves free for the engines
===== ============= ==============================================

**MAX_BLOCK** (0x0014, RW, reset 8192)

===== ========= ==================================================
Bits  Field     Description
===== ========= ==================================================
14:0  max_block Largest new-transmission block in bytes
===== ========= ==================================================

A write is first merged with the old value by byte, and the result is then
limited to 16,384. For example, writing 0x0001_0000 with all strobes leaves
16,384.

**QUEUE_LIMIT** (0x0018, RW, reset 16384)

===== =========== ================================================
Bits  Field       Description
===== =========== ================================================
16:0  queue_limit Most bytes one queue may hold
===== =========== ================================================

**FREE_COUNT** (0x001C, RO)

===== ========== ==================================================
Bits  Field      Description
===== ========== ==================================================
12:0  free_count Cells on the free lists, prefetch FIFOs and offers
===== ========== ==================================================

Errors and interrupt
--------------------

Every error kind of the core has one bit in ERR_STATUS and one counter. The
bit number is the kind's number:

=== ================ ===============================================
Bit Kind             Raised by
=== ================ ===============================================
0   ERR_ING_KEEP     an ingress beat with a bad ``tkeep``
1   ERR_ING_LONG     an ingress PDU longer than 2,047 bytes
2   ERR_QUEUE_DROP   a PDU dropped at the queue limit
3   ERR_GRANT_SIZE   a new grant larger than MAX_BLOCK
4   ERR_GRANT_FORMAT a grant with a reserved bit or a size of 0
5   ERR_RETX_UNOWNED a retransmission grant for a process it does not own
6   ERR_FB_UNOWNED   feedback for a process it does not own
7   ERR_FB_FORMAT    feedback with a reserved bit set
8   ERR_LINK_PARITY  a link entry read with bad parity
9   ERR_HARQ_PARITY  a HARQ entry read with bad parity
10  ERR_DESC_PARITY  a queue descriptor read with bad parity
=== ================ ===============================================

The events are registered once before they reach ERR_STATUS and the
counters, so a register shows an event two cycles after it happened.

**ERR_STATUS** (0x0020, W1C)

===== ========== ===================================================
Bits  Field      Description
===== ========== ===================================================
10:0  err_status One sticky bit per error kind
===== ========== ===================================================

An event in the same cycle as the clear of its bit leaves the bit set.

**IRQ_MASK** (0x0024, RW)

===== ========= ====================================================
Bits  Field     Description
===== ========= ====================================================
10:0  err_mask  Error kinds that raise ``cfg_irq``
16    bist_mask ``bist_done`` raises ``cfg_irq``
===== ========= ====================================================

``cfg_irq`` is a register on ``clk_cfg``. It is high while any bit of
``ERR_STATUS & err_mask`` is set, or while ``bist_done`` and ``bist_mask``
are both set. It follows a change within three ``clk_cfg`` cycles, and it is
low during a reset of either domain.

**ERR_INJECT** (0x0028, WO)

===== ========= ====================================================
Bits  Field     Description
===== ========= ====================================================
0     link      The next link memory write stores inverted parity
1     harq      The next HARQ table write stores inverted parity
2     desc      The next descriptor write stores inverted parity
===== ========= ====================================================

Writing 1 to a bit gives a one-cycle pulse on ``err_inject``.

**ERR_COUNT_n** (0x0040 + 4n, n = 0 to 10, RC)

===== ========= ====================================================
Bits  Field     Description
===== ========= ====================================================
15:0  count     Events of error kind n, saturating at 65,535
===== ========= ====================================================

A write clears the counter. An event in the same cycle as the write is
counted, so the counter then reads 1.

Queue status
------------

Software reads a queue descriptor in two steps. A write to QSTAT_SEL sends a
status read for that queue to the descriptor unit and clears
``QSTAT_VALID.valid``. When the descriptor returns, the result registers are
loaded and ``valid`` is set. A write to QSTAT_SEL while a read is in flight
is sent after it, and only the result of the last selection sets ``valid``.

**QSTAT_SEL** (0x0080, RW)

===== ===== ======================================================
Bits  Field Description
===== ===== ======================================================
9:0   qid   Queue ``{ue[7:0], bearer[1:0]}``
===== ===== ======================================================

**QSTAT_VALID** (0x0084, RO)

===== ======== ===================================================
Bits  Field    Description
===== ======== ===================================================
0     valid    The result registers hold the queue in QSTAT_SEL
1     nonempty The queue holds at least one PDU
===== ======== ===================================================

**QSTAT_HEAD_TAIL** (0x0088, RO)

===== ===== ======================================================
Bits  Field Description
===== ===== ======================================================
11:0  head  First cell of the queue
27:16 tail  Last cell of the queue
===== ===== ======================================================

**QSTAT_BYTES** (0x008C, RO)

===== ============ ===============================================
Bits  Field        Description
===== ============ ===============================================
16:0  bytes        PDU bytes queued
28:24 tail_fill_m1 Bytes used in the tail cell, minus one
===== ============ ===============================================

**QSTAT_DROPS** (0x0090, RO)

===== ===== ======================================================
Bits  Field Description
===== ===== ======================================================
15:0  drops PDUs dropped at the queue limit, saturating at 65,535
===== ===== ======================================================

Head, tail and fill have no meaning while ``nonempty`` is 0.

BIST
----

A BIST run takes every macro away from the datapath, runs March C- on all 42
macros in parallel and then initializes the core again, as after a reset.
Traffic stops for the whole run, and the contents of the buffer, the queues
and the HARQ processes are lost. A run leaves the configuration registers,
``ERR_STATUS`` and the ``ERR_COUNT`` counters as they were; ``QSTAT_DROPS``
are cleared with the descriptors.

**BIST_CTRL** (0x0100, WO)

===== ===== ======================================================
Bits  Field Description
===== ===== ======================================================
0     start Writing 1 starts a run
===== ===== ======================================================

A start is taken only while ``traffic_en`` is high. It is ignored during a
run.

**BIST_STATUS** (0x0104, RO)

===== ===== ======================================================
Bits  Field Description
===== ===== ======================================================
0     busy  Same as ``STATUS.bist_busy``
1     done  Same as ``STATUS.bist_done``
2     pass  ``done`` is set and no macro failed
===== ===== ======================================================

**BIST_CYCLES** (0x0108, RO)

===== ====== =====================================================
Bits  Field  Description
===== ====== =====================================================
15:0  cycles ``clk`` cycles from the start pulse to ``bist_done``,
             saturating at 65,535
===== ====== =====================================================

If the datapath is idle when the run starts, a run takes 20,510 + T cycles,
where T counts the cycles from ``init_start`` to the first cycle in which
both the link manager and the descriptor unit report their initialization
done (about 260, set by the 256 rows of the link memories). The fixed part
is made up as follows:

=============================================== ======
Step                                            Cycles
=============================================== ======
start pulse taken, readies dropped              1
``idle`` high without a break                   16
select raised, collars take it over             2
March C- on the 2,048-row HARQ tables (10 N)    20,480
end of the march seen                           1
last compares drain in the collars              8
flush                                           1
``bist_done`` registered                        1
=============================================== ======

Every cycle in which ``idle`` is low during the quiet wait restarts the 16.

**BIST_FAIL_LO** (0x010C, RO) and **BIST_FAIL_HI** (0x0110, RO)

====== ========= ==================================================
Bits   Field     Description
====== ========= ==================================================
31:0   fail_lo   Fail flags of macros 0 to 31
9:0    fail_hi   Fail flags of macros 32 to 41 (BIST_FAIL_HI)
====== ========= ==================================================

A flag is set when any read of that macro returned a wrong bit. The flags
and the fail addresses are cleared when the next run raises its select.
Macros are numbered as follows:

======== ============================================
Macros   Memories
======== ============================================
0 to 15  data banks 0 to 15 (``fakeram7_256x256``)
16 to 31 link memories 0 to 15 (``fakeram7_256x32``)
32 to 39 descriptor tables 0 to 7 (``fakeregfile_128x64``)
40, 41   HARQ tables 0 and 1 (``fakeram7_2048x39``)
======== ============================================

**BIST_FAIL_ADDR_n** (0x0200 + 4n, n = 0 to 41, RO)

===== ===== ======================================================
Bits  Field Description
===== ===== ======================================================
10:0  addr  Row of the first failing read of macro n
===== ===== ======================================================

The row is valid only while the fail flag of macro n is set.
