source [file join [file dirname [file normalize [info script]]] .. ingress_cluster setup.tcl]

# OUTLINE
# The traffic manager's write block takes a strip of 4% of the die's height (13.4 um) off the
# north edge: 50 rows (13.5 um) go, all from the partitions, and the plain margins stay. West
# and east pins keep the base's coordinates, which the base's rules set from its partition
# height.
set base_pin_middle [expr {($margin + ($margin + $partition_height)) / 2.0}]
set base_band_low [expr {$margin + $partition_height - $bus_band}]
set base_edge_high [expr {$pin_fraction * $die_height}]
set partition_height 308.610              ;# ingress_pipe's reduced die
set die_height [expr {2 * $margin + $partition_height}]

# SCAN
set scan_base_order base_chains.txt       ;# in the build folder

# PLACEMENT
# The top's cells sit in the channels and margins, about 1% of the core. The base's global
# placement diverged at 24% overflow and went back to that snapshot; the reduced top's ran on
# to 34% and then stopped on an invalid step (GPL-0305). It ends at 35% instead, and the
# regions and the detailed placer legalize from there, as on the base.
set place_overflow 0.35
# The place stage's repair put one buffer beyond the legalizer's default reach of 500 sites
# and 100 rows (DPL-0036). The reach, given in um, is opened to the whole die, so that the
# legalizer takes such a buffer to the nearest free row.
set place_max_displacement {1400 100}
