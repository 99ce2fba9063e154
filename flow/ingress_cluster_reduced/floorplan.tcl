source $::env(FLOW_ROOT)/flow/ingress_cluster/floorplan.tcl

# WEST AND EAST PINS
# The base's floorplan puts them at the partitions' mid-height and in the bus band, both lower
# here. They go back to the base's coordinates, which lie within the reduced bus band and
# under the reduced die's north edge. Their shapes are removed first, and the pin placer's
# record of used tracks is cleared (ppl::clear): it keeps every track that a pin took in this
# session and would move a pin to the next free one.
foreach bterm [$block getBTerms] {
  if {[regexp {^(in_|pfc_|out_)} [$bterm getName]] || [$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
}
ppl::clear
set middle $base_pin_middle
place_pin_at core_clk west $pin_layer_bus $middle
place_pin_at pt_clk west $pin_layer_bus [expr {$middle + 2.0}]
place_pin_row [ports_in_order core_rst_n pt_rst_n cluster_id scan_en test_mode scan_in] west \
  $pin_layer_edge [expr {$middle - 16.0}] [expr {$middle - 2.0}]
place_pin_row [ports_in_order ring_in_valid ring_in_data pt_in_data] west $pin_layer_bus $base_band_low $base_edge_high

place_pin_at core_clk_out east $pin_layer_bus $middle
place_pin_at pt_clk_out east $pin_layer_bus [expr {$middle + 2.0}]
place_pin_row [ports_in_order scan_out] east $pin_layer_edge [expr {$middle - 16.0}] [expr {$middle - 2.0}]
place_pin_row [ports_in_order ring_out_valid ring_out_data pt_out_data] east $pin_layer_bus $base_band_low $base_edge_high
