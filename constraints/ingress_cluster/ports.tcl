# PORT DRIVE AND LOAD
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set pt_outside [at_mean_arrival pt_clk]

# The specification times the ring and pass-through inputs at the pins in func mode
# only. Shift times them from the mean clock arrival, as every other port.
if {$shift_mode} {
  set ring_outside $core_outside
  set pass_outside $pt_outside
} else {
  set ring_outside {-clock core_clk}
  set pass_outside {-clock pt_clk}
}

# PARSER, SOUTH
set_input_delay {*}$core_outside -max 380 [get_ports {in_valid* in_data*}]
set_input_delay {*}$core_outside -min 0 [get_ports {in_valid* in_data*}]
set_output_delay {*}$core_outside -max 475 [get_ports in_ready*]
set_output_delay {*}$core_outside -min 0 [get_ports in_ready*]

# PFC, SOUTH
set_output_delay {*}$core_outside -max 430 [get_ports pfc_*]
set_output_delay {*}$core_outside -min 0 [get_ports pfc_*]

# TRAFFIC MANAGER, NORTH
set_output_delay {*}$core_outside -max 475 [get_ports {out_valid* out_data*}]
set_output_delay {*}$core_outside -min 0 [get_ports {out_valid* out_data*}]
set_input_delay {*}$core_outside -max 520 [get_ports out_ready*]
set_input_delay {*}$core_outside -min 0 [get_ports out_ready*]

# CONFIGURATION RING, WEST IN AND EAST OUT
# Timed at the pins. The neighbour launches with core_clk as it is at our west
# pin and captures ring_out_* with core_clk_out as it leaves the east pin.
set_input_delay {*}$ring_outside -max 400 [get_ports ring_in_*]
set_input_delay {*}$ring_outside -min 0 [get_ports ring_in_*]
set_output_delay -clock core_clk_out -max 400 [get_ports ring_out_*]
set_output_delay -clock core_clk_out -min 0 [get_ports ring_out_*]

# PASS-THROUGH, WEST IN AND EAST OUT
set_input_delay {*}$pass_outside -max 410 [get_ports pt_in_data*]
set_input_delay {*}$pass_outside -min 0 [get_ports pt_in_data*]
set_output_delay -clock pt_clk_out -max 410 [get_ports pt_out_data*]
set_output_delay -clock pt_clk_out -min 0 [get_ports pt_out_data*]

# SCAN, WEST IN AND EAST OUT
# Chains 0 to 15 shift on core_clk, 16 and 17 on pt_clk. Each port has a fifth
# of the period, which is the 2.0 ns budget at the 10 ns shift clock.
set scan_budget [expr {[get_property [get_clocks core_clk] period] / 5}]
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core_outside -max $scan_budget [get_ports $core_scan_in]
set_input_delay {*}$core_outside -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core_outside -max $scan_budget [get_ports $core_scan_out]
set_output_delay {*}$core_outside -min 0 [get_ports $core_scan_out]
set scan_budget [expr {[get_property [get_clocks pt_clk] period] / 5}]
set_input_delay {*}$pt_outside -max $scan_budget [get_ports {scan_in[16] scan_in[17]}]
set_input_delay {*}$pt_outside -min 0 [get_ports {scan_in[16] scan_in[17]}]
set_output_delay {*}$pt_outside -max $scan_budget [get_ports {scan_out[16] scan_out[17]}]
set_output_delay {*}$pt_outside -min 0 [get_ports {scan_out[16] scan_out[17]}]

# RESETS AND STRAP
# Each of these inputs is referred to the clock of the register it enters, with
# no external delay. Without it the bounds below start from an unclocked port,
# and the timer lists the first synchronizer stages as unconstrained endpoints.
set_input_delay -clock core_clk 0 [get_ports {core_rst_n cluster_id*}]
set_input_delay -clock pt_clk 0 [get_ports pt_rst_n]
# core_rst_n and pt_rst_n are asynchronous and enter two-flop synchronizers in
# their own domains. A bound of one pass-through period keeps their wires short.
set_max_delay 909 -ignore_clock_latency -from [get_ports {core_rst_n pt_rst_n}]
# An asynchronous reset has no hold relation to either clock.
set_false_path -hold -from [get_ports {core_rst_n pt_rst_n}]
# cluster_id is a strap, settled long before the core reset ends. It is
# registered beside the ring's address compare and gets the same bound.
set_max_delay 909 -ignore_clock_latency -from [get_ports cluster_id*]
# A strap does not change while the clocks run, so it has no hold relation.
set_false_path -hold -from [get_ports cluster_id*]

# FORWARDED CLOCKS
# core_clk_out and pt_clk_out get an output delay against their source clocks
# so that neither port is an endpoint without a check. The timer does not time
# a clock network as data, so this adds no path. The forwarded clocks are
# judged through ring_out_* and pt_out_data, which are timed against them.
set_output_delay -clock core_clk 0 [get_ports core_clk_out]
set_output_delay -clock pt_clk 0 [get_ports pt_clk_out]
