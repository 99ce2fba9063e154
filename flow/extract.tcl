source $::env(FLOW_ROOT)/flow/lib/kit.tcl
source $::env(FLOW_ROOT)/flow/$::env(FLOW_BLOCK)/setup.tcl
source $::env(FLOW_ROOT)/flow/lib/stage.tcl

# PARASITICS OF A ROUTED STAGE
# In a session of its own: extraction drops the router's patch wires from the database in
# memory, so the stage that edits the database reads the SPEF written here and never
# extracts itself. The kit gives one set of extraction rules, so both corners read this file.
set stage $::env(FLOW_EXTRACT_STAGE)
read_db $out/$stage.odb
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $out/$stage.spef.partial
file rename -force $out/$stage.spef.partial $out/$stage.spef
