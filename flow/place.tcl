source $::env(FLOW_ROOT)/flow/lib/kit.tcl
source $::env(FLOW_ROOT)/flow/$::env(FLOW_BLOCK)/setup.tcl
source $::env(FLOW_ROOT)/flow/lib/stage.tcl
source $::env(FLOW_ROOT)/flow/lib/checks.tcl
open_stage 3_1_gplace

# PORT BUFFERS AND ELECTRICAL REPAIR
# The functional SDC holds scan_en and test_mode by case analysis, which hides their loads
# from repair, and scan_en alone drives every scan flop. Case values are lifted for
# repair_design so that such ports get buffer trees, and then set again.
buffer_ports
set held {}
foreach port [all_inputs] {
  set value [sta::pin_case_logic_value [sta::get_port_pin $port]]
  if {$value in {0 1}} {
    dict set held [get_full_name $port] $value
    unset_case_analysis $port
  }
}
estimate_parasitics -placement
repair_design
dict for {port value} $held {
  set_case_analysis $value [get_ports $port]
}

# SETUP REPAIR
# On ideal clocks, ahead of the tree. On the partition of run record R16 one pass took
# the worst path from -392 to -131 ps and the failing endpoints from 4,274 to 638, in
# about 3,300 moves and 10 minutes, mostly by sizing and threshold swaps.
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap

# DETAILED PLACEMENT
if {[info exists place_max_displacement]} {
  detailed_placement -max_displacement $place_max_displacement
} else {
  detailed_placement
}
optimize_mirroring
check_placement -verbose
global_connect
check_supplies

# REPORTS
estimate_parasitics -placement
report_stage_timing place
report_cells place
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.txt

save_stage 3_place

# CONGESTION
# An estimate only: the stage database above was saved before this global route. A block's
# setup may cut the router's extra iterations (place_congestion_iterations): on the top's
# one-row floorplan each took about a minute, and the stage's 50 would have doubled its time.
set_routing_layers -signal $routing_layers
set congestion_iterations [expr {[info exists place_congestion_iterations] ? $place_congestion_iterations : 50}]
utl::teeFileBegin $reports/place_congestion.txt
global_route -allow_congestion -verbose -congestion_iterations $congestion_iterations
utl::teeFileEnd
