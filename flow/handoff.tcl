source $::env(FLOW_ROOT)/flow/lib/kit.tcl
source $::env(FLOW_ROOT)/flow/$::env(FLOW_BLOCK)/setup.tcl
source $::env(FLOW_ROOT)/flow/lib/stage.tcl

# One view per session, written under a temporary name and renamed once complete
set view $::env(HANDOFF_VIEW)
set file $::env(HANDOFF_FILE)

switch $view {
  lef {
    read_db $out/6_final.odb
    write_abstract_lef -bloat_occupied_layers $file.partial
  }
  lib {
    # One corner per session, as for the flow's own views: with several corners loaded,
    # write_timing_model gives the fast view the slow delays.
    set corner $::env(HANDOFF_CORNER)
    open_stage 6_final [list $corner]
    read_spef $out/6_final.spef
    write_timing_model -library_name ${design}_$corner $file.partial
  }
  sdc {
    # The mode's constraints as the flow reads them, with the port references that the
    # sign-off library resolves on this database written out as plain SDC
    open_stage 6_final
    write_sdc -no_timestamp $file.partial
  }
  default {
    error "unknown hand-off view $view"
  }
}
file rename -force $file.partial $file
