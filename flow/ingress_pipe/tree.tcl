source $::env(FLOW_ROOT)/flow/lib/gates.tcl
source $::env(FLOW_ROOT)/flow/lib/taps.tcl

# CLOCK GATES
split_clock_gates 32

# SRAMS OFF THE TREE
# The macros' clock pins leave the clock net while the tree is built, so that the builder
# balances the registers alone and puts no macro tree beside them.
set block [ord::get_db_block]
set clock_net [$block findNet core_clk]
set sram_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  if {[$pin getNet] ne $clock_net} {
    error "[$inst getName] is not clocked from the core_clk port net"
  }
  $pin disconnect
  lappend sram_pins $pin
}

# REGISTER TREE
# LVT buffers, the first Vt of the kit list, up to BUFx12 at the root near the west pin.
# Dummy loads are off: with them the builder stops on CKINVDCx5p33 (CTS-0118).
clock_tree_synthesis -root_buf [kit_cell BUFx12] \
  -buf_list [list [kit_cell BUFx4] [kit_cell BUFx8] [kit_cell BUFx12]] \
  -sink_clustering_enable -balance_levels -dont_use_dummy_load
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SRAM TAPS
# The macros are clocked about their 50 ps hold time ahead of the registers' mean, so that
# the write inputs need no hold buffers
set sram_lead 50.0
set mean [mean_clock_arrival core_clk ss]
tap_clock_pins $sram_pins [clock_tree_nets $clock_net core_clk ss] [expr {$mean - $sram_lead}]
estimate_parasitics -placement
foreach pin $sram_pins {
  set latency [clock_arrival_at [sta_pin $pin] core_clk ss]
  puts [format "SRAM clock: %s at %.1f ps, %.1f ps ahead of the registers" \
    [[$pin getInst] getName] $latency [expr {$mean - $latency}]]
}
