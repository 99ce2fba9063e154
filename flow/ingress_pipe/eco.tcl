# TIMING ECO
# The route leaves nets two to three times longer than placement estimated, so drivers sized
# on the estimate miss slew and setup on the routed wires (run record R12). This round sizes,
# buffers and swaps pins on the routed parasitics, repairs hold, legalizes, and routes the
# changed nets again, with the router's later iterations also mending the violations that
# the route stage left (run record R14).
# With eco_edits 0 the routed database goes on unchanged: the repairs are made at global
# route, and the route stage routes every wire (run record R30)
if {[info exists eco_edits] && !$eco_edits} {
  puts "ECO: no edits"
  return
}
source $::env(FLOW_ROOT)/flow/lib/eco.tcl
eco_read_parasitics $out/5_route.spef
eco_report "routed"
set before [eco_snapshot]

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

# LEGALIZATION
# Only new and resized cells move. Free, the legalizer moved 1,738 routed cells to make room
# for the ECO's 1,106, and the router then could not mend their neighbourhoods (run record R28).
set block [ord::get_db_block]
set locked {}
dict for {name state} $before {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [$inst getPlacementStatus] eq "PLACED" && [[$inst getMaster] getName] eq [lindex $state 0]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
eco_report "legalized"
puts "ECO: [eco_changes $before]"

# ROUTE
# Every signal wire is removed, the whole block is routed globally afresh, and then in
# detail. With only the changed nets' wires removed, the router stood at 13,613 violations
# after 15 iterations; on the incremental global route's guides the changed nets took
# congested paths and setup fell from -144.2 to -1,254.3 ps (run record R28).
set nets {}
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    lappend nets [$net getName]
  }
}
eco_route [lsort -unique [concat $nets [eco_changed_nets $before]]] $routing_layers $eco_route_iterations \
  $reports/eco_drc.rpt fresh
check_antennas -report_file $reports/eco_antennas.txt
