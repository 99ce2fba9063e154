# CLOCK WIRES
# Clock nets are estimated on M5 (19 ohm/um), the layer planned for the tree, rather than
# with the platform's average of 51 ohm/um.
set_wire_rc -clock -layer M5

# SIGNAL WIRES
# The top's long nets are the buses that cross the partitions on M6 (12 ohm/um), between
# channels up to 300 um apart, and the platform's average of 32 ohm/um made repair put
# repeaters over the partitions, with no row within reach of the legalizer (DPL-0036).
set_wire_rc -signal -layer M6
