# DESIGN
set design ingress_pipe
set clock_period 952                      ;# ps, 1.05 GHz
set black_boxes {}
set macros {fakeram_256x128 fakeram_256x64}

# FLOORPLAN
set die_width 143.208                     ;# 2,652 sites
set die_height 322.110                    ;# 1,193 rows
set core_margin 0.540                     ;# 10 sites, 2 rows
set channel_width 20.0                    ;# logic channel between facing banks
set row_a_bottom 41.04                    ;# macro row A above a 40 um ingress band
set row_b_bottom 196.56                   ;# macro row B above a 71.5 um middle band
set macro_halo 1.0
set rail_via_gap 16.2                     ;# um between a rail's vias at most: three M5 strap pitches
set routing_layers M2-M5                  ;# M1 holds cell pins and rails only
set clock_routing_layers M4-M5            ;# clock nets on the wider layers, run record R07
set route_adjustment 0.10                 ;# global-route capacity cut, see run record R04
set route_congestion_iterations 50       ;# single nets took zero-capacity edges over the macros after 10, run record R18
set clock_spacing_rule 0                  ;# clock nets at plain spacing, see run record R04
set setup_corner ss
set cts_repair_setup 1                    ;# setup repair after the tree, on its arrivals, run record R18
set cts_repair_setup_pct 100
set grt_repair_design 1                   ;# slew and setup repair on the global route, with the changed nets routed again, run record R24
set grt_repair_setup 1
set grt_repair_setup_pct 100
set grt_repair_hold 1                     ;# hold repair on the global route, with the kit's delay cells
set grt_hold_margin 10                    ;# ps, as after the tree
set route_fresh_global 1                  ;# global route afresh ahead of the detailed route, run record R30
set route_iterations 4                    ;# last router iteration (from 0): its wires give the ECO its parasitics, and the ECO routes every wire again; 925 violations after 4, 145 after 15, run records R24 and R28
set eco_edits 1                           ;# the global route's repair left setup at SS at -341.2 ps on the routed wires, the ECO's on them -171.8 ps with hold met, run record R30
set eco_setup 1                           ;# timing ECO on the routed database, run record R14
set eco_setup_sequence sizeup,swap,buffer
set eco_setup_endpoints_pct 2              ;# the worst 2% of the failing endpoints
set eco_setup_passes 10                    ;# repair passes for each of them
set eco_hold 1                            ;# hold repair on the routed wires, with the kit's delay cells, run record R15
set eco_route_iterations 15               ;# the router's last iteration in the ECO (from 0)
set pin_layer_horizontal M4               ;# west and east edges
set pin_layer_vertical M5                 ;# south and north edges

# Bank and slice come from the hierarchical instance name of each macro
set data_macro_pattern {bank\W*([01]).*slice\W*([0-3])}
set link_macro_pattern {bank\W*([01])}
set slice_bits 128                        ;# in_data and out_data bits stored by each data slice

# PLACEMENT
set place_density 0.40                   ;# four routing layers: the platform's 0.60 packed the middle past M2-M5, run record R07
set place_timing_driven 1
set scan_chains 8
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set scan_band_macro fakeram_256x128       ;# no chain crosses a row of these
set scan_strip_width 5.0                  ;# um, vertical strips of a chain within its band
set scan_reorder 1                         ;# chains ordered again by clock arrival once the tree is built, run record R15
set scan_order_window 32
set scan_order_weight 1.0                  ;# um for each ps of lateness
set scan_order_lead 0.0
