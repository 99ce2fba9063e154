# CORE CLOCK
create_clock -name core_clk -period 952 [get_ports core_clk]
set_clock_uncertainty -setup 29 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# FUNCTIONAL MODE
# Scan shift is off, so every scan flop takes its functional D input.
set_case_analysis 0 [get_ports scan_en]
# test_mode = 0 leaves every clock gate to its functional enable.
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] ports.tcl]
