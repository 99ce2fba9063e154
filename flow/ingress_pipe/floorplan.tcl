# MACROS
# Five facing pairs in one row across the middle, west to east: data slices 0 and 1, the
# link pair next to the queue manager, then data slices 2 and 3. In each pair bank 0 is
# mirrored (FN, pins east) and faces bank 1 (N, pins west) across the logic channel that
# holds the slice's write drivers, bank select and capture flops. Pair backs abut.
set pair_order {0 1 link 2 3}
set block [ord::get_db_block]
set pair_macros [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {$master eq "fakeram_256x128"} {
    if {![regexp $data_macro_pattern $name -> bank slice]} {
      error "data macro $name does not match the bank and slice pattern"
    }
    dict set pair_macros $slice $bank $inst
  } elseif {$master eq "fakeram_256x64"} {
    if {![regexp $link_macro_pattern $name -> bank]} {
      error "link macro $name does not match the bank pattern"
    }
    dict set pair_macros link $bank $inst
  }
}
foreach pair $pair_order {
  foreach bank {0 1} {
    if {![dict exists $pair_macros $pair $bank]} {
      error "no macro found for pair $pair bank $bank"
    }
  }
}

# Origins sit on the site grid in x and on a multiple of 2.16 um in y, where rows (0.27)
# and M4 tracks (0.048) coincide, so that every macro pin lies on a track.
proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}
set x 0.0
set pair_x {}
foreach pair $pair_order {
  set width [ord::dbu_to_microns [[[dict get $pair_macros $pair 0] getMaster] getWidth]]
  set bank1_x [snap_up [expr {$x + $width + $channel_width}] $kit_site_width]
  lappend pair_x [list $x $bank1_x]
  set x [snap_up [expr {$bank1_x + $width}] $kit_site_width]
}
set row_start [expr {round(($die_width - $x) / 2.0 / $kit_site_width) * $kit_site_width}]
set macro_grid 2.16
foreach pair $pair_order origins $pair_x {
  foreach bank {0 1} orientation {MY R0} {   ;# MY is DEF's FN
    set inst [dict get $pair_macros $pair $bank]
    set height [ord::dbu_to_microns [[$inst getMaster] getHeight]]
    set y [expr {round(($die_height - $height) / 2.0 / $macro_grid) * $macro_grid}]
    place_macro -macro_name [$inst getName] -location [list [expr {$row_start + [lindex $origins $bank]}] $y] \
      -orientation $orientation -exact
    $inst setPlacementStatus FIRM
  }
}
set pair_left {}
set pair_right {}
foreach pair $pair_order {
  set bank0 [dict get $pair_macros $pair 0]
  set bank1 [dict get $pair_macros $pair 1]
  lappend pair_left [ord::dbu_to_microns [[$bank0 getBBox] xMin]]
  lappend pair_right [ord::dbu_to_microns [[$bank1 getBBox] xMax]]
}

# TAPS
# The halo cuts rows 1 um clear of each macro, leaving 16 um rows in the logic channels.
# Rows shorter than 14 um get no taps, so they are removed and such a strip stays a plain
# channel.
tapcell -distance 25 -tapcell_master [kit_cell TAPCELL] -endcap_master [kit_cell TAPCELL] \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width 14

# PINS
source $::env(FLOW_ROOT)/flow/lib/pins.tcl
set link_left [lindex $pair_left 2]
set link_right [lindex $pair_right 2]
set west_end [lindex $pair_left 0]
set east_end [lindex $pair_right end]

# Cells enter on the south edge over the data slices that store them. PFC leaves from the
# queue manager beside the link pair.
place_pin_row [ports_in_order in_valid in_data\[0:255\]] south $pin_layer_vertical $west_end $link_left
place_pin_row [ports_in_order pfc_valid pfc_port pfc_class pfc_quanta] south $pin_layer_vertical $link_left $link_right
place_pin_row [ports_in_order in_data\[256:543\] in_ready] south $pin_layer_vertical $link_right $east_end

# Cells leave on the north edge, with the arbiter and configuration ports at the middle
place_pin_row [ports_in_order out_valid out_data\[0:255\]] north $pin_layer_vertical $west_end $link_left
place_pin_row [ports_in_order arb_epoch arb_demand arb_grant cfg_valid cfg_write cfg_addr cfg_wdata cfg_rdata] \
  north $pin_layer_vertical $link_left $link_right
place_pin_row [ports_in_order out_data\[256:543\] out_ready] north $pin_layer_vertical $link_right $east_end

# The clock enters at mid-height of the west edge, so that both partition rows of the top
# are the same distance from the strip. Each scan chain has its input and output at the
# height of its own band of flops, within the lower 90% of the edge, which the reduced
# outline keeps.
set middle [expr {$die_height / 2.0}]
place_pin_at core_clk west $pin_layer_horizontal $middle
place_pin_row {rst_n scan_en test_mode} west $pin_layer_horizontal [expr {$middle - 6.0}] [expr {$middle - 1.5}]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set band [expr {($chain + 0.5) * 0.9 * $die_height / $scan_chains}]
  place_pin_row [list scan_in\[$chain\] scan_out\[$chain\]] west $pin_layer_horizontal \
    [expr {$band - 1.0}] [expr {$band + 1.0}]
}

# POWER GRID
# M1 and M2 follow the rows, M4 and M5 straps carry the supply, and the M5 straps are the
# block's supply pins for the top's M6 grid. The M4 straps are minimum width and lie midway
# between two rails: a wider strap, or one over a rail, blocks the M2 to M5 via stacks of the
# rails near it and leaves them unconnected. Macros have their supply on M4 rails under the
# M5 straps.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS
define_pdn_grid -name core -pins {M5}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M4 -width 0.024 -spacing 0.246 -pitch 10.8 -offset 2.295
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.5
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M4 M5}
define_pdn_grid -name memory -macro -cells $macros -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid memory -layers {M4 M5}
pdngen
