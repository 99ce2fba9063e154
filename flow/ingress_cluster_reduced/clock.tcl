source $::env(FLOW_ROOT)/flow/ingress_cluster/clock.tcl
