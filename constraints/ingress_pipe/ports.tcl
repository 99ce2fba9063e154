# PORT DRIVE AND LOAD
# Timing views are written without a driver on the clock port, because
# write_timing_model would add its delay to every arc of the view.
if {[info exists ::env(TIMING_VIEW)] && $::env(TIMING_VIEW)} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [delete_from_list [all_inputs] [get_ports core_clk]]
} else {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The fakeram macros have a typical view only, so they carry 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# PARSER, SOUTH
set_input_delay {*}$outside -max 400 [get_ports {in_valid in_data*}]   ;# 380 at the top + 20 to the partition pin
set_input_delay {*}$outside -min 0 [get_ports {in_valid in_data*}]
set_output_delay {*}$outside -max 500 [get_ports in_ready]            ;# 475 at the top + 25 from the partition pin
set_output_delay {*}$outside -min 0 [get_ports in_ready]

# PFC, SOUTH
set_output_delay {*}$outside -max 450 [get_ports pfc_*]               ;# 430 at the top + 20 from the partition pin
set_output_delay {*}$outside -min 0 [get_ports pfc_*]

# TRAFFIC MANAGER, NORTH
set_output_delay {*}$outside -max 500 [get_ports {out_valid out_data*}]   ;# 475 at the top + 25 from the partition pin
set_output_delay {*}$outside -min 0 [get_ports {out_valid out_data*}]
set_input_delay {*}$outside -max 540 [get_ports out_ready]            ;# 520 at the top + 20 to the partition pin
set_input_delay {*}$outside -min 0 [get_ports out_ready]

# ARBITER AND CONFIGURATION, NORTH
# The far end is a register in the centre channel, up to 400 um away over two
# partitions. At the repeated M6 rate of 180 ps per 210 um that wire is 343 ps.
set_input_delay {*}$outside -max 420 [get_ports {arb_epoch arb_grant* cfg_valid cfg_write cfg_addr* cfg_wdata*}]   ;# 70 clock-to-Q + 343 wire, rounded up
set_input_delay {*}$outside -min 0 [get_ports {arb_epoch arb_grant* cfg_valid cfg_write cfg_addr* cfg_wdata*}]
set_output_delay {*}$outside -max 380 [get_ports {arb_demand* cfg_rdata*}]   ;# 343 wire + 30 setup, rounded up
set_output_delay {*}$outside -min 0 [get_ports {arb_demand* cfg_rdata*}]

# RESET, WEST
# rst_n comes from a register in the centre channel, like the arbiter's inputs.
set_input_delay {*}$outside -max 420 [get_ports rst_n]                ;# 70 clock-to-Q + 343 wire, rounded up
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# SCAN, WEST
# The chain's neighbour at the top is a lockup latch in the channel west of the
# partition, which passes data from the falling edge on.
set half_period [expr {[get_property [get_clocks core_clk] period] / 2}]
set_input_delay {*}$outside -max [expr {$half_period + 60}] [get_ports scan_in*]   ;# falling edge + 60 channel wire
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 60 [get_ports scan_out*]            ;# 60 channel wire to the latch
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
