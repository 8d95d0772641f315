Run 18: the branch rounds merged, second full pass
==================================================

Run 18 takes the RTL of commit 4918b0a through the whole flow: the two-cycle
link walk loops and the units round, both merged from their branches, and
four fixes that run 13's sign-off asked for. Each link and HARQ memory's
output register got a clock gate of its own, so the tree hook no longer copies
the macro's gate (rtl check). Every AXI4-Lite ready lasts one cycle in any
state, so one left high by the power-up state drops at the first edge
(gatesim). The reset pins reach only their synchronizers' first stage, also
in test mode (crossings). The bench's floor-0 bound counts the allocators'
spare registers (latency run). The flow is that of run 13.

=============================== ============== ===============
Figure                          Run 13         Run 18
=============================== ============== ===============
Synthesized cells               123,653        130,761
Cells after placement           148,409        140,679
Setup WNS at placement (ps)     -266           -201.6
Setup TNS at placement (ns)     -190.7         -141.3
Setup WNS after the tree (ps)   -290           -565
Global route overflow (tracks)  23,765         1,624
Die over 100% at global route   3.4%           0.8%
Router DRC markers              1,636          103
Extractor                       493 faults     64 faults
Final netlist equal to the RTL  no answer      proved in 43 s
=============================== ============== ===============

The router's rounds took minutes, not the hour of run 13, and it stopped
after 7 rounds with 103 markers, because the count no longer fell. The
markers stand where run 17 found the crossbar's row return at the top of the
bank 2 and 3 channel, and along the pin edges of the west descriptor tables.
The equivalence proof of the final netlist, which gave no answer in run 13,
now passes, because no clock gate is copied after synthesis.

Setup after the tree is far worse than at placement. The tree is the cause:
the register clock arrivals spread from 325.4 to 421.6 ps at the slow corner
(mean 363.1), and hold repair added 8,802 buffers. The tree is the next item,
not the RTL.

The whole sign-off (``signoff run -j 5 --record``) was started on this
layout at 15:12. Its results are in the sign-off section below as far as
they had reported when this record was written.

Sign-off
--------

=========== ===========================================================
Check       Result
=========== ===========================================================
lock        pass
size        pass
structure   pass (7 of 7)
design      pass (14 of 14)
placement   pass (4 of 4)
bench       pass (15 of 15)
equiv       pass (6 of 6)
grid        pass (7 of 7)
crossings   5 of 6: the reset crossing now passes; the entry for shift
            mode matched nothing, because the check searches no crossing
            in shift mode, and it has since been removed
coverage    pass (3 of 3)
gatesim     pass (22 of 22), with the AXI4-Lite readies now dropping
            in any state
antenna     not applicable (the kit has no antenna rules)
rebuilt     not applicable (no view listed)
frozen      not applicable (nothing frozen)
=========== ===========================================================
