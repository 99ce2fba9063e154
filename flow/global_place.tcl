source $::env(FLOW_ROOT)/flow/lib/kit.tcl
source $::env(FLOW_ROOT)/flow/$::env(FLOW_BLOCK)/setup.tcl
source $::env(FLOW_ROOT)/flow/lib/stage.tcl
source $::env(FLOW_ROOT)/flow/lib/checks.tcl
source $::env(FLOW_ROOT)/flow/scripts/scan.tcl

read_db $out/2_floorplan.odb
read_corners
read_checked_constraints
set_dont_use $kit_dont_use

# SCAN FLOPS
# Swapped ahead of placement so that the placer sees their real size
if {$scan_chains && $design eq "ingress_cluster"} {
  source $::env(FLOW_ROOT)/flow/scripts/scan_top.tcl
  swap_top_scan_flops $scan_enable_port
} elseif {$scan_chains} {
  swap_scan_flops $scan_enable_port
}

# TIE CELLS
# Synthesis leaves one tie cell of each kind for the whole block. Each load gets its own.
repair_tie_fanout [lindex [get_lib_pins */[kit_cell TIELOx1]/L] 0]
repair_tie_fanout [lindex [get_lib_pins */[kit_cell TIEHIx1]/H] 0]

# GLOBAL PLACEMENT
# One timing-driven pass, at 20% overflow. Each pass rebuffers the whole netlist: a second
# one at 63% gained about 80 ps on the partition but took four more minutes, which would
# push CI's run of this stage past its budget.
if {$place_timing_driven} {
  global_placement -timing_driven -timing_driven_net_reweight_overflow 20 -density $place_density
} else {
  global_placement -density $place_density
}

# Regions guide global placement only. The detailed placer finds no legal site for the
# cells of a region (DPL-0017), so the regions go once their cells are in them.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  foreach inst [$group getInsts] {
    $group removeInst $inst
  }
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# SCAN CHAINS
if {$scan_chains && $design eq "ingress_cluster"} {
  stitch_top_scan_chains core_clk pt_clk
} elseif {$scan_chains} {
  stitch_scan_chains $scan_chains $scan_in_port $scan_out_port
}

# CHECKS
estimate_parasitics -placement
check_constrained
save_stage 3_1_gplace
