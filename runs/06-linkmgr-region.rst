Run 06: a region for the link manager (rejected)
================================================

Run 05c showed the single-cycle link loop as the worst path, with about
500 ps of repeaters for the wire from a link memory out to the next-pointer
logic and back. The plan puts ``fqm_linkmgr`` around the link cluster, so we
tried holding its registers there. Run 06 used the netlist of 05c unchanged and
added an inclusive region over the cluster and 32.4 um east and west of it,
holding the 1,268 ``u_linkmgr`` registers.

It made the loop worse. The registers moved in, but the combinational
next-pointer selection, which has no module name in the flat netlist, stayed
where the engines and the crossbar pull it, so the wires from the memories to
that logic grew::

    u_linkmgr.g_link[8].u_mem.u_ram/rd_out[0]     239.80   239.80
    load_slew87429/Y (BUFx2_ASAP7_75t_R)          155.61   439.58
    ...
    load_slew95920/Y (BUFx5_ASAP7_75t_R)          118.50  1723.99
    u_linkmgr.g_link[0].u_mem.u_ram/addr_in[0]     10.59  1896.60
    slack (VIOLATED)                                     -1157.80

============================== ============ ============
Figure                         05c          06 (region)
============================== ============ ============
Setup WNS (ps)                 -907         -1,158
Setup TNS (ns)                 -5,930       -6,415
Hold WNS (ps, ideal clocks)    -1.9         +2.8
Cells after placement          262,412      269,298
Placed utilization             59.30%       59.65%
Global placement overflow      0.099        0.096
============================== ============ ============

The region was taken out again. A fence is no cure either, since the logic
that matters cannot be named. The loop needs the RTL's fallback (two-cycle
loops), or the next-pointer selection split so that each memory's own part
sits in its channel.
