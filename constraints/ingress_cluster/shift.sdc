# CORE CLOCK
create_clock -name core_clk -period 10000 [get_ports core_clk]
# Forwarded with the ring: ring_out_* are timed against this clock at the east pin.
create_generated_clock -name core_clk_out -source [get_ports core_clk] -divide_by 1 [get_ports core_clk_out]

# PASS-THROUGH CLOCK
create_clock -name pt_clk -period 10000 [get_ports pt_clk]
# Forwarded with the pass-through bus: pt_out_data is timed against this clock at the east pin.
create_generated_clock -name pt_clk_out -source [get_ports pt_clk] -divide_by 1 [get_ports pt_clk_out]

# SHIFT UNCERTAINTY
set_clock_uncertainty -setup 29 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# core_clk and pt_clk are asynchronous, but no path joins them, because the two
# pt_clk chains hold pass-through flops only. No clock group is set, so a path
# that appeared between them would be timed and fail.

# SCAN SHIFT MODE
# Every scan flop takes its SI input.
set_case_analysis 1 [get_ports scan_en]
# test_mode = 1 opens every clock gate through its test pin.
set_case_analysis 1 [get_ports test_mode]

set shift_mode 1
source [file join [file dirname [info script]] ports.tcl]
