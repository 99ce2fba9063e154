# DESIGN
set design ingress_cluster
set clock_period 952                      ;# ps, 1.05 GHz
set black_boxes {ingress_pipe}
set macros {fakeram_256x128 fakeram_256x64}   ;# inside the partitions, named because their RTL is read too

# FLOORPLAN
# One row of partitions, all in orientation N, with the top's logic in the channels between
# them. Partition origins lie on multiples of 0.432 um in x, where sites (0.054) and M5
# tracks (0.048) coincide, and of 2.16 um in y, where rows (0.27) and M4 tracks (0.048)
# coincide, so that the partitions' pins stay on the top's tracks.
set pipelines 6
set partition_pattern {pipeline\W*([0-9]+)}
set partition_width 143.208               ;# ingress_pipe's die
set partition_height 322.110
set margin 6.48                           ;# south and north, plain
set core_margin 0.540

# Channels from the west edge to the east edge, with the units that each holds. A plain
# channel holds no cell. The edge channels are counted from the die's edge.
set channels {
  {15.12  ring_west}
  {6.048  plain}
  {15.12  pass_first}
  {36.288 centre}
  {15.12  pass_second}
  {6.048  plain}
  {15.12  ring_east}
}

# The west half is laid out on the 0.432 um grid and mirrored, so that the two
# pass-through stages and the partitions' clock pins stand at equal distances from the
# centre channel.
set partition_x {}
set x 0.0
for {set index 0} {$index < $pipelines / 2} {incr index} {
  set x [expr {round(($x + [lindex $channels $index 0]) / 0.432) * 0.432}]
  lappend partition_x $x
  set x [expr {$x + $partition_width}]
}
set centre_width [expr {round(($x + [lindex $channels [expr {$pipelines / 2}] 0]) / 0.432) * 0.432 - $x}]
set die_width [expr {2 * $x + $centre_width}]
for {set index [expr {$pipelines / 2 - 1}]} {$index >= 0} {incr index -1} {
  lappend partition_x [expr {$die_width - $partition_width - [lindex $partition_x $index]}]
}
set die_height [expr {2 * $margin + $partition_height}]

# Every horizontal bus of the top runs on M6 over the partitions, in a band under their
# north edge that the M6 straps cross at a wider pitch. West and east pins stay in the
# lower 90% of the edge, which the reduced outline keeps.
set bus_band 135.0                        ;# um, down from the partitions' north edge
set band_strap_pitch 27.0                 ;# M6 straps in the band, every fifth of the 5.4 um pitch
set pin_fraction 0.9
set partition_halo 1.0
set macro_halo $partition_halo            ;# the same keep-out, under the name the floorplan check reads
# The grid's keep-out around each partition. At the cell keep-out of 1.0 um the M5 straps
# stopped 0.096 um short of the rail next to each partition, which then had vias only at its
# far end (run record R14). At 0.9 um the straps reach those rails.
set partition_grid_halo 0.9
set rail_via_gap 16.2                     ;# um between a rail's vias at most: three M5 strap pitches
set row_min_width 8.0                     ;# tapcell removes narrower rows
set routing_layers M2-M7
set route_adjustment 0.25                 ;# the platform's global-route capacity cut
# The global router keeps half of M6 over a macro's M5 obstruction for vias, which never
# reach a partition here. It routes against a copy of the abstract whose M5 obstruction is
# left to the floorplan's own (run record R23).
set route_view_open_layers M5
# Slew and capacitance are repaired on placement parasitics ahead of the global route. On the
# one-row floorplan the route overflowed on M6 over the partitions, and the repair on its
# parasitics made no line of progress in five minutes on 32,489 nets (run record R19).
set grt_repair_design 0
# Clock nets at plain spacing. On the one-row floorplan the global route overflowed, and
# the router then dropped the tree builder's double spacing one clock net at a time, with
# ten more iterations of about three minutes after each (GRT-0273).
set clock_spacing_rule 0
# Clock nets on M4 to M7, nearer the tree stage's M5 estimate. On M2 to M7 the top's registers
# arrived 52 ps later at global route than that estimate at SS, and 44 ps later on M4 to M7
# (run record R29, runs B and C).
set clock_routing_layers M4-M7
set route_iterations 0                    ;# the first iteration only: 2 h 41 min on 7 threads, the second about 2 h (run record R08)
set eco_hold_margin 5                     ;# ps, a margin for flat timing across the partitions' boundary
set eco_route_iterations 0                ;# as the route stage
set pin_layer_edge M4                     ;# resets, strap and scan on the west and east edges
set pin_layer_bus M6                      ;# clocks, ring and pass-through on the west and east edges
set driver_band 8.0                       ;# partition pin drivers, under the partitions' north edge

# PLACEMENT
# Timing-driven placement together with the regions stalled at 60% overflow after 1,200
# iterations on the first floorplan. The regions carry the data flow here instead.
set place_density 0.60
set place_timing_driven 0
set place_congestion_iterations 5        ;# the estimate after placement; the global route stage runs 10

# SCAN
# Chains 0 to 15 run on core_clk, each through one chain of three partitions, the rest on
# pt_clk through the pass-through stages.
set scan_chains 18
set scan_core_chains 16
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set scan_lockup_cell DLLx1_ASAP7_75t_R
set scan_reset_ports {core_rst_n pt_rst_n}
