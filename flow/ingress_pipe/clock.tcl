# CLOCK WIRES
# Clock nets are estimated on M5 (19 ohm/um), the layer planned for the tree, rather than
# with the platform's average of 51 ohm/um.
set_wire_rc -clock -layer M5
