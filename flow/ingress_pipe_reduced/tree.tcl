# SCAN ORDER OF THE BASE
# Global placement stitched the chains in the base's final order, read from its final
# database, so that the placer saw their links. Placement and its repair may have put
# buffers into them; each chain must still trace element by element in that order.
source $::env(FLOW_ROOT)/flow/scripts/scan_keep.tcl
dict for {chain elements} [read_scan_order $out/$scan_base_order] {
  if {[scan_chain_elements $scan_in_port $scan_out_port $chain] ne $elements} {
    error "scan: chain $chain does not trace in the base's order"
  }
}
puts "Scan: every chain traces in the base's order"

source $::env(FLOW_ROOT)/flow/ingress_pipe/tree.tcl
