# Clock tree set-up, before the tree builder runs

# Clock wires are estimated on M5, whose resistance is far below the
# platform's 51 ohm/um default, so the builder does not overbuffer the trunk.
set_wire_rc -clock -layer M5
