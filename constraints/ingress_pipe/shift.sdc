# CORE CLOCK
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 29 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# SCAN SHIFT MODE
# Every scan flop takes its SI input.
set_case_analysis 1 [get_ports scan_en]
# test_mode = 1 opens every clock gate through its test pin.
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] ports.tcl]
