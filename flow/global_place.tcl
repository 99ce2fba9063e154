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

# SCAN ORDER OF THE BASE
# A partition that keeps another database's chain order (the reduced outline's, which keeps
# the base's) is stitched in that order here, ahead of placement, so that the placer sees
# the links it will have. Stitched after placement, by the tree stage, the base's order left
# 150,000 um of scan links against 101,700 um in the base, and the global route overflowed.
set scan_order_kept [expr {$scan_chains && $design ne "ingress_cluster" && [info exists scan_base_order]}]
if {$scan_order_kept} {
  source $::env(FLOW_ROOT)/flow/scripts/scan_keep.tcl
  stitch_scan_order [read_scan_order $out/$scan_base_order] $scan_in_port $scan_out_port
}

# TIE CELLS
# Synthesis leaves one tie cell of each kind for the whole block. Each load gets its own.
repair_tie_fanout [lindex [get_lib_pins */[kit_cell TIELOx1]/L] 0]
repair_tie_fanout [lindex [get_lib_pins */[kit_cell TIEHIx1]/H] 0]

# REGIONS
# A block's floorplan may hold cells in regions. The placer's own region support diverged
# on the partition's channel regions (GPL-0307 in slice2_channel, run record R16), and the
# detailed placer finds no legal site for the cells of a region (DPL-0017). So the regions
# are read and removed here, the block is placed without them, and each of their cells
# that lies outside its region is moved to the nearest point inside it before
# legalization.
set block [ord::get_db_block]
set fences {}
foreach group [$block getGroups] {
  set region [$group getRegion]
  set box [lindex [$region getBoundaries] 0]
  set members [$group getInsts]
  lappend fences [list [$group getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] $members]
  foreach inst $members {
    $group removeInst $inst
  }
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# GLOBAL PLACEMENT
# One timing-driven pass, at 20% overflow. Each pass rebuffers the whole netlist: a second
# one at 63% gained about 80 ps on the partition but took four more minutes, which would
# push CI's run of this stage past its budget.
set place_options [list -density $place_density]
if {[info exists place_overflow]} {
  lappend place_options -overflow $place_overflow
}
if {$place_timing_driven} {
  global_placement -timing_driven -timing_driven_net_reweight_overflow 20 {*}$place_options
} else {
  global_placement {*}$place_options
}

foreach fence $fences {
  lassign $fence name x0 y0 x1 y1 members
  set moved 0
  foreach inst $members {
    set master [$inst getMaster]
    lassign [$inst getLocation] x y
    set inside_x [expr {min(max($x, $x0), $x1 - [$master getWidth])}]
    set inside_y [expr {min(max($y, $y0), $y1 - [$master getHeight])}]
    if {$inside_x != $x || $inside_y != $y} {
      $inst setLocation $inside_x $inside_y
      incr moved
    }
  }
  puts "Region $name: $moved of [llength $members] cells moved inside"
}

# SCAN CHAINS
if {$scan_chains && $design eq "ingress_cluster"} {
  stitch_top_scan_chains core_clk pt_clk
} elseif {$scan_order_kept} {
  puts "Scan: the chains keep the order stitched before placement"
} elseif {$scan_chains && [info exists scan_band_macro]} {
  stitch_scan_chains_by_band $scan_chains $scan_in_port $scan_out_port [macro_row_spans $scan_band_macro] $scan_strip_width
} elseif {$scan_chains} {
  stitch_scan_chains $scan_chains $scan_in_port $scan_out_port
}

# CHECKS
estimate_parasitics -placement
check_constrained
save_stage 3_1_gplace
