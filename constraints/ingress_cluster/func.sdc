# CORE CLOCK
create_clock -name core_clk -period 952 [get_ports core_clk]
# Forwarded with the ring: ring_out_* are timed against this clock at the east pin.
create_generated_clock -name core_clk_out -source [get_ports core_clk] -divide_by 1 [get_ports core_clk_out]
set_clock_uncertainty -setup 29 [get_clocks {core_clk core_clk_out}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk core_clk_out}]

# PASS-THROUGH CLOCK
create_clock -name pt_clk -period 909 [get_ports pt_clk]
# Forwarded with the pass-through bus: pt_out_data is timed against this clock at the east pin.
create_generated_clock -name pt_clk_out -source [get_ports pt_clk] -divide_by 1 [get_ports pt_clk_out]
set_clock_uncertainty -setup 27 [get_clocks {pt_clk pt_clk_out}]
set_clock_uncertainty -hold 8 [get_clocks {pt_clk pt_clk_out}]

# core_clk and pt_clk are asynchronous, but no path joins them, because the
# pass-through never meets core logic and no scan chain mixes the two. No clock
# group is set, so a path that appeared between them would be timed and fail.

# FUNCTIONAL MODE
# Scan shift is off, so every scan flop takes its functional D input.
set_case_analysis 0 [get_ports scan_en]
# test_mode = 0 leaves every clock gate to its functional enable.
set_case_analysis 0 [get_ports test_mode]

set shift_mode 0
source [file join [file dirname [info script]] ports.tcl]
