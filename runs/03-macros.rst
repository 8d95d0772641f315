Run 03: macro halos, channel blockages and the north edge
=========================================================

Three faults of the macro placement showed on the placeholder netlist.

The flow's macro step found our macros fixed and left them, but it still drew
soft halos of 10 um around each one, the platform's default. The wrapper
channels between facing pin edges are 16.2 um wide on the link memories and
HARQ tables, so those halos closed them and pushed the wrapper logic away from
its pins. ``MACRO_PLACE_HALO`` is now 2.16 um, the same as the row cut around
every macro.

The strips between the link cluster and the bank rows carried partial
blockages (40% density). Detailed placement treated them as hard and failed its
final check on 331 end caps and taps lying under them. They are now soft
blockages: global placement keeps cells out, while legalization and repair may
still use them.

Finally, the north banks and HARQ tables ended 0.03 um below the die edge.
``place_macro`` moves a flipped SRAM so that its pins sit on M4 tracks, which
puts its top edge 0.024 um past a multiple of 0.048 um. The outline now takes a
row count of 4 modulo 8 (a height of 2.16 k + 1.08 um), so the top edge of the
die falls on that grid and the north macros are flush with it.

============================== ================= ==================
Figure                         Before            After
============================== ================= ==================
Halo of the macro step         10 um             2.16 um
Detailed placement check       331 cells failed  passed
North macros below the edge    0.030 um          0
Outline utilization            55.96%            56.06%
============================== ================= ==================

The router's messages are in ``tools/logs/stub-bringup.txt``.

Not checked
-----------

The slack of this run was not read, because the stage report printed it in
seconds. The report was mended before run 04.
