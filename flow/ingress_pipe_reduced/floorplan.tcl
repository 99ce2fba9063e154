source $::env(FLOW_ROOT)/flow/ingress_pipe/floorplan.tcl

# WEST PINS
# The base's floorplan puts them at mid-height of the middle band, which is lower here. They
# go back to the base's coordinates, so that every pin outside the north edge stays where the
# top and the base's abstract have it. Their shapes are removed first, and the pin placer's
# record of used tracks is cleared (ppl::clear): it keeps every track that a pin took in this
# session, and took the next one for core_clk, 0.048 um off the base's.
foreach port [concat core_clk rst_n scan_en test_mode $scan_pins] {
  foreach bpin [[$block findBTerm $port] getBPins] {
    odb::dbBPin_destroy $bpin
  }
}
ppl::clear
set middle $west_pin_middle
place_pin_at core_clk west $pin_layer_horizontal $middle
place_pin_row {rst_n scan_en test_mode} west $pin_layer_horizontal [expr {$middle - 6.0}] [expr {$middle - 1.5}]
place_pin_row $scan_pins west $pin_layer_horizontal [expr {$middle + 1.5}] [expr {$middle + 9.5}]
