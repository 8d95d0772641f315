Equivalence with the RTL
========================

After synthesis the flow keeps changing the netlist of ``fundao_qm``. Every
flop becomes a scan flop after the floorplan, 24 scan chains are stitched
after global placement, and placement and repair add buffers and resize cells.
``make equiv`` proves that the flow's last netlist still does what the RTL
does. It is our own flow step and runs in CI right after placement. Sign-off's
equiv and rtl checks are separate, compare the final netlist register by
register, and are neither run nor replaced by this step.

``make equiv_synth`` runs the same proof on the synthesized netlist. When the
layout proof fails, it tells whether synthesis or layout broke the design.
The tool layer holds the checker's settings (see *Tools*, section Files).

What is compared
----------------

The reference is a flat word-level reading of the RTL. The netlist is
``build/flow/place.v`` by default, written from the placed database by the
router. Once routing is in the flow, the routed netlist can be given instead:

.. code-block:: sh

   make equiv EQUIV_NETLIST=path/to/routed.v

Every output and every pin of the 42 SRAMs is compared at each edge of ``clk``
and ``clk_cfg``. The SRAMs and the 43 clock gates are library cells on both
sides, so the SRAMs are compared at their pins and not inside. Registers are
matched by what they do, not one to one: every power-up state of the netlist
must behave as some state of the RTL. Synthesis writes its inner stages to
``build/synth/stages``, and the checker uses them as hints to follow the
rewrites of synthesis. Nothing in them is taken on trust.

Held inputs
~~~~~~~~~~~

=============== ======= ==========================================================
Input           Value   Reason
=============== ======= ==========================================================
``scan_en``     0       The scan flops take D, as the plain flops of the RTL do.
``test_mode``   0       Resets go through their synchronizers, as in operation.
=============== ======= ==========================================================

The synthesized netlist is proved with neither input held, since it has no
scan flops yet.

Ports taken off
~~~~~~~~~~~~~~~

================== ========================= ====================================
Port               Taken off                 Reason
================== ========================= ====================================
``scan_out[23:0]`` the reference and a copy  The RTL ties it low. In the layout
                   of the netlist            each bit is the last flop of a chain,
                                             which is a live value even with
                                             ``scan_en`` low.
================== ========================= ====================================

``scan_in`` stays an input on both sides, because nothing reads it while
``scan_en`` is low. The copy also loses the tap cells (11,958 in the placed
netlist) and, once routed, the filler and decap cells. Such an instance is
removed only if none of its pins is connected, and the checker is told to stop
rather than drop or guess anything else.

What stays unchecked
--------------------

- An ``x`` of the RTL is a don't-care. The RTL has them where a ``unique case``
  has no matching item and where the HARQ unit reads past the end of
  ``sp_fifo``. The netlist may take any value there.
- Scan shift and test mode. With ``scan_en`` and ``test_mode`` held low, the
  chains, their order, the inversion at each QN-only scan flop, the lockup
  latch and the test-mode path around the reset synchronizers are not looked at.
- Glitches and clock-domain crossings. The checker's guard against pulses on
  clocks and resets is off, because the design has two clocks. With the guard
  on, the placed netlist ran 13 minutes and ended without an answer. Crossings
  are judged by sign-off's crossings check. Sign-off's slack check times the
  clock gates' enables (gating setup and hold), and the resets are synchronous.
  No sign-off check looks for glitches as such.
- Power-up and reset. No reset sequence is assumed, and the RTL may start in
  whatever state suits the netlist. Sign-off's gatesim check runs the bench on
  the netlists from random starts.
- Timing, which is the job of static timing analysis.

Run time and result
-------------------

Both proofs use 3 threads and a wall budget of 900 s (``EQUIV_WALL_S``). The
target fails on anything but a finished proof: a difference, no answer, an
input that the checker refuses, or a run that outlasts the budget by 300 s.

=================== ========== ================= =============================
Netlist             Proof      Whole target      Result
=================== ========== ================= =============================
Synthesized         41 s       62 s              equal
Placed, with scan   41 s       72 s              equal
=================== ========== ================= =============================

The whole target includes writing the reference (about 2 s), the netlist and
the copies, and the time make spent rerunning synthesis or the floorplan.
A run that named the reset, with the RTL's ``x`` taken strictly, ran 23
minutes without an answer, so the reset is left out.

A failing run
-------------

The target was run once on a bad netlist, a copy of the placed one with a
single AND gate changed to an OR:

.. code-block:: sh

   sed 's/^ AND2x2_ASAP7_75t_R _132730_ / OR2x2_ASAP7_75t_R _132730_ /' \
       build/flow/place.v > /tmp/place_and_to_or.v
   make equiv EQUIV_NETLIST=/tmp/place_and_to_or.v

The gate feeds bit 0 of the registered ``cfg_bresp``, the write response of the
AXI4-Lite port. The target failed after 7 minutes (426 s of proof). The checker
found the difference at ``cfg_bresp[0]`` eight frames into a run, named the
changed gate among its suspects and wrote the run's inputs to
``report.json`` and its waves to ``difference.vcd`` in ``build/equiv/layout``.

A change deeper in the design may not give a counterexample. The same swap on
a gate of the enqueue unit's write select (``_171632_``) ended after 14
minutes with no answer, because free registers leave most of the state open.
The target fails then too, but the run shows no waves to debug from.

========================== ============ =========== ================================
Netlist                    Changed gate Time        Outcome
========================== ============ =========== ================================
Placed                     none         41 s        equal, target passes
Placed, ``cfg_bresp[0]``   AND2 to OR2  426 s       differs, counterexample, fails
Placed, enqueue select     AND2 to OR2  816 s       no answer, fails
========================== ============ =========== ================================
