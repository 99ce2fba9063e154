# SCAN ORDER OF THE BASE
# Global placement stitched the chains by band, as in the base. They now take the base's
# final order, read from its final database, ahead of the tree; the stage's repair then
# mends the new links and its hold repair runs on them.
source $::env(FLOW_ROOT)/flow/scripts/scan_keep.tcl
stitch_scan_order [read_scan_order $out/$scan_base_order] $scan_in_port $scan_out_port

source $::env(FLOW_ROOT)/flow/ingress_pipe/tree.tcl
