# Clock wires
#
# The platform estimates clock wires at 51 ohm/um, while the tree is routed
# on M4 to M6. M5's resistance is the closer figure for sizing the tree.
set_wire_rc -clock -layer M5
