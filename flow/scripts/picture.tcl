# LAYOUT PICTURE
# Run in a GUI session under Xvfb. The script ends with exit: with -exit on the command line
# the window closes before it is drawn and no image is written. Cells are shown as the
# placement density map over the macros and pins, because drawn one by one they make a
# picture of over 600 KB.
set stage 3_place
if {[info exists ::env(FLOW_STAGE)]} {
  set stage $::env(FLOW_STAGE)
}
set out $::env(FLOW_OUT)
read_db $out/$stage.odb
gui::show "" false
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/StdCells/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
# A detailed-routed stage shows its signal wires instead of the density map
if {[string index $stage 0] >= 5 && $stage ne "5_1_grt"} {
  gui::set_display_controls "Nets/Signal" visible true
  gui::set_display_controls "Nets/Clock" visible true
} else {
  gui::set_display_controls "Heat Maps/Placement Density" visible true
}
gui::set_display_controls "Misc/Scale bar" visible true
gui::fit
set die [[ord::get_db_block] getDieArea]
set area [list [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] \
  [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
save_image -area $area -width 1000 $out/reports/[regsub {^[0-9_]+} $stage {}].png
exit
