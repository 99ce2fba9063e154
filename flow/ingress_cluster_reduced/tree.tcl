# SCAN ORDER OF THE BASE
# Global placement stitched the chains by location, with the same lockup latches as the
# base. They now take the base's final order, read from its final database, ahead of the
# trees, so that the stage's repair mends the new links.
source $::env(FLOW_ROOT)/flow/scripts/scan_keep.tcl
stitch_scan_order [read_scan_order $out/$scan_base_order] $scan_in_port $scan_out_port

source $::env(FLOW_ROOT)/flow/ingress_cluster/tree.tcl
