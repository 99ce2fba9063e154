source [file join [file dirname [file normalize [info script]]] .. ingress_pipe setup.tcl]

# OUTLINE
# The traffic manager's write block takes a strip of 4% of the cluster's height off its north
# edge, 50 rows (13.5 um), and the partition gives up the same 50 rows. Row B moves down three
# macro grid steps, so the middle band loses 6.48 um and the egress band 7.02 um. West pins
# stay at the base's coordinates, at mid-height of the base's middle band (84 um data macros).
set west_pin_middle [expr {($row_a_bottom + 84.0 + $row_b_bottom) / 2.0}]
set die_height 308.610                    ;# 1,143 rows
set row_b_bottom 190.08                   ;# middle band 65.0 um

# SCAN
# The chains keep the base's final order, which the tree stage stitches from the base's
# final database, so they are not ordered again by clock arrival
set scan_reorder 0
set scan_base_order base_chains.txt       ;# in the build folder
