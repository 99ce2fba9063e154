source $::env(FLOW_ROOT)/flow/lib/kit.tcl
source $::env(FLOW_ROOT)/flow/$::env(FLOW_BLOCK)/setup.tcl
source $::env(FLOW_ROOT)/flow/lib/stage.tcl

# One corner per session: with several loaded, write_timing_model gives every view the slow
# clock-to-output. The SDC leaves the driving cell off the clock port when TIMING_VIEW is set,
# because the model would add its delay to every arc.
set corner $::env(FLOW_CORNER)
open_stage 3_place [list $corner]
estimate_parasitics -placement

file mkdir $out/abstract
write_timing_model -library_name ${design}_$corner $out/abstract/$design.$corner.lib
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $out/abstract/$design.lef
}
