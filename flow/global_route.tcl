source $::env(FLOW_ROOT)/flow/lib/kit.tcl
source $::env(FLOW_ROOT)/flow/$::env(FLOW_BLOCK)/setup.tcl
source $::env(FLOW_ROOT)/flow/lib/stage.tcl
source $::env(FLOW_ROOT)/flow/lib/checks.tcl
open_stage 4_cts

# GLOBAL ROUTE
set_routing_layers -signal $routing_layers
set_global_routing_layer_adjustment $routing_layers $route_adjustment
global_route -congestion_report_file $reports/grt_congestion.rpt -verbose

# REPAIR ON ROUTED PARASITICS
# Estimates from the global route replace those from placement. Each repair is legalized
# and its nets routed again incrementally. Setup repair works on the worst endpoints only
# (-repair_tns 0), since a move takes seconds at this size.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0 -repair_tns 0 -skip_gate_cloning -verbose
repair_timing -hold -hold_margin 10 -max_buffer_percent 10 -verbose
detailed_placement
global_route -end_incremental -congestion_report_file $reports/grt_congestion_incremental.rpt

# REPORTS
estimate_parasitics -global_routing
report_stage_timing grt
report_cells grt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/grt_electrical.txt
save_stage 5_1_grt
