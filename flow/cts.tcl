source $::env(FLOW_ROOT)/flow/lib/kit.tcl
source $::env(FLOW_ROOT)/flow/$::env(FLOW_BLOCK)/setup.tcl
source $::env(FLOW_ROOT)/flow/lib/stage.tcl
source $::env(FLOW_ROOT)/flow/lib/checks.tcl
open_stage 3_place

# CLOCK TREES
# Each block builds its own trees, since their shape follows its floorplan
estimate_parasitics -placement
source $::env(FLOW_ROOT)/flow/$::env(FLOW_BLOCK)/tree.tcl
set_propagated_clock [all_clocks]

# PORT BUDGETS AFTER THE TREE
# The port delays count from the mean clock arrival of the block's registers, which only
# now exists. The constraints are read again with the tree marked as built.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
if {[info exists clock_wire_limit]} {
  repair_clock_nets -max_wire_length $clock_wire_limit
} else {
  repair_clock_nets
}
repair_design
detailed_placement

# Block steps that read slack on the repaired nets, such as gates moved along the tree.
# The port budgets count from the mean of the tree as these steps leave it, so the
# constraints are read again: read before the ingress gates moved, they left every input
# about 80 ps late to the repairs below (run record R26).
if {[llength [info procs tree_after_repair]]} {
  estimate_parasitics -placement
  tree_after_repair
  read_constraints
  estimate_parasitics -placement
}

# SCAN ORDER BY CLOCK ARRIVAL
# Once every clock pin has its final tree net, since the order reads their arrivals, and
# ahead of hold repair, which then sees the new links; the new links are repaired for slew
# and capacitance (run record R15)
if {[info exists scan_reorder] && $scan_reorder} {
  source $::env(FLOW_ROOT)/flow/scripts/scan_order.tcl
  estimate_parasitics -placement
  restitch_scan_by_clock $scan_chains $scan_in_port $scan_out_port core_clk ff \
    $scan_order_window $scan_order_weight $scan_order_lead
  estimate_parasitics -placement
  repair_design
  detailed_placement
}

# SETUP REPAIR
# On the tree's arrivals held as ideal latencies (flow/lib/repair.tcl), since with the
# propagated tree each move took about 8 s (run record R18)
if {[info exists cts_repair_setup] && $cts_repair_setup} {
  source $::env(FLOW_ROOT)/flow/lib/repair.tcl
  estimate_parasitics -placement
  repair_setup_on_arrivals $setup_corner -skip_pin_swap -repair_tns $cts_repair_setup_pct -verbose
  detailed_placement
}

# HOLD REPAIR
# With a margin for the flat analysis, which reads a block's hold a few ps worse than the
# block alone.
# Most hold misses are scan paths between flops on different branches. A few were left at
# -90 ps while 5,500 buffers went in, so the repair may stop on its buffer limit (RSZ-0060)
# and the stage goes on with what it reached.
# The kit's delay cells (HB1xp67 to HB4xp67), which the kit list bars with every *xp* cell,
# are free here: one HB4xp67 gives about as much delay as three BUFx2 at about half their
# area, and each cell fewer is a net fewer for the router (run record R15).
set hold_margin 10
set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
unset_dont_use $delay_cells
estimate_parasitics -placement
if {[catch {repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 20 -verbose} message]} {
  puts "WARNING: hold repair stopped: $message"
}
set_dont_use $delay_cells
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_supplies

# REPORTS
estimate_parasitics -placement
report_stage_timing cts
report_cells cts
report_clock_skew -digits 1 > $reports/cts_skew.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_electrical.txt
check_constrained
save_stage 4_cts
