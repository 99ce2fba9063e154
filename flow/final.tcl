source $::env(FLOW_ROOT)/flow/lib/kit.tcl
source $::env(FLOW_ROOT)/flow/$::env(FLOW_BLOCK)/setup.tcl
source $::env(FLOW_ROOT)/flow/lib/stage.tcl
source $::env(FLOW_ROOT)/flow/lib/checks.tcl
open_stage 5_2_eco

# NET NAMES
# A net named like an instance makes the SPEF's node names ambiguous, and its load went
# unannotated in flat timing (the top's H-tree nets before commit 8cc8f1b). Such a net
# takes the suffix _out here, which changes no connection.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_out"
    incr renamed
  }
}
puts "Net names: $renamed nets named like an instance renamed"

# A net named like a port that it does not reach is printed by write_verilog as that port,
# which then has a second driver and a loop through its port buffer (the top's pt_out_data
# bits in run record R33). Such a net takes the suffix _core.
set renamed 0
foreach net [$block getNets] {
  set bterm [$block findBTerm [$net getName]]
  if {$bterm ne "NULL" && [$bterm getNet] ne $net} {
    $net rename "[$net getName]_core"
    incr renamed
  }
}
puts "Net names: $renamed nets named like a port that they do not reach renamed"

# FILL
# Decaps first, then plain fillers for the gaps left, in every Vt of the kit list: the
# placer fills a gap with cells of its neighbours' implant, and with the first Vt alone it
# stopped on the first gap beside an RVT cell (DPL-0050, run record R07)
set fillers {}
foreach vt $kit_vts {
  foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${name}_ASAP7_75t_[kit_vt_suffix $vt]
  }
}
filler_placement $fillers
check_placement
global_connect
check_supplies

# HAND-OFF VIEWS
# The database and the DEF are written before extraction, which drops the router's patch
# wires from the database. Written after it, R07's final database had no patch wire, as
# sign-off noted.
write_verilog $out/6_final.v
write_verilog -include_pwr_gnd $out/6_final_power.v
write_def $out/6_final.def
write_sdc -no_timestamp $out/6_final.sdc
write_db $out/6_final.odb.partial

# EXTRACTION
# The kit gives one set of extraction rules, so both corners read the same parasitics
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $out/6_final.spef
read_spef $out/6_final.spef
read_constraints

# REPORTS
report_stage_timing final
report_cells final
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.txt
file rename -force $out/6_final.odb.partial $out/6_final.odb
