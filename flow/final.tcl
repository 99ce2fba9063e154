source $::env(FLOW_ROOT)/flow/lib/kit.tcl
source $::env(FLOW_ROOT)/flow/$::env(FLOW_BLOCK)/setup.tcl
source $::env(FLOW_ROOT)/flow/lib/stage.tcl
source $::env(FLOW_ROOT)/flow/lib/checks.tcl
open_stage 5_route

# FILL
# Decaps first, in the first Vt of the kit list, then plain fillers for the gaps left
set fillers {}
foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
  lappend fillers [kit_cell $name]
}
filler_placement $fillers
check_placement
global_connect
check_supplies

# EXTRACTION
# The kit gives one set of extraction rules, so both corners read the same parasitics
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $out/6_final.spef
read_spef $out/6_final.spef

# HAND-OFF VIEWS
write_verilog $out/6_final.v
write_verilog -include_pwr_gnd $out/6_final_power.v
write_def $out/6_final.def
write_sdc -no_timestamp $out/6_final.sdc

# REPORTS
report_stage_timing final
report_cells final
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.txt
save_stage 6_final
