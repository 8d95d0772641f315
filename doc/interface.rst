Interface
=========

This chapter says what a user of ``fundao_qm`` sees at its ports and
registers. It is complete enough to verify the block from the ports alone.
Everything is on the core clock ``clk`` (813.8 ps) except the AXI4-Lite port,
which is on ``clk_cfg`` (1,627.6 ps, twice the core period, with its rising
edges on every other rising edge of ``clk``). A cycle is a ``clk`` cycle unless
stated.

Ports
-----

========================== ====== ======= ================================================
Port                       Dir    Clock   Use
========================== ====== ======= ================================================
``clk``                    in             core clock, 1.2288 GHz
``clk_cfg``                in             AXI4-Lite clock, 614.4 MHz, divided from ``clk``
``rst_n``                  in     async   core reset, active low
``cfg_rst_n``              in     async   AXI4-Lite reset, active low
``ing_tdata[127:0]``       in     clk     ingress data, byte 0 in bits 7:0
``ing_tkeep[15:0]``        in     clk     ingress byte enables
``ing_tlast``              in     clk     last beat of a PDU
``ing_tuser[9:0]``         in     clk     queue of the PDU, ``{ue[7:0], bearer[1:0]}``
``ing_tvalid``             in     clk
``ing_tready``             out    clk
``grt_data[63:0]``         in     clk     grant
``grt_valid``              in     clk
``grt_ready``              out    clk
``fb_data[31:0]``          in     clk     ACK/NACK
``fb_valid``               in     clk
``fb_ready``               out    clk
``eg_tdata[127:0]``        out    clk     egress data
``eg_tkeep[15:0]``         out    clk
``eg_tlast``               out    clk     last beat of a block
``eg_tuser[15:0]``         out    clk     tag of the block's grant
``eg_tvalid``              out    clk
``eg_tready``              in     clk
``cfg_aw*``, ``cfg_w*``    in/out clk_cfg AXI4-Lite write (16-bit address, 32-bit data, ``wstrb``)
``cfg_b*``                 in/out clk_cfg AXI4-Lite write response
``cfg_ar*``, ``cfg_r*``    in/out clk_cfg AXI4-Lite read
``cfg_irq``                out    clk_cfg interrupt, active high, level
``scan_en``                in     clk     scan shift enable (0 in functional use)
``test_mode``              in     clk     test mode (0 in functional use)
``scan_in[23:0]``          in     clk     scan chain inputs
``scan_out[23:0]``         out    clk     scan chain outputs (0 in functional use)
========================== ====== ======= ================================================

Every stream and handshake port follows AXI4-Stream rules: a transfer happens at
a rising edge of ``clk`` where valid and ready are both high, and the block's
outputs obey the same rules (a raised ``eg_tvalid`` holds with its data until
taken). All readies and valids of the block come straight from flops.

Clocks and resets
-----------------

Both clocks must run whenever either reset is applied or released.

============= ========================= =================================================
Reset         Minimum low time          Effect of this reset alone
============= ========================= =================================================
``rst_n``     16 ``clk`` cycles         Clears the core: every queue, free list, process
                                        and engine, the configuration registers and the
                                        counters. ``ing_tready``, ``grt_ready`` and
                                        ``fb_ready`` are low from the third ``clk`` edge
                                        after ``rst_n`` falls, and the AXI4-Lite front
                                        end accepts no transfer from the sixth. The core
                                        logic is reset from the seventh edge, so no port
                                        takes a transfer while the logic behind it is in
                                        reset. After ``rst_n`` rises, the block
                                        initializes and raises ``ing_tready``,
                                        ``grt_ready`` and ``fb_ready`` within 300 cycles,
                                        and the AXI4-Lite front end accepts transfers
                                        again. A transfer that it accepted just before
                                        the reset is completed with ``SLVERR`` and has no
                                        effect. The rest of a PDU cut by the reset is
                                        taken and discarded up to ``ing_tlast``. A block
                                        that egress is sending when the core reset acts
                                        ends without ``eg_tlast``, and ``eg_tvalid``
                                        falls even while ``eg_tready`` is low, so the PHY
                                        encoder must drop a block that a core reset cuts
                                        (for example by taking ``rst_n`` as the reset of
                                        its input).
``cfg_rst_n`` 8 ``clk_cfg`` cycles      Clears the AXI4-Lite front end only. It accepts no
                                        new transfer from the third ``clk_cfg`` edge after
                                        ``cfg_rst_n`` falls. A transfer in progress is
                                        abandoned without a response, and the ``valid``
                                        outputs are low from the fourth edge. The core,
                                        its registers and all traffic go on.
============= ========================= =================================================

Both resets together clear everything, and the block comes up as after
``rst_n``. With both resets together the ingress port starts between PDUs, so
no beat is discarded. After initialization the state is: 4,096 free cells, every queue
empty with zero counters, no process owned.

Ingress
-------

A PDU is a sequence of beats ending with ``ing_tlast``. Its queue is
``ing_tuser`` of its first beat (later beats' ``ing_tuser`` is ignored). Every
beat but the last must have all 16 ``ing_tkeep`` bits set. The last beat holds
``n`` bytes, where ``n`` is the position of the highest set keep bit plus one
(``ing_tkeep`` is expected to be contiguous from bit 0). A PDU holds 1 to
2,047 bytes.

============================================ ==================================================
Case                                         Outcome
============================================ ==================================================
PDU of 1 to 2,047 bytes, queue below limit   appended to its queue in arrival order
Queue's bytes plus this PDU over the limit   PDU dropped, queue's drop count +1,
(``QUEUE_LIMIT``)                            ``ERR_STATUS.QUEUE_DROP``
PDU longer than 2,047 bytes                  PDU dropped, ``ERR_STATUS.ING_LONG`` alone (no
                                             ``QUEUE_DROP``, and not counted in the queue's
                                             drops), whatever the queue holds
Non-last beat with a keep bit clear, or a    beat taken as full (last beat: as 1 byte),
last beat with no keep bit set               ``ERR_STATUS.ING_KEEP``
============================================ ==================================================

``ing_tready`` is high whenever the block is initialized, not in BIST, and the
free pool is above the reserve floor (``RESERVE_FLOOR``). It falls only when the
free pool reaches the floor, never because one queue is full. The ready is a
register in front of a two-beat buffer, so at the floor up to two beats of a PDU
(a whole PDU of up to 30 bytes) are taken and wait at ingress, outside its queue
and outside ``FREE_COUNT``, until a cell is free. For PDUs shorter than 40
bytes, for which no rate is promised, ``ing_tready`` can also fall above the
floor. A PDU is taken by an engine only after all of it was accepted. Ingress
sustains one beat per cycle (16 bytes per cycle) for PDUs of 40 bytes and more.

Grants
------

``grt_data`` fields:

======= ============= ==========================================================
Bits    Field         Meaning
======= ============= ==========================================================
7:0     ue            UE, 0 to 255
11:8    harq          HARQ process of the UE, 0 to 15
12      retx          1 = retransmission of the process's stored block, 0 = new
15:13   reserved      must be 0
31:16   size          block size in bytes (new grants), 1 to ``MAX_BLOCK``
47:32   tag           returned on ``eg_tuser`` for every beat of the block
63:48   reserved      must be 0
======= ============= ==========================================================

The process id is ``{ue, harq}``, that is ``{grt_data[7:0], grt_data[11:8]}``.

**New grant.** The block of exactly ``size`` bytes is built from the UE's
queues, bearer 0 first, then 1, 2 and 3. From each queue PDUs are taken from
the head, in order, while the next PDU and its subheader fit in the bytes left.
The first PDU that does not fit ends that bearer (it stays at the head), and
the next bearer is tried. The PDUs present in a queue when the engine reaches
that bearer are taken as the fit rule allows; a PDU that arrives while the
engine works on that bearer may or may not be taken (the order is free). A PDU
whose last beat was accepted at least 64 cycles before a new grant of its UE,
with the pool above the floor in between, is present for that grant. The
block is then padded to ``size``.

Block format, one entry per PDU taken, in order, then padding:

* subheader: for L < 256, two bytes ``{2'b00, LCID}`` and ``L``; for L >= 256,
  three bytes ``{2'b01, LCID}``, ``L[15:8]``, ``L[7:0]``; ``LCID = 4 + bearer``;
* the PDU's L bytes;
* padding, when bytes are left: one byte ``0x3F``, then zero bytes up to
  ``size``.

The block is sent on egress once, then kept as the process's buffer. The
process is owned from the cycle in which egress presents the first beat of its
new block (``eg_tvalid`` with its tag). Feedback or a retransmission grant
accepted from that cycle on (at the edge that ends it, or later) acts on that
block; from the release of the process until that cycle the process is not
owned.

**Retransmission grant.** The stored block of the process is sent again,
unchanged, with this grant's tag. ``size`` is ignored.

============================================ ==================================================
Case                                         Outcome
============================================ ==================================================
Reserved bit set, or new grant with size 0   grant dropped, ``ERR_STATUS.GRANT_FORMAT``
New grant with size over ``MAX_BLOCK``       grant dropped, ``ERR_STATUS.GRANT_SIZE``
New grant for an owned process               the old block is freed first (after egress has
                                             finished reading it), then the new block is built
New grant for a UE that an engine is         waits until that engine has finished, then starts
building a block for                         (the two blocks never share a PDU)
Retransmission for a process not owned       dropped, ``ERR_STATUS.RETX_UNOWNED``
Retransmission while new grants wait         passes them: retransmissions never wait behind
                                             new grants. A retransmission grant in every
                                             cycle holds back the start of waiting new
                                             grants for as long as it lasts
New grant for an owned process, then a       the new grant releases the process at the fourth
retransmission for it                        edge after the edge that accepted it, or later
                                             while another new grant waits or is being built.
                                             A retransmission accepted before the release
                                             sends the old block, and one accepted at the
                                             release edge or later is refused
                                             (``RETX_UNOWNED``)
New grant while the free pool cannot cover   waits, not lost; later new grants wait behind it
it
============================================ ==================================================

A new grant waits until the free pool, less the cells promised to running
engines, covers ``ceil(size / 32)`` cells, an engine is free, and its UE is not
being served. Eight new grants wait in the grant unit and two more in its
input skid, so ``grt_ready`` falls once a tenth waits. The scheduler must
therefore keep at most eight new grants outstanding (accepted and not yet
started) for retransmissions never to be blocked. The blocks of new grants
leave egress in the order the engines finish them, which need not be the grant
order. A UE's new blocks leave in grant order; a retransmission does not wait
for them.

Feedback
--------

``fb_data`` fields: ``[7:0]`` ue, ``[11:8]`` harq, ``[12]`` ack (1 = ACK,
0 = NACK), ``[31:13]`` reserved, must be 0. One feedback is accepted per cycle.

Feedback always refers to the latest transmission of its process. The
scheduler must not send feedback for a transmission once it has sent a new
grant for the same process: such feedback would be taken for the new block.

============================================ ==================================================
Case                                         Outcome
============================================ ==================================================
ACK for an owned process                     block freed, process no longer owned
NACK for an owned process                    nothing changes (a retransmission grant follows)
ACK or NACK for a process not owned          ignored, ``ERR_STATUS.FB_UNOWNED``
Reserved bit set                             ignored, ``ERR_STATUS.FB_FORMAT``
ACK while egress presents or sends that      the block is sent intact, and its cells are
block                                        freed after egress has read its last cell
ACK, then a retransmission for its process   retransmission refused (``RETX_UNOWNED``), also
                                             while the accepted ACK still waits inside the
                                             block
Retransmission, then an ACK for its process  order free until egress presents the
                                             retransmission's first beat (``eg_tvalid`` with
                                             its tag), see below
ACK and retransmission in the same cycle     order free, see below
ACK and a new grant for its process in the   as ACK, then a new grant
same cycle
ACK, then a new grant for its process        the block is freed once, the new grant finds the
                                             process not owned and no error is counted, also
                                             while the accepted ACK still waits inside the
                                             block (a full free queue holds feedback back)
============================================ ==================================================

A retransmission grant normally reaches the process's buffer in the cycle
after it is accepted. It can wait inside the block, though, while earlier
blocks fill egress (``eg_tready`` low, for example), and for a cycle behind
other retransmissions. With egress held, the port takes at least ten
retransmission grants in consecutive cycles before ``grt_ready`` falls. An ACK for the same process that is accepted in that
time can then be applied first. So for an ACK accepted in the same cycle as a
retransmission grant of its process, or later but before egress presents the
retransmission's first beat, the block allows either outcome:

===================================== ===============================================
Outcome                               What is seen
===================================== ===============================================
Block sent, then freed                the stored block leaves egress unchanged with the
                                      retransmission's tag, and its cells are freed
                                      after egress has read the last one
Retransmission refused                no beat carries the retransmission's tag,
                                      ``ERR_COUNT.RETX_UNOWNED`` counts one and
                                      ``ERR_STATUS.RETX_UNOWNED`` is set, and the ACK
                                      frees the block
===================================== ===============================================

In both, the ACK counts no error, the process is not owned afterwards and
``FREE_COUNT`` ends at the same value. Either outcome serves the scheduler,
because feedback refers to the latest transmission of its process. An ACK sent
before the retransmission is on air acknowledges the earlier transmission, and
the retransmission is then not needed. A scheduler that wants the block sent
whatever happens must send the ACK only after egress has presented the first
beat.

Egress
------

Each block is sent as ``ceil(size / 16)`` beats. Bytes go out in block order,
byte 0 of each beat in bits 7:0. ``eg_tkeep`` is all ones except on the last
beat, where it keeps the remaining bytes from bit 0. ``eg_tlast`` marks the last
beat and ``eg_tuser`` carries the grant's tag on every beat. Blocks do not
interleave. Egress sustains one beat per cycle with ``eg_tready`` held high and
blocks ready. A retransmission that finds egress idle leaves at the
retransmission latency while its chain is still read, so a stored block of
three or more cells can pause for up to three cycles after its first cell.

Latency and rate
----------------

Measured without contention:

=================================== ======= =========================================================
Figure                              Limit   Measured from and to
=================================== ======= =========================================================
Retransmission latency              9       edge that accepts the grant to the edge that accepts
                                            the block's first beat, ``eg_tready`` held high,
                                            egress idle
ACK to allocation                   6       edge that accepts the ACK to the edge that accepts the
                                            next ingress beat, with ``ing_tvalid`` held high, the
                                            pool at the floor so that ``ing_tready`` is low, and
                                            the ACK freeing a block
Assembly rate                       16 B    a new block's size divided by the cycles from the edge
                                            that accepts its grant to the edge that accepts its
                                            first beat, for blocks of 8,192 bytes or more that
                                            find egress idle and an engine free
=================================== ======= =========================================================

The workload that measures the rates draws PDU sizes from 40, 120, 300, 576,
1,000 and 1,500 bytes with equal probability, over all four bearers of many
UEs. The rates that the specification states are: ingress, egress and assembly at
16 bytes per cycle each, and one feedback per cycle.

Registers
---------

The AXI4-Lite register map is in the registers chapter. Accesses are 32 bits
wide, ``wstrb`` selects bytes, unmapped addresses answer ``SLVERR``. While the
core is in reset or initializing, and during BIST except for the BIST
registers, the front end holds ``awready`` and ``arready`` low.

BIST
----

Writing 1 to ``BIST_CTRL.START`` runs the memory test. The block lowers
``ing_tready``, ``grt_ready`` and ``fb_ready`` at once, lets transfers in
progress inside the block finish, runs March C- on all 42 macros, then
initializes as after a reset (every queue empty, every cell free, no process
owned) and raises the readies again. ``BIST_STATUS`` then shows done and pass,
``BIST_FAIL_*`` the failing macros and their first failing addresses, and
``BIST_CYCLES`` the length (under 40,000 cycles).

Whether a new grant that has not started when the run begins is built before
the march or dropped is free. A dropped grant counts no error and leaves its
process not owned. A block that an engine has started but cannot finish for
want of cells is dropped and never appears on egress. A PDU cut off by the
start is dropped, and its remaining beats up to ``ing_tlast`` are accepted and
discarded after the test. A PDU accepted whole but still waiting for a cell
(one or two beats at the floor) is dropped the same way, with no error.
