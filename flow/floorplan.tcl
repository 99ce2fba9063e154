source $::env(FLOW_ROOT)/flow/lib/kit.tcl
source $::env(FLOW_ROOT)/flow/$::env(FLOW_BLOCK)/setup.tcl
source $::env(FLOW_ROOT)/flow/lib/stage.tcl
source $::env(FLOW_ROOT)/flow/lib/checks.tcl

# NETLIST
read_physical_views
read_verilog $out/1_synth.v
link_design $design

# DIE, ROWS AND TRACKS
# A margin of two rows keeps the outer rails and their vias inside the die
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]] \
  -site $kit_site
source $kit_dir/openRoad/make_tracks.tcl

# MACROS, TAPS, PINS AND GRID
source $::env(FLOW_ROOT)/flow/$::env(FLOW_BLOCK)/floorplan.tcl

# CHECKS
check_macros
check_supplies
check_rail_vias $rail_via_gap
check_unplaced_pins

save_stage 2_floorplan
