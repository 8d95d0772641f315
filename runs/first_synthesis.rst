First synthesis count
=====================

Synthesis at 813.8 ps at the slow corner (LVT, RVT and SLVT, registers kept as
written with the same polarity), on the RTL as first written and after the
first three area fixes. Cells are all synthesized cells, registers included.
Units were also synthesized alone to find where the cells go.

Whole design
------------

=================================================== ============= ========== ==========
RTL                                                 NUM_ENGINES   Cells      Registers
=================================================== ============= ========== ==========
First complete RTL                                  4             228,407    44,923
First complete RTL                                  2             182,142    37,448
First complete RTL                                  1             155,030    33,641
Bank output registers removed, one descriptor       2             140,273    24,958
pipeline, HARQ free queues of 128
Same                                                1             112,779    21,096
=================================================== ============= ========== ==========

By unit, first complete RTL, each unit synthesized alone at NUM_ENGINES = 4:

============== ========== ==========
Unit           Cells      Registers
============== ========== ==========
fqm_asm        14,212     3,019
fqm_xbar       52,474     7,868
fqm_harq       46,828     10,368
fqm_linkmgr    31,893     4,938
fqm_desc       23,316     5,078
fqm_egress     7,989      2,126
fqm_enqueue    4,226      1,166
fqm_csr        2,742      501
fqm_grant      2,441      616
fqm_ingress    1,178      316
fqm_mbist      694        152
============== ========== ==========

The fixed part of the design is far above the plan's estimate. The crossbar
carries about one inverter for every register, because ASAP7's scan flops have
only a QN output and registers keep their polarity. The HARQ unit's 4,096
owned bits each have their own set and clear decode. The descriptor unit had a
pipeline for each of its eight tables, and its load needs only one.

Fixes so far: the data banks lost their output registers (the crossbar's read
mux takes the macro pins, 52,500 to 41,000 cells at four engines), the eight
descriptor pipelines became one (23,300 to 5,600), and the HARQ free queues
were halved to 128 entries (the burst count in the specification allows it,
about 9,000 cells).

Choice of NUM_ENGINES
---------------------

Each engine costs about 14,000 cells and about 13,000 more in crossbar ports,
walkers and allocators. At two engines the design is 140,000 cells, above the
size that sign-off fits on this machine in one level (about 110,000). At one
engine it is 112,800, the nearest to the planned 85,000. NUM_ENGINES is set to
1, below the planned 4 and inside the accepted range of 1 to 5. One engine
assembles faster than egress drains (16 bytes a cycle), so the throughput
targets still hold; the assembly rate is measured by the bench. The link
manager's area work is still to come.

Inferring clock gates from register enables in synthesis would take the
one-engine design from 112,800 to 95,400 cells (1,102 gates). It is not used
yet, because the inferred gates' scan enables would have to be wired to
``scan_en`` and the tree builder balances gated branches poorly.

Bank read data register
-----------------------

The bank read data register (``read_data_q``, microarchitecture, "Unit:
fqm_xbar") was added after the RTL freeze, to take the macro's
clock-to-output out of the crossbar's read return. Both rows below come from
the project's synthesis script at ``NUM_ENGINES`` = 1, run one after the
other with the same tool version.

=================================================== ========== ========== ============
RTL                                                 Cells      Registers  Area um2
=================================================== ========== ========== ============
Frozen RTL, commit 7367d76 (run 19's netlist)       131,046    27,478     77,407.6
Read data registered at the bank pins, row          136,122    30,879     78,527.9
registers removed, write selects per slice
=================================================== ========== ========== ============

Area includes the 42 macros. Of the 3,401 added registers, 3,072 are the
difference between ``read_data_q`` (4,096) and the row registers (1,024).
The rest are the bank number and BIST compare stages and the write select
copies. The design also gains 16 clock gates (61 to 77) and about 1,400
inverters. Synthesis estimates its worst slack by ideal clocks and fan-out
wires alone: -238 ps before, in the HARQ unit, and -300 ps after, in the
link manager's walker. Neither says anything about the bank read path, whose
cost lies in the layout's wires. No layout was run on the new netlist.
