source $::env(FLOW_ROOT)/flow/lib/kit.tcl
source $::env(FLOW_ROOT)/flow/$::env(FLOW_BLOCK)/setup.tcl
source $::env(FLOW_ROOT)/flow/lib/stage.tcl
source $::env(FLOW_ROOT)/flow/lib/taps.tcl

# One corner per session: with several loaded, write_timing_model gives every view the slow
# clock-to-output. The SDC leaves the driving cell off the clock port when TIMING_VIEW is set,
# because the model would add its delay to every arc.
set corner $::env(FLOW_CORNER)
set stage $::env(FLOW_VIEWS)
open_stage $stage [list $corner]
# Views from the global route take its parasitics: the placement estimate put the routed
# partition's clock latency 244 ps short at SS, the global route 21 ps over (run record R13)
if {$stage eq "6_final"} {
  read_spef $out/6_final.spef
} elseif {$stage eq "5_1_grt"} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# CLOCK LATENCY
# From the clock port to the registers' mean arrival, which the top's tree balances against.
# Before the tree it is zero.
set latency 0.0
if {$::clock_tree_built} {
  set port_arrival [clock_arrival_at [sta::get_port_pin [get_ports core_clk]] core_clk $corner]
  set latency [expr {[mean_clock_arrival core_clk $corner] - $port_arrival}]
}
set views $out/[view_dir]
file mkdir $views
set channel [open $views/$design.$corner.latency w]
puts $channel [format "core_clk %.1f" $latency]
close $channel

write_timing_model -library_name ${design}_$corner $views/$design.$corner.lib
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
