# TIMING ECO
# The route leaves nets two to three times longer than placement estimated, so drivers sized
# on the estimate miss slew and setup on the routed wires (run record R12). This round sizes,
# buffers and swaps pins on the routed parasitics, repairs hold, legalizes, and routes the
# changed nets again, with the router's later iterations also mending the violations that
# the route stage left (run record R14).
source $::env(FLOW_ROOT)/flow/lib/eco.tcl
eco_read_parasitics $out/5_route.spef
eco_report "routed"
set before [eco_snapshot]
global_route -start_incremental

# Slew and capacitance, with the case values of scan_en and test_mode lifted as in the
# earlier repairs, so that the test nets are mended too
set held {}
foreach port [all_inputs] {
  set value [sta::pin_case_logic_value [sta::get_port_pin $port]]
  if {$value in {0 1}} {
    dict set held [get_full_name $port] $value
    unset_case_analysis $port
  }
}
repair_design
dict for {port value} $held {
  set_case_analysis $value [get_ports $port]
}
eco_report "after repair_design"

if {$eco_setup} {
  source $::env(FLOW_ROOT)/flow/lib/repair.tcl
  repair_setup_on_arrivals $setup_corner -sequence $eco_setup_sequence -repair_tns $eco_setup_endpoints_pct \
    -max_passes $eco_setup_passes -verbose
  eco_report "after setup repair"
}
# Hold with the kit's delay cells freed, as in the tree stage
if {$eco_hold} {
  set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
  unset_dont_use $delay_cells
  repair_timing -hold -verbose
  set_dont_use $delay_cells
  eco_report "after hold repair"
}

detailed_placement
check_placement -verbose
eco_report "legalized"
puts "ECO: [eco_changes $before]"
eco_route [eco_changed_nets $before] $routing_layers $eco_route_iterations $reports/eco_drc.rpt
check_antennas -report_file $reports/eco_antennas.txt
