Run 19: whole sign-off
======================

The whole sign-off (``signoff run signoff/fundao_qm.toml -j 6 --record``) ran
on run 19's final layout, the frozen RTL of commit 7367d76 with the flow of
commit d3a499f, in all three modes (``func``, ``shift``, ``bist``) at SS, TT
and FF. It started at 17:34 and gave its verdict after 4 hours 1 minute. It
is the first whole run on this design to reach every check. Its figures went
to ``runs/signoff.csv``, which the run wrote with ``--record``.

The verdict is ``SIGNOFF FAIL``: 18 checks passed, 2 failed (crossings and
record) and 9 stayed open on rows of ``signoff/pending``.

Results
-------

============= ======== =====================================================
Check         Verdict  Figure or cause
============= ======== =====================================================
lock          pass     2 of 2
size          pass     131,004 synthesized cells
structure     pass     7 of 7 (1 listed latch, 4 listed unread inputs)
design        pass     14 of 14
grid          pass     7 of 7
equiv         pass     6 of 6, with scan_en and test_mode at 0
placement     pass     4 of 4
rtl           pass     7 of 7 (2 of 88,920 points rest on random cycles)
coverage      pass     3 of 3
bench         pass     15 of 15
gatesim       pass     22 of 22
corners       pass     14 of 14
power         pass     244.8 mW
macros        pass     19 of 19
exceptions    pass     3 of 3
constrained   pass     26 of 26
sdc           pass     30 of 30
goals         pass     7 of 7
crossings     fail     4 of 5: ``u_clkrst.u_core_sync.meta`` feeds the lockup
                       latch of chain 23 as well as its second stage
record        fail     the pending row for the record had nothing left under
                       it once the run wrote ``runs/signoff.csv``
mutants       open     23 of 30 over all modules (bar 26), control passes
electrical    open     2,198 pins over the slew limit at SS (worst
                       ``u_csr.bist_open`` SE, 1.106 ns against 0.32), 9 over
                       the capacitance limit, 24 ``scan_out`` ports without a
                       buffer
slack         open     setup -585 ps at SS (bank 12 read data to
                       ``word_fail_q``), 4,290 of 60,606 endpoints; hold
                       -129 ps at SS and -99 ps at FF (link memory read data
                       and the scan path behind it); output hold -219 ps at
                       ``scan_out[23]`` in shift mode
clocks        open     port register skew 102 ps against 40.7 ps (190 of 648
                       over at SS), clock slew 141 ps against 60 ps at TT on
                       50 link memory capture registers
ir            open     4.0% on VDD and 4.2% on VSS at link memories 10 and 11
drc           open     10 rules outside a stock block's classes (M4 to M7
                       spacing, M7 width, V4 to V6 cut spacing), most at the
                       top of the bank 2 and 3 channel
lvs           open     266 shorts and 3 opens
parasitics    open     3 of 177,811 loaded nets open
routing       open     3 of 49: 3 opens, corner spacing and cut shorts at the
                       channel top
============= ======== =====================================================

Antenna, frozen, rebuilt, levels and faults do not apply (the kit has no
antenna rules, and the configuration freezes nothing and lists no rebuilt
view, hardened level or fault).

What has changed since
----------------------

The main line already carries fixes for most of these, from runs 20 to 22
and two stitch changes. None of them has been through a whole sign-off yet.

- Crossings. The stitch now keeps a synchronizer's first stage from the
  place just ahead of the lockup latch (it already kept it from a chain's
  end).
- Electrical. Run 21 buffers ``scan_en`` and ``test_mode`` after placement,
  which took the worst SE slew from 2.82 ns to 0.76 ns on its layout, and
  every ``scan_out`` now has a buffer of its own beside its pin.
- Slack and clocks. Run 20 rebuilt the tree. The link memory capture
  registers were clocked late from buffers that the link region had pushed
  to its edges, which caused the hold misses from link memory read data and
  the 141 ps clock slew. After the tree setup is +9.1 ps and skew 52 ps on
  placement estimates.
- IR. Run 21 gives the link memories and descriptor tables their own M5
  straps, six a net over each macro, which halved the own drop estimate.
- DRC, LVS, routing and parasitics. All of these sit on the router's
  markers at the channel tops. Run 21 cleared global-route overflow, and the
  router now makes a second call. Run 22's keep-outs took the markers to 253
  but cost placed setup, and were not kept.

The setup miss after routing (-585 ps) comes from the crossbar's read data
detouring around the channel tops, with no repair after global routing. That
is still open.
