Run 09: port registers held near their pins (rejected)
=====================================================

Run 08 left input and output port paths of egress and the grant unit among the
worst (``eg_tready`` into the output stage, output registers to ``eg_tdata``).
Run 09 added a region hook that took, for every stream and bus port, the cells
between the pin and the first register and held them in a 40 um band along the
pin's edge (646 cells west, 528 east, 257 south, 365 north), on top of run 08's
link region and on the RTL of run 10.

It made timing worse: WNS -354 ps against -231 ps for the same RTL without the
bands (run 10). The bands pull the port registers away from the logic that
feeds them, and the paths on the other side of the registers grew more than
the port paths shrank. The hook was taken out again, and the port paths are
left to the RTL (input and output skids that own their registers) and to
repair.
