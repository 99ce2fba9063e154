source $::env(FLOW_ROOT)/flow/lib/kit.tcl
source $::env(FLOW_ROOT)/flow/$::env(FLOW_BLOCK)/setup.tcl
source $::env(FLOW_ROOT)/flow/lib/stage.tcl
source $::env(FLOW_ROOT)/flow/lib/checks.tcl
open_stage 5_route

# BLOCK EDITS
# Each block's own ECO on the routed database, ahead of fill and extraction
source $::env(FLOW_ROOT)/flow/$::env(FLOW_BLOCK)/eco.tcl

save_stage 5_2_eco
