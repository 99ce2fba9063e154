source $::env(FLOW_ROOT)/flow/lib/kit.tcl
source $::env(FLOW_ROOT)/flow/$::env(FLOW_BLOCK)/setup.tcl
source $::env(FLOW_ROOT)/flow/lib/stage.tcl
source $::env(FLOW_ROOT)/flow/scripts/scan_keep.tcl

# The base revision's chains, as its database has them
read_db $::env(FLOW_BASE_DB)
write_scan_order $out/$scan_base_order $scan_chains $scan_in_port $scan_out_port
