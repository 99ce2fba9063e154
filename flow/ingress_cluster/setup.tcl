# DESIGN
set design ingress_cluster
set clock_period 952                      ;# ps, 1.05 GHz
set black_boxes {ingress_pipe}
set macros {fakeram_256x128 fakeram_256x64}   ;# inside the partitions, named because their RTL is read too

# FLOORPLAN
# Two rows of partitions around a strip for the top's own logic. The partition pitch is a
# multiple of 0.432 um, where sites (0.054) and M5 tracks (0.048) coincide, so that the
# partitions' pins stay on the top's tracks. The 10 um side margins are too narrow for
# tapped rows and stay plain, like the channels.
set columns 3                             ;# PIPELINES / 2, as the RTL sets it
set partition_width 340.416               ;# ingress_pipe's die
set partition_pitch 352.080               ;# 11.664 um channels
set side_margin 10.0
set die_width [expr {ceil((($columns - 1) * $partition_pitch + $partition_width + 2 * $side_margin) / 0.054) * 0.054}]
set die_height 338.850                    ;# two rows of 126.09 um, the strip and margins
set core_margin 0.540
set strip_height 69.39
set partition_pattern {pipeline\W*([0-9]+)}
set partition_halo 1.0
set macro_halo $partition_halo            ;# the same keep-out, under the name the floorplan check reads
# The grid's keep-out around each partition. At the cell keep-out of 1.0 um the M5 straps
# stopped 0.096 um short of the rail next to each partition row, so four rails of 1,064 um
# had up to 162 um between vias and the cells on them saw drops of up to 281 mV (run record
# R14). At 0.9 um the straps reach those rails.
set partition_grid_halo 0.9
set rail_via_gap 16.2                     ;# um between a rail's vias at most: three M5 strap pitches
set routing_layers M2-M7
set route_adjustment 0.25                 ;# the platform's global-route capacity cut
set clock_spacing_rule 1                  ;# the tree builder's double spacing on clock nets
set route_iterations 0                     ;# the first iteration only: 2 h 41 min on 7 threads, the second about 2 h (run record R08)
set pin_layer_horizontal M4               ;# west and east edges within the strip
set pin_layer_vertical M5                 ;# south and north edges under the adjacent row
set pin_layer_crossing_horizontal M6      ;# west and east edges beside a partition row
set pin_layer_crossing_vertical M7        ;# south and north edges under the far row
set pass_stage_width 30.0                 ;# pass-through stage regions
set pass_stage_offset 100.0               ;# first pass-through stage, in from the west end of the strip
set ring_stage_width 30.0                 ;# ring stage regions at each end of the strip
set driver_band 4.0                       ;# partition pin drivers along the strip's edges

# PLACEMENT
# Timing-driven placement together with the strip's regions stalled at 60% overflow after
# 1,200 iterations on this floorplan. The regions carry the data flow here instead.
set place_density 0.60
set place_timing_driven 0

# SCAN
# Chains 0 to 15 run on core_clk through one partition chain in each column, the rest on
# pt_clk through the pass-through stages.
set scan_chains 18
set scan_core_chains 16
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set scan_lockup_cell DLLx1_ASAP7_75t_R
set scan_reset_ports {core_rst_n pt_rst_n}
