Run 04: floorplan check and early sign-off on the placeholder netlist
====================================================================

With runs 01 to 03 fixed, the placeholder netlist placed cleanly, and we held it
to the floorplan targets with ``scripts/check_floorplan.tcl`` and to the
constraint rules with the sign-off's early run.

Floorplan check
---------------

On the placed design every one of the 134 items passed. To show that the check
can fail, we ran it twice on bad input. A copy of the database with bank 3
turned to R0 and ``eg_tdata[5]`` moved to the west edge gave::

    FAIL inside_bank3: within the die
    FAIL row_bank3: top at 385.32 um, clock pin at the top
    FAIL pin_sides: 1 ports off their edge {eg_tdata[5]:west}
    check_floorplan: 3 failed

and the good database with the lowest routing layer set to M2 gave::

    FAIL routing_layers: flow routes M2 to M7, target M1 to M7
    check_floorplan: 1 failed

Both ended with exit status 1.

Early sign-off
--------------

``make early`` on the placed DEF passed the sdc, constrained and exceptions
checks in all three modes and the tap rule. The 24,148 open scan inputs were
noted, as an early run allows. The lock check failed only because the project
has no sign-off configuration yet, so the locked limits were read from a
scratch one.

============================== ==========
Figure                         Value
============================== ==========
Exceptions                     8 (4 in func, the same 4 in bist)
Endpoints under an exception   52,144
Cells beyond 30 um of a tap    0
============================== ==========

The 52,144 endpoints come from the test bypass of the reset synchronizers.
Synthesis merges the ``test_mode`` mux into the reset logic, so the timer sees
a path from ``rst_n`` to almost every flop, and the ``rst_n`` bound covers it.
Run 05 shows what that costs.
