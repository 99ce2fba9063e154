source $::env(FLOW_ROOT)/flow/ingress_pipe/clock.tcl
