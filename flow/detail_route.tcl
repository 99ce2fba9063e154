source $::env(FLOW_ROOT)/flow/lib/kit.tcl
source $::env(FLOW_ROOT)/flow/$::env(FLOW_BLOCK)/setup.tcl
source $::env(FLOW_ROOT)/flow/lib/stage.tcl
source $::env(FLOW_ROOT)/flow/lib/checks.tcl
open_stage 5_1_grt

# DETAILED ROUTE
if {![grt::have_routes]} {
  error "5_1_grt.odb holds no global route"
}
# A block's setup may route it globally afresh first (route_fresh_global): after the repairs
# of the global route stage, the incremental router's guides took changed nets through
# congested gcells, and a fresh route gave 38.7 ps more setup slack (run record R30)
if {[info exists route_fresh_global] && $route_fresh_global} {
  fresh_global_route route
}
# A block's setup may set the router's last iteration (route_iterations, counted from 0),
# so that a first pass reaches extraction, GDS and sign-off with the violations it leaves.
set_routing_layers -signal $routing_layers
set iterations {}
if {[info exists route_iterations]} {
  set iterations [list -droute_end_iter $route_iterations]
}
detailed_route -output_drc $reports/route_drc.rpt -drc_report_iter_step 5 -verbose 1 {*}$iterations
check_antennas -report_file $reports/route_antennas.txt

# REPORTS
# The placement estimate still stands in for the wires here. Extracted parasitics come in
# the final stage.
save_stage 5_route
