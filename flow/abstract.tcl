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

# CLOCK PIN BEFORE THE TREE
# Before the tree the clock port drives every register, and a view from global placement gave
# core_clk the registers' whole load (1,555.6 fF at SS), which the top's tree then had to
# drive: 680 ps through its last buffer. In this session only, the port gets the root buffer
# that the tree starts from, so that the top sees the pin load of a built tree. The buffer is
# given no delay and no slew, because the top subtracts the view's clock tree path from the
# partition's arcs: with the buffer's 553 ps in it, the top's placement read setup at -604.9 ps
# and hold at -450.8 ps on the partition ports. Every arc of the view stays as without it.
if {!$::clock_tree_built} {
  set block [ord::get_db_block]
  set port [$block findBTerm core_clk]
  set port_net [$port getNet]
  set root [odb::dbInst_create $block [[ord::get_db] findMaster [kit_cell BUFx12]] view_clock_root]
  set tree_net [odb::dbNet_create $block view_clock_root_out]
  foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $tree_net
  }
  [$root findITerm A] connect $port_net
  [$root findITerm Y] connect $tree_net
  lassign [$port getFirstPinLocation] placed x y
  $root setLocation $x $y
  $root setPlacementStatus PLACED
  set_assigned_delay -cell -from [get_pins view_clock_root/A] -to [get_pins view_clock_root/Y] 0
  set_assigned_transition 0 [get_pins view_clock_root/Y]
}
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
